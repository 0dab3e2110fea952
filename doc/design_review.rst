Grebe-MSC design review
=======================

Two design reviews of the plan came before design work. Each worked concrete
cases through the requirements and the plan, and nothing was run for either.
Findings R1 to R12 come from the first review and S1 to S6 from the second, and
every case in the table held for the plan. T1 held for the signed-off design
of release 2.0 and is reproduced by its directed test. A third review, of the
same kind, read the specification with the fix of T1 and found T2 to T4.
T2 and T3 are fixed and reproduced by directed tests, and T4 is open. The
fixes are in the specification
and the interface specification. The tests (testbench runs ``+test=NAME``) and
flow runs named here cover the cases, and their results are kept with the run
records, not in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - R1
     - critical
     - An ACT at t leaves the bank reading precharged at t + 1, so a second
       ACT breaks tRC or tRRD_L. A PREab in slot 0 meets a RD to the closing
       bank in slot 1. A PRE two cycles after a WR loses the write.
     - Both pickers mask the banks and groups of the registered grants, no
       ACT follows an ACT, PRE and PREab wait for tRAS, tRTP and tWR, no
       column grant follows a due refresh, and an ACT in an entry's insertion
       cycle sets its row-hit bit.
     - ``+test=timing_directed``, with the timing monitor in all runs
   * - R2
     - critical
     - A single-AWID write stream issues about one line in 13 cycles, so write
       mode serves what arrives, never reaches its low watermark, and reads
       wait while the figure still reads high.
     - Write mode ends at the low watermark, after the write batch, at the
       read age, or when no write is eligible. The write age and the read
       batch bound read mode.
     - ``+test=ordering_directed``, ``+test=workload`` (no stream 2,000 cycles
       without a completion)
   * - R3
     - critical
     - With row 100 open, ID 5 reads A (row 200) and then B (row 100). B holds
       the row open but waits for A, so the bucket fills and AR stops. A
       prefetch hit under sustained demand does the same.
     - Only eligible demand hits of the current direction, and prefetch hits
       while no demand is ready, hold a row open. A timed-out entry has its
       bank precharged.
     - ``+test=starvation``, the pipeline model
   * - R4
     - critical
     - A core reset during a REFab, or with rows open, is followed by an ACT
       inside tRFCab or to an open bank. The partitions leave reset after the
       top. Burst-8 refresh restarts, and tREFI of 2,138 exceeds 1.9 us.
     - The configuration is reset by ``presetn`` only, recovery (wait, PREab,
       8 REFab) follows the core reset, one reset depth serves the whole core
       domain, and tREFI is 2,137.
     - ``+test=reset_core``, ``+test=refresh_modes``
   * - R5
     - major
     - A ``presetn`` 15 ns into an access ends it after the core has written
       the register. A toggle handshake makes a false request after an odd
       number of accesses.
     - A four-phase handshake, and a write that has crossed lands whole.
     - ``+test=reset_apb``
   * - R6
     - major
     - With the window full and R1 alone in the backlog, the pop leaves the
       backlog empty for one cycle and R2 of the same ID bypasses ahead of R1.
     - A pop in flight counts as backlog occupancy and reserves its entry, and
       backlog output goes ahead of any bypass.
     - ``+test=window_full_bypass``, with an assertion on FIFO order
   * - R7
     - major
     - Refresh every 2,138 cycles from reset puts 10 refreshes and their tWR
       waits (13.7 to 14.7%) in the measured window, leaving under 2 points
       above 80%.
     - tREFI of 2,137, a window of 10 intervals, write batches of 64 lines and
       a budget derived again at 84.4%.
     - ``+test=workload``
   * - R8
     - major
     - A prefetch reads line X, a write to X issues afterwards, and the stale
       prefetched data answers a later read.
     - The data path discards a prefetched line at a later WR completion,
       tightened by S3.
     - ``+test=prefetch_write``
   * - R9
     - major
     - AR request X waits in a shared intake for busy channel 1, and Y for
       idle channel 0 waits behind it past 8 cycles.
     - A queue per channel after the address map, the ready signals
       registered from all queues having room, and an idle channel defined.
     - ``+test=latency_idle``, with another channel saturated
   * - R10
     - major
     - At 82 x 164 um and 57%, padding and SRAM halos raise the effective
       density to about 61%, and cell growth to 65 to 77%.
     - Accepted in part. Utilization stays as sign-off measures it, the
       outline follows the first synthesis, and the floorplan check also
       reports the effective density.
     - floorplan check, global-route overflow at the first placement
   * - R11
     - major
     - An ungated SRAM draws about 6 mW from its clock edges and 9 mW with
       the 3 mW estimate, 0.7 points of the top's drop budget.
     - Each SRAM port's clock is gated by its enable, each SRAM is counted at
       its gated Liberty power plus 3 mW, and the partition's M6 straps are
       single-track wires.
     - sign-off power and ir at both levels
   * - R12
     - major
     - The size check allows 1.5 times the locked ceiling, so it passes a
       partition of 198,000 cells that the sign-off command cannot fit.
     - Not changed. The ceiling is twice each estimate because synthesis
       settings alone move the count by half. The sizing parameter is set
       from the first synthesis, and a level over about 110,000 cells is
       reported before sign-off.
     - first synthesis cell report
   * - S1
     - critical
     - R0 and W1 need two rows of one bank in channel 0, and W0 and R1 in
       channel 1. The ineligible W1 is older, so each ACT goes to it even
       after R0 times out, and the two channels wait on each other forever.
     - A bank's next ACT goes to its oldest timed-out eligible entry, ahead of
       all others, and that entry's hits are not blocked. Neither model has a
       bank in each of two channels, so a directed test covers the case.
     - ``+test=starvation``
   * - S2
     - critical
     - A RD in slot 1 and a PRE in slot 0 four cycles later are 7 command
       clocks apart against 8 for tRTP, and 39 against 40 for tWR, so write
       recovery is cut short. PREab has the same fault.
     - PRE and PREab wait tRTP + 1 and tWR + 1 cycles, and the testbench
       checks all spacings in command clocks.
     - ``+test=timing_directed``
   * - S3
     - major
     - The WR beats of line L fall between the RD beats of a prefetch of L,
       so a rule that looks only after the last RD completion keeps a line of
       two old and two new beats.
     - The data path discards the line at any WR completion after the
       prefetch's first RD completion. A started prefetch holds neither its
       row nor a turn, so a WR of the line can issue between its beats, and
       the run sees both cases.
     - ``+test=prefetch_write`` (10 writes between a prefetch's beats and 14
       after one, at 8547044)
   * - S4
     - critical
     - After ``presetn`` alone the map select is back at its default while AXI
       still accepts, so requests taken before software restores its map go
       to other lines.
     - A working copy of ``map_select`` is loaded at the enable and is not
       cleared by ``presetn``, and both AXI ready signals are low while the
       scheduler is disabled.
     - ``+test=reset_apb``, in mid-traffic with map 1
   * - S5
     - critical
     - A core reset that ends with the scheduler disabled skips recovery, so
       the device keeps row 5 open and a later ACT for row 9 goes to an open
       bank.
     - Recovery is pending after every core reset and runs at the first
       enable, before any other command and before AXI accepts a request.
     - ``+test=reset_core``, with both resets together and with a reset
       while disabled
   * - S6
     - major
     - The reserved M6 tracks are blockages in the partition's abstract, so
       the GPU's router finds no legal M6 track over the partitions although
       the metal is free.
     - The handed-over abstracts of both levels leave the reserved tracks free
       of obstructions. This block's own top-level build keeps its router off
       them with a blockage used only in that build.
     - rule exception count, hand-off abstract check
   * - T1
     - critical
     - Twelve banks of channel 1 each hold two ineligible writes to two rows,
       older than an eligible write in a thirteenth bank, at tRRD 6. The
       twelve banks reopen every tRC, faster than tRRD grants ACTs, so the
       eligible write never gets an ACT after it times out, the write batch
       never serves its oldest entry, and channel 3 waits in read mode in the
       same way for the write that channel 1's writes wait for.
     - While any bank is blocked, ACTs of the whole channel go only to
       eligible demand entries of the current direction.
     - ``+test=starvation``, two-channel and one-channel cases
   * - T2
     - major
     - With refresh disabled, a write line that has issued two beats when the
       mode turns to read keeps its row open in both modes. A timed-out read
       of another row of that bank blocks it, but the read batch keeps
       issuing in other banks, so none of its end conditions holds and the
       read never issues.
     - In a blocked bank only started lines of the current direction hold
       the row, so the bank is precharged for the timed-out read and the
       write's remaining beats follow in a later write batch.
     - ``+test=starvation``, part ``started_other``
   * - T3
     - major
     - With refresh disabled, a same-ID write chain to one row of a blocked
       bank has each line timed out by the time it becomes eligible. The next
       line holds the row 7 cycles after the last WR of the one before, while
       the PRE needs tWR + 1, so the timed-out write of another row never
       gets its PRE.
     - A blocked bank finishes at most 16 lines on the budget of each ACT to
       it, and only the direction in whose mode that ACT was granted may use
       the budget. The count runs on across turns until the bank is blocked
       for neither direction, so a batch of the other direction that opens
       the chain's row again gives the chain no lines. Once the budget is
       used up, timed-out hits no longer hold the row or take column
       commands there, and the bank is precharged for the timed-out write
       once its started lines have finished.
     - ``+test=starvation``, parts ``chain_hold``, ``chain_turn``,
       ``read_chain_turn`` and ``chain_owner``
   * - T4
     - minor
     - At read and write batches of 4 commands, or at tRAS 110 and tRP 63,
       a batch ends before the row of its oldest timed-out entry is open
       again, and the other batch can reopen the bank for its own direction
       every time.
     - None yet. The progress argument of the specification holds only where
       batches outlast the reopening of a row.
     - not covered
