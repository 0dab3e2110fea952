Grebe-MSC specification
=======================

Grebe-MSC schedules commands for one x32 GDDR7 device, which has four 8-bit
channels at 36 Gb/s per pin. It accepts 128-byte line requests on the AR and
AW address channels of AXI4, maps each line to a channel, bank group, bank and
row, holds it until the device can take it, and issues ACT, PRE, PREab, REFab,
RD and WR to the PHY. No data passes through the block. A separate data-path
block moves the data and learns of each column command from the completion
port. A GPU with a 384-bit memory interface carries twelve instances.

A column command moves 32 bytes, so a line takes four of them. One column
command per core cycle is the full data rate of a channel, because 32 bytes
every 0.889 ns equals 8 pins at 36 Gb/s. The performance target is stated
against that rate. On the sustained four-stream workload every channel must
issue a column command on at least 80% of its cycles.

The ports, address map, credits, ordering rules, resets and register map are
given in the `interface specification <interface.rst>`_, which is the
reference for the testbench. Here we explain the design behind it and settle
the behaviour that the interface leaves to the implementation. The sizes,
delays and power figures below are estimates made before the design was built,
and the measured figures are kept with the run records.

Levels and units
----------------

The block has two levels. The channel partition ``grebe_channel`` is hardened
once and placed four times (``u_channel0`` to ``u_channel3``) with no parameter
override, so the top sees one LEF, one GDS and one timing model. Its parameter
``WINDOW_ENTRIES`` (64 planned, 32 to 72 accepted) sets its size, and is fixed
once after the first synthesis at the value that comes nearest 66,000 cells.

==================  ======  =============  =================================
level               copies  planned cells  SRAMs
==================  ======  =============  =================================
``grebe_channel``   4       66,000 each    read backlog, write backlog
``grebe`` (own)     1       33,000         stream table ways 0 and 1,
                                           prefetch queue
==================  ======  =============  =================================

Each SRAM is a 128x64 1R1W register file behind the wrapper
``grebe_sram_128x64``, which gates each port's clock with its enable.

==========================  =======  ==========================================
unit                        level    function
==========================  =======  ==========================================
AXI intake                  top      an intake register for AR and one for AW
address map                 top      channel, bank group, bank, row and line
ordering unit               top      ID hash, sequence numbers, outstanding
                                     count of each bucket
dispatch                    top      a read and a write queue per channel,
                                     dispatch registers, credit counters
stream table, prefetch      top      stride detection, prefetch candidates
completion forwarding       top      completion register, ``cpl_*``,
                                     retirement broadcast
registers, APB bridge       top      configuration, status, counters and the
                                     crossing from ``pclk``
reset synchronizers         top      both resets into each domain, core reset
                                     pipeline
intake and backlogs         channel  input register, read and write backlog
                                     FIFOs, bypass into the window
scheduling window           channel  line entries in flops, age matrix
retired-sequence table      channel  last retired sequence of each bucket
bank timing state           channel  open rows and counters of 16 banks
refresh                     channel  interval counter, bursts, manual refresh,
                                     recovery
pickers                     channel  column picker, row picker, read and write
                                     batches
PHY output stage            channel  output registers, completion report
==========================  =======  ==========================================

Request path and latency
------------------------

A request moves through the pipeline below. Cycle 0 is the cycle in which the
AXI valid and ready signals are both high.

=====  ===================================  ================================
cycle  the request is in                    what happens
=====  ===================================  ================================
0      the AXI port                         handshake, captured into the
                                            intake register
1      the intake register                  address map, bucket, sequence,
                                            stream-table read, write into
                                            the dispatch queue (or straight
                                            into the dispatch register)
2      the dispatch register at the         drives ``req_*``
       partition's north edge
3      the partition input register         bypass into the window, or write
                                            into the backlog
4      a window entry                       ready vector, registered grant
5      the grant register                   fields selected into the PHY
                                            output register
6      the PHY output register              command on ``phy_*``
7      the partition completion register    report on the partition's
                                            ``cpl_*``
8      the top completion register          ``cpl_*`` at the top
9      the broadcast register at each       ``ord_*`` to all four channels
       partition
11     the successor's window entry         next request of the bucket can
                                            be granted
=====  ===================================  ================================

An idle channel therefore drives the first command of a demand request in
cycle 6, against the requirement of 8. The first command is ACT when the bank
is precharged, PRE when another row is open, and RD or WR when the row is
open. A column command in the direction opposite to the current batch is
granted two cycles later and leaves in cycle 8, because a turn of the mode
waits one cycle without a new line before the mode changes. A channel counts
as idle (``sts_idle``) when its window, backlogs and input register are empty,
no refresh is due or running and no recovery is pending or running. The bound also assumes that the bank's timing
counters have expired, which holds for any channel that has been idle for 64
cycles at the default timing set.

The last two rows set the ordering loop. When the last column command of a
request is granted in cycle g, the next request of its bucket can have its
first column command granted in cycle g + 7 at the earliest. The four column
commands of a line go to one bank group, and tCCD_L is 2, so the first and
last of them are at least 6 cycles apart. One bucket therefore issues at most
one line every 13 cycles.

Address mapping
---------------

The two maps are tabled in the interface specification. Map 0, the default,
XORs the bank bits with the two low row bits, so that a stream which strides
by a multiple of the row size spreads over the banks. For example the address
``0x02468ACE80`` goes to channel 1, bank group 3, line 9 of row ``0x2345``,
and bank 0 under map 0 or bank 1 under map 1.

A sequential stream visits the four channels on consecutive lines and moves
to the next bank group every four lines. Each channel therefore sees a new
bank group on each line it receives, and a 2 KB row holds 16 of the
channel's lines (64 column commands) before the stream moves to another bank.
``addr[39:33]`` lie above the largest device and are carried to the
completion unchanged. A device smaller than 8 GB uses the low row bits only.
The block does not check the unused ones.

The map in use is a working copy of ``CTRL.map_select``, loaded when the
scheduler is enabled. A request carries its map (``req_map``) to its
channel, which uses it to rebuild the line address for the completion.

Scheduling in the channel
-------------------------

Window
~~~~~~

The window holds ``WINDOW_ENTRIES`` lines in flops. An entry keeps its kind
(read, write or prefetch), bank group, bank, row, line, the number of column
commands issued (0 to 3), ID, bucket, the sequence of its predecessor, the high
address bits, its map, an eligible bit, a row-hit bit, an age count and a mark
that it has issued a column command in the current batch. The priority matrix
keeps one bit for each pair of entries. A new demand entry ranks behind every
demand entry and ahead of every prefetch, and a new prefetch ranks behind all
entries, so the matrix gives age order with every demand entry ahead of every
prefetch. Both pickers rank by it, and the highest-ranked entry of any set is
found in one step.

The window reserves 8 entries for reads and 8 for writes. With R reads, W
writes and P prefetches held and F entries free, a read can be inserted when
F - max(0, 8 - W) is at least 1, and a write when F - max(0, 8 - R) is at
least 1. A prefetch needs F - max(0, 8 - R) - max(0, 8 - W) of at least 1, and
the credits hold prefetches to 16. Entries reserved for pops in flight count
as held.

The window takes one new entry per cycle, into the lowest free slot. The
request in the partition input register has the insertion port first. A
backlog pop reserves its entry when the register-file read starts, passes the
register-file output stage and then waits in the pop register for a cycle in
which no request takes the port by the bypass. A read or write bypasses its
backlog only when that backlog is empty, no pop of its own kind is in flight
and the window can take it. A bypass therefore never overtakes a pop of its
own kind, and each kind enters the window in acceptance order. All window
entries of a direction are older than its backlog entries. Each bypass takes
an entry, so a run of bypasses that holds a pop back ends when the window is
full for their kind.

One pop starts per cycle. When both backlogs can pop, the direction that is
not being served pops first until it holds 16 window entries, and the current
direction pops first after that. Only entries of the current direction leave
during a batch, so plain alternation would fill the window with the other
direction and starve the batch, while 16 entries are enough to start the next
batch.

Each entry's age count advances on a tick that comes every 16 cycles for all
entries, and saturates at 255. A threshold T in ``SCHED2`` is reached between
16 x (T - 1) and 16 x T cycles after insertion. An eligible demand entry whose
age has reached the starvation age is timed out, and stays so until it
leaves. A prefetch never times out. A bank is blocked while a timed-out entry
of the current direction needs it and has no row hit there, because the bank
is closed or holds another row. Timed-out entries of the other direction do
not block a bank, because they cannot issue before the mode changes.

Column picker
~~~~~~~~~~~~~

Each cycle the column picker grants at most one RD or WR, which leaves in the
second slot (slot 1). An entry is ready for a column command when all of the
following hold:

- it is eligible and its row is open (row-hit bit set),
- its kind matches the current mode (reads and prefetches in read mode, writes
  in write mode),
- the timing of its bank and bank group allows the command, and the grant-lag
  masks below leave it free,
- its bank is not blocked, or it is a started demand line, or it is a
  timed-out entry of the current direction, that direction owns the bank's
  line budget and fewer than 16 lines have finished on it (see Row picker),
- the batch is not due to end, or it is a started line,
- it is a demand entry, or no demand entry was ready in the previous cycle,
- no refresh, precharge-all or recovery is due or running, and the scheduler
  is enabled.

The highest-ranked ready entry wins, so demand goes before prefetch and the
oldest entry first within each class. The next column command of a line
always has the next beat number. Bank group alternation needs no separate
rule, because the grant-lag mask below keeps the last grant's bank group out
of the next cycle.

A prefetch waits one cycle after the last cycle in which a demand entry was
ready. The row picker sees that readiness one cycle late, and the wait ensures
that it never closes the row of a prefetch that the column picker grants in
the same cycle, so PRE and RD never go to one bank in one cycle.

Row picker
~~~~~~~~~~

The row picker grants at most one row command per cycle, which leaves in the
first slot (slot 0). Open rows follow the page policy in section 5.1 of the
SDRAM controller reference. A row stays open until another row of its bank is
needed, a refresh is due, or software asks for a precharge of all banks.

An entry without a row hit wants an ACT when its bank is precharged, the ACT
timing allows it (tRP, tRC, tRRD_S, tRRD_L, tFAW and tRFCab) and the ACT table
below lets it have the bank. It wants a PRE when its bank holds another row,
the PRE timing allows it (tRAS, tRTP and tWR) and that row is not held open.
An entry that wants a command is a candidate when the grant-lag masks below
leave its bank free and, for an ACT, no ACT was granted in the previous cycle.
While an entry of the current direction wanted a command in the previous
cycle, only entries of the current direction are candidates, and a prefetch
counts as a read here. The highest-ranked candidate wins, eligible or not, so
that an entry's row is ready when its predecessor retires. A prefetch
therefore gets a row command only in a cycle in which no demand entry is a
candidate. Refresh, recovery and precharge-all take slot 0 ahead of any entry.

.. list-table::
   :header-rows: 1

   * - bank
     - the open row is held by
   * - not blocked
     - an eligible demand hit of the current direction, a started demand
       line of the current direction, a column command to the bank in the last 8
       cycles, and in read mode a prefetch hit, started or not, while no
       demand entry was ready in the previous cycle
   * - blocked
     - a started demand line of the current direction, or a timed-out hit of
       the current direction while that direction owns the bank's line budget
       and fewer than 16 lines have finished on it

.. list-table::
   :header-rows: 1

   * - bank
     - the next ACT goes only to
   * - blocked
     - a timed-out entry of the current direction
   * - not blocked, while another bank is blocked
     - an eligible demand entry of the current direction
   * - not blocked, with a demand entry of the current direction waiting in it
     - an entry of the current direction (a prefetch counts as a read)
   * - not blocked, otherwise
     - any entry

Hits of the other direction do not hold a row, because they cannot issue
before the mode changes. The next line of an ID becomes eligible only 7 cycles
after the last column command of its predecessor, so the 8 cycles after a
column command keep its row open across that gap, and a PRE there would cost
the line tRP + tRCD. The 8 cycles count from the registered grant, so on the
PHY port a PRE comes no sooner than 10 cycles after the last column command
to its bank. The ACT rule keeps a row that the current direction needs
from going to the other direction, which the current direction would then
close again at once, so that the bank does not alternate between ACT and PRE
for nothing. The current direction goes first so that its rows open ahead of
older entries of the other direction after a refresh or a turn. The flag that
gives it the slot is registered to keep its reduction out of the grant path,
and a stale flag costs at most a row slot.

Timed-out entries take precedence only in their own direction. In a blocked
bank the open row is precharged as soon as its PRE timing allows, unless a
started demand line or a timed-out hit of the current direction holds it
within the limit below, and
the next ACT goes to the highest-ranked timed-out entry of the current
direction in the bank. Hits of other entries to the bank are blocked.

A blocked bank finishes at most 16 lines on the budget of each ACT to it.
Once it has, timed-out hits no longer hold its row or take column commands
there, so the bank is precharged as soon as its started lines have finished
and the PRE timing allows. This bounds a chain of same-ID lines to the open
row. Each line of such a chain may have waited past the starvation age by the
time its predecessor retires, so it times out as soon as it becomes eligible,
7 cycles after the last column command of the line before. A PRE needs
tWR + 1 cycles after a WR (21 at the default timing set), so without the bound
the chain would keep the blocked entry from its PRE for as long as the chain
lasts. Sixteen lines are the lines of one row, so an ordinary stream through a
row is not cut short.

The budget belongs to the direction of the mode in which the bank's last ACT
was granted, and only timed-out hits of that direction may use it. The count
takes the last column command of every line to the bank, of either
direction. It runs on across turns, and restarts only at an ACT to the bank
or while the bank is blocked for neither direction, which also gives the
budget to both directions. In a blocked bank an ACT of the current direction
goes only to a timed-out entry (see the table above), so each new budget of
the blocked direction starts on a timed-out entry's row. A read batch that
opens the row of a write chain again, for its reads of that row, therefore
leaves the chain no lines in the next write batch, and the bank is precharged
there for the blocked write. The same holds with the directions exchanged.

A started line of the other direction does not hold its row either. It cannot
finish before the mode turns, and a batch that keeps issuing in other banks
may never turn while its oldest entry waits for that bank. The bank is
precharged when the current direction needs another row of it, and the line's
remaining beats follow in a later batch of its direction once its row is open
again.

The ACT spacings tRRD_S, tRRD_L and tFAW hold across all banks of the
channel, so one blocked bank can lose every ACT to other banks. Take twelve
banks, each with two ineligible writes to two rows, that are older than a
timed-out write in a thirteenth bank, at tRRD 6 and tRC 50. Each of the twelve
banks wants an ACT every tRC, which is more than one ACT in 6 cycles serves,
so an older bank is ready at every ACT slot and the timed-out write never
gets one. While any bank is blocked, the ACTs of the whole channel therefore
go only to eligible demand entries of the current direction, which issue once
their rows are open. Across banks the timed-out entries still rank by age
among these, and PREs are not restricted. Started
demand lines of the current direction are exempt so that the four column
commands of a line can issue on one open row. A started prefetch holds its row no longer than any other
prefetch hit, so a prefetch never keeps a row from a demand request (finding
R3). In a blocked bank its remaining beats wait until the row is open again.
The column picker exempts exactly the hits that hold the row in the row
picker, so PRE and a column command never go to one bank in one cycle.

Without the timeout, an ineligible entry that is older than an eligible one of
the same direction in the same bank can take the bank's ACT over and over.
With it the eligible entry wins within the starvation age (512 cycles at the
default) of a batch of its direction. Until then the bank may alternate
between the two rows, which costs row bandwidth but never data.

Grant lag
~~~~~~~~~

Both grants are registered, and the bank timing state is updated from the
registered grants in the next cycle. To cover that one-cycle lag, the column
picker masks the bank of the registered row grant, every bank after a
registered PREab or REFab, and the bank group of the registered column grant.
The row picker masks the banks of both registered grants and every bank after
a registered PREab or REFab, and grants no ACT in the cycle after an ACT. The
counters load one less than the programmed value, because they start one
cycle late. The per-bank flags of started lines and timed-out hits are kept for
the current direction alone, and in the first cycle of a new mode they still
describe the old one, so the row picker grants no row command in that cycle.

The spacings that apply across the whole channel have no mask. When tCCD_S,
tWTR_S or tRTW is 2 or more, the cycle after a column grant is closed to the
column commands that it governs, which are all column commands for tCCD_S, a
RD after a WR for tWTR_S and a WR after a RD for tRTW.

Two hazards follow from the lag and must be handled in the window. An ACT
granted in the cycle in which an entry is inserted must still set that entry's
row-hit bit. A retirement broadcast that arrives in the cycle of an insertion
must still reach the new entry.

Device timing
~~~~~~~~~~~~~

The default timing set is representative of a 16 Gb GDDR7 device at 36 Gb/s,
and all values are programmable. The register defaults hold the cycle counts
of this table. tRFCab comes from 210 ns, rounded up, and tREFI from 1.9 us,
rounded down so that refresh is not late. The other times are simply the
cycle counts at 0.889 ns.

================  ===========  ==================
parameter         core cycles  time
================  ===========  ==================
tCCD_S, tCCD_L    1, 2         0.89 ns, 1.78 ns
tRRD_S, tRRD_L    2, 3         1.78 ns, 2.67 ns
tFAW              11           9.8 ns
tRCD, tRP         18, 18       16.0 ns each
tRAS, tRC         32, 50       28.4 ns, 44.4 ns
tWTR_S, tWTR_L    6, 10        5.3 ns, 8.9 ns
tRTW              10           8.9 ns
tWR, tRTP         20, 4        17.8 ns, 3.6 ns
tRFCab            237          210 ns
tREFI             2,137        1.9 us
================  ===========  ==================

The registers count core cycles between the grants of two commands. Row
commands leave in slot 0 and column commands in slot 1, one command clock
later, so a row command that follows a column command would reach the device
one command clock early. The channel therefore waits tRTP + 1 cycles from RD
to PRE or PREab and tWR + 1 cycles from WR to PRE or PREab. All other pairs
are in the same slot or gain a command clock. The interface
specification lists each constraint, and the testbench checks all of them in
command clocks against twice the register value.

Read and write batches
~~~~~~~~~~~~~~~~~~~~~~

Each channel is in read mode or write mode, and leaves reset in read mode.
Queued writes are the write entries of the window, including entries reserved
for pops, and the writes in the backlog, counted one cycle late. The mode
turns toward a direction only while that direction has an eligible entry in
the window (an eligible demand read for read mode), and then as soon as one
condition of the table holds. A batch has served its oldest entry once the
oldest eligible demand entry of its direction has issued a column command in
the batch. The channel keeps that entry in a register, one cycle behind the
window, and the mark holds until the batch ends.

.. list-table::
   :header-rows: 1

   * - read mode ends, write mode begins
     - write mode ends, read mode begins
   * - the batch has issued the read batch (768 commands), and queued writes
       have reached the write high watermark (64)
     - the batch has issued the write batch (256 commands)
   * - a write has reached the write age (64), and the batch has served its
       oldest entry
     - a read has reached the read age (64), and the batch has served its
       oldest entry
   * -
     - queued writes have fallen to the write low watermark (4), and the batch
       has served its oldest entry
   * - no eligible demand read is in the window
     - no eligible write is in the window
   * -
     - a prefetch is in the window and no write is eligible, even with no
       demand read

One further condition ends a batch that has issued no column command for 128
cycles, not counting the cycles in which refresh or a disabled scheduler holds
the grants. Such a batch gives way when none of its own hits can issue and a
hit of the other direction can. A hit can issue here when it is eligible, its
row is open and its bank is not blocked or the hit is exempt, whatever the
timing.

A batch that is due to end starts no new line from the next cycle, while its
started lines go on. The mode changes at the end of the first cycle in which
the condition still holds and no demand line of the batch is open, or after 64
cycles of waiting. If the condition lapses meanwhile, the batch goes on. A
started prefetch does not hold the turn back, so a write batch can begin
between two beats of a prefetch, and the prefetch's remaining beats follow in
a later read batch once no demand entry is ready. A
turn therefore takes at least two cycles from the cycle in which a condition
holds to the first cycle in the new mode.

Under a sustained load of both directions, queued writes stay above the high
watermark, so the channel alternates read batches of 768 commands with write
batches of 256. A read batch that reaches its length with fewer writes queued
goes on, so that a write batch always has lines to work on. When writes are
few, the read batch runs on until the oldest write reaches its age, and the
write batch then drains to the low watermark. We switch on eligibility rather
than readiness, so that a batch is not cut short while its rows are being
opened after a refresh. A direction whose requests are all ineligible (a
single-ID write stream, for example) gives the channel back at once.
Prefetches alone bring the channel back to read mode when no write is
eligible, because they issue only in read mode.

The served mark is needed under overload. When both directions are past their
age and their oldest entries need two rows of one bank, each batch would
otherwise end before its oldest entry's row is open, and the bank would be
precharged for the other direction in every batch. With the mark, each such
batch issues at least one column command of its oldest entry, and the
pipeline model finds that loop when the mark is left out. Note that the
mark is met once per batch. A request that becomes the oldest of the batch
after the mark was set does not hold the batch open. The oldest queued write
is always in the window, because the backlog is a FIFO behind it, so the
window's age counts serve for the age conditions.

The wait for started lines keeps the four column commands of a demand line
together across a turn. A line that cannot finish within 64 cycles, because
refresh or a disabled scheduler holds the grants, is still open when the mode
changes. A started demand line holds its row only in its own direction, so
the new batch can precharge the bank when it needs another row of it, and the
line's remaining beats follow in a later batch of its direction. The 128-cycle
condition is longer than reopening a row, so that a batch that waits for its
rows after a refresh is not taken for stalled.

Refresh and precharge
~~~~~~~~~~~~~~~~~~~~~

Refresh follows section 3.1.1 of the SDRAM controller reference. The interval
counter runs while ``CTRL.enable`` and ``CTRL.refresh_enable`` are both set
and recovery has ended, and expires every tREFI cycles. In burst mode the
hardware multiplies the interval by the burst length (4 or 8), and the refresh
issues that many REFab. The counter runs freely from one expiry to the next,
so a long refresh does not stretch the period. It holds while the scheduler
is disabled. Clearing ``refresh_enable`` stops and clears it, but a refresh
already due still runs.

A refresh that is due stops new ACT and column grants from the next cycle, and
``sts_refresh`` is high from then until the refresh ends. Started lines are
held too, and the PREab closes their rows. Their remaining column commands
follow once the rows are open again. PREab is granted two cycles after the
expiry, or later while the PRE timing of some bank still runs (tRAS after its
last ACT, tWR + 1 after its last WR, tRTP + 1 after its last RD). The first
REFab follows exactly tRP later, each further REFab exactly tRFCab after the
one before, and an ACT can be granted again exactly tRFCab after the last
REFab. A refresh always issues PREab, even when all banks are already closed.
The interface specification gives the bounds that follow at the port.

``CTRL.refresh_now`` requests one refresh of the programmed burst length
without touching the interval counter, and ``CTRL.precharge_all`` requests a
PREab alone. A request that arrives while the same kind is pending merges with
it, and one PREab serves a refresh and a precharge-all that are due together.
Requests stay pending while the scheduler is disabled and run after the
enable.

Same-ID ordering
----------------

Requests of one ID issue their column commands in acceptance order, so their
completions also come out in order. Reads are ordered by ARID and writes by
AWID, separately, and prefetches are never ordered. The ordering unit hashes
the ID into one of 64 buckets per direction and gives the request the
bucket's next 6-bit sequence number. Ordering by bucket is stricter than by
ID, which the AXI4 protocol allows (AMBA4 front-end reference, section 2.1.2).
For example ARID ``0x000`` and ARID ``0x041`` share bucket 0 and are ordered
against each other.

A bucket holds at most 63 outstanding requests, so sequence numbers never
wrap onto a live request. A request stops being outstanding when the top
registers its last-column report. After a core reset the next sequence of each
bucket is 0 and each retired-sequence entry holds 63.

Each channel keeps the last retired sequence of each bucket, updated from the
retirement broadcast. A request entering the window is eligible when its
sequence follows the table's value for its bucket, and an entry already in the
window becomes eligible when the broadcast carries its predecessor.

Progress
~~~~~~~~

Take the oldest unretired demand request of one direction. Every older request
of its bucket has retired, so it is eligible. If it were still in its backlog,
every window entry of its direction in that channel would be older and
unretired, so there would be none. It would then be the backlog head, and the
reservation gives it an entry. It is then the oldest entry of its direction in
that window, and its age grows.

First take the oldest eligible demand entry E of the current direction in a
channel, and let it time out. If its row is open and E holds it, E is the
highest-ranked ready entry once its timing allows, because every older entry
of its direction is ineligible. E holds its open row when the bank is not
blocked, or while its direction owns the bank's line budget and the budget
lasts. Otherwise the bank is blocked, by E or by a younger timed-out entry,
and its open row is held only by started demand lines of its direction, which
finish, and by timed-out hits of its direction for at most 16 lines on the
budget of an ACT granted in its direction, so a same-ID chain to the open row
cannot hold it for good. A started line of the other direction does not hold the
row. Entries that rank ahead of E are ineligible or of the other direction,
and while a bank is blocked they take no ACT. They can take the row slot
ahead of E only for a PRE, and each such PRE closes a bank that stays closed
to them, so E's bank is precharged after at most one PRE for each other bank.
Its next ACT goes to E, because E ranks first among the entries that may take
an ACT. A younger entry can take one before it only in a cycle in which E
cannot, because a grant-lag mask covers E's bank or the timing of E's own bank
or bank group still runs. E's bank is not reopened meanwhile, and once its own
timing has run, the other banks of its group are ready no sooner than E's, so
this ends. The ACT restarts the bank's count, so E holds the row as a
timed-out hit, and once its line has started it finishes. All of this holds
for as long as the batch lasts.

A batch can end before E's line has started, for example by its length after
a chain has finished its 16 lines and the bank has been opened for E, so the
argument has to carry over to later batches of E's direction. While E waits
without a row hit, the bank stays blocked for E's direction, so a turn does
not restart the bank's count. A batch of the other direction may precharge
the bank and open another row for its own hits, the row of the chain among
them, but the budget of that ACT belongs to the other direction. In the next
batch of E's direction the timed-out hits of that direction therefore neither
hold the row nor take column commands in the bank, and the bank is precharged
as soon as the started lines of E's direction have finished and the PRE
timing allows. The next ACT goes to E again, with a budget of E's direction.
If E's row is still open when the batch begins, E holds it as above, and
should the other direction's hits have used up the budget of E's ACT, the
bank is precharged and opened for E once more. The chain's lines may thus
span several batches, but each later batch of E's direction needs only a PRE,
the ACT to E and tRCD before E's first column command, about 70 cycles at the
default timing set, and not the chain's 16 lines as well.

Now take the oldest unretired request again. Once it has reached its
direction's age, a batch of the other direction ends as soon as that batch has
served its own oldest eligible entry, which the paragraph above lets issue
once that entry has timed out. In a batch of its own direction, neither the
age condition nor the low watermark ends the batch before the request has
issued, and a batch that ends by its length or by the 128-cycle condition is
followed by another batch of its direction once the other batch has served
its oldest entry. The request is the oldest eligible entry of its direction
in its channel, so once it has timed out the paragraph above applies to it.
At the default settings a batch lasts far longer than reopening a row takes.
Refresh interrupts this only for a bounded time, and no step of the argument
needs a refresh. The request therefore retires, and by induction so does each
later request, with refresh enabled or disabled. A full bucket, a full
backlog or a full dispatch queue only stops the intake until this progress
frees it. Note that the argument needs the channel-wide ACT rule of the row
picker, because the oldest eligible entry of a batch is in general younger
than ineligible entries of other banks.

The argument needs batches and the 128-cycle condition to outlast the
reopening of a row, which holds at the default settings but not at every legal
one (design review T4).

Model checking
~~~~~~~~~~~~~~

Two Murphi models (``make model``) check ordering, data and deadlock. The
message model covers the top and two channels. The pipeline model covers one
channel cycle by cycle with the rules of this section, one bank of two rows,
both modes and one refresh. It runs once with the progress of reads bounded,
once with that of writes, and once with requests of another bucket that fill
the window. The models, what they leave out and their results are described
in `Same-ID ordering models <ordering_models.rst>`_. Without the
broadcast-first rule of the partition ports, eligibility at insertion, the
served mark of the batches or the row picker's pause in the first cycle of a
new mode, the models break order, the eligible bit, progress or the rule that
PRE and a column command never go to one bank in one cycle. Without the
exemption of started lines the intake run finds a PRE in the middle of a
line, because a read line can use up the budget of a bank that a write
blocks, and the base runs find nothing, because at their starvation age a
started line has also timed out. They find nothing without the 128-cycle
condition, the rule that a started line holds its row only in its own
direction or the line budget of a blocked bank, whose cases need more than
one bank, the PRE timing or a starvation age longer than the 128-cycle
condition. Without both the
128-cycle condition and the rule for started lines, the pipeline model finds a
channel that stops for good. Neither model has two buckets of one direction in
a channel or a bank in each of two channels, so the starvation rule within one
direction and the cross-channel case are also covered by directed tests. Each
counterexample becomes a directed test, except those of the pause in the
first cycle of a new mode and of the exemption of started lines, which have
none yet.

Requests on one line
--------------------

The interface specification tables the outcome wherever requests meet on one
line, bank or resource. Where the order is free, the data path and the GPU
keep the data correct. A read that must see a write waits for the write's
response, which the data path gives only after the last WR completion of the
line. Because a prefetch can read a line before, during or after a write to
it, the data path discards a prefetched line at any WR completion for that
line that follows the prefetch's first RD completion.

Streams and prefetch
--------------------

The stream table is two-way set-associative with 128 sets, one way in each
SRAM. A region is 64 KB (512 lines). The set is ``addr[22:16]`` and the tag
``addr[32:23]``. An entry is laid out as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:53
     - region tag
   * - 52:44
     - last line within the region, ``addr[15:7]``
   * - 43:38
     - stride in lines, signed (-32 to 31)
   * - 37:35
     - confidence, 0 to 7
   * - 34:23
     - prefetch depth per bank group, a 3-bit count for each (group g at bits
       3g + 25 to 3g + 23)
   * - 22:0
     - unused, written 0

While ``CTRL.prefetch_enable`` is set, each accepted AR reads both ways in
cycle 1, compares tags in cycle 2 and writes the updated entry back in cycle 3.
An AR that waits in the intake register because its bucket is full is trained
when it leaves the intake register, with the prefetch settings in force then.
A request to the same set in the next two cycles takes the pending update by
forwarding. A hit with a line delta equal to the stride raises the confidence
by one, a hit with another non-zero delta stores that delta as the new stride
(0 when it lies outside -32 to 31) and clears the confidence, and a delta of 0
changes nothing and pushes nothing. A miss replaces an invalid way (way 0
first), or else the way with the lower confidence (way 0 on a tie), with a new
entry of stride 0 and confidence 0. A new stride or a new entry clears the
depth counts of all four bank groups.

A hit that leaves the confidence at or above the threshold, with a non-zero
stride and a programmed depth D above 0, proposes the candidate
L + D x stride, where L is the demand line. With a threshold of 0 a hit that
sets a new stride proposes at once. The depth count of a bank group counts the
candidates pushed into that group since the stream's last demand line there.
A demand line clears its own group's count, and a candidate is pushed only
while its group's count is below D. The count bounds how far a stream runs
ahead of its demand in one bank group. With a constant stride it stays within
D, so it does not hold such a stream back. For example a stream with stride 1
and D = 2 that reads line 100 proposes line 102.

Candidates are line addresses. They go into the prefetch queue, a 128-entry
FIFO in the third SRAM, and a full queue drops them. The queue head is mapped
with the working map when it leaves, and goes to its channel when that channel
has a prefetch credit and no demand request is dispatched to it in that cycle.
The head waits for its channel, even when other channels could take a prefetch.
A prefetch issues four RD commands with ``cpl_prefetch`` set and ID 0. Clearing
``prefetch_enable`` stops training and pushes, but queued and windowed
prefetches still issue.

After each core reset the stream table clears the valid bits of all entries,
one set per cycle in both ways, over 128 cycles. The AXI ready signals stay
low until that sweep has finished.

Resets and modes
----------------

``rst_n`` and ``presetn`` are asynchronous active-low inputs. Each is
synchronized in the top by flops with asynchronous reset, and all other flops
reset synchronously, because the kit's scan flops have no asynchronous reset.
The synchronized core reset passes through three further stages (top centre,
each partition's north edge and the partition's input flop), and the top's
core logic takes its reset at the same depth. The whole core domain therefore
enters and leaves reset in the same cycle.

A core reset alone drops all queued requests without a completion and keeps
the configuration, which ``presetn`` resets. The channel cannot know what the
device was doing when the reset came, so each core reset leaves each channel
with recovery pending. At the first enable after it, each channel waits
tRFCab + tRP, issues PREab, then 8 REFab tRFCab apart, and ends tRFCab after
the last. Recovery runs whether refresh is enabled or not, and takes 2,169
cycles (1.93 us) at the default timing set. The AXI ready signals stay low
until all four channels have finished.

A reset of the APB domain alone returns all registers to their power-up values,
which disables the scheduler and refresh. Requests already queued keep the map
they were accepted with and issue after software enables the scheduler again.
No request is accepted while the scheduler is disabled, and the working copy
of ``map_select`` is loaded again at that enable. Neither reset alone clears
it. It is cleared only while both resets are asserted together, as at
power-up, so that it never holds an unknown value.

Disabling the scheduler stops all grants from the cycle in which the channels
see it. The bank timing counters keep running, and the refresh interval
counter holds. Enabling it again without a reset in between resumes from the
same state, with no recovery.

The APB bridge carries each access across with a four-phase request and
acknowledge handshake, so either side recovers from its own reset without a
false request. The core captures the address, data and strobes in the cycle in
which it sees the request, and the APB side can change them only at the next
``pclk`` edge, more than 6 ns later. A write that has crossed into the core
therefore lands whole, even if ``presetn`` falls before ``apb_pready``. A core
reset raises a flag in the core side of the bridge, which stays up until the
APB side has seen it and sent it back, so the APB side sees every core reset,
however short. From the start of the reset until the flag and its return have
fallen, the core side answers every request with an error and no effect.
After that it acts on a request only once it has seen the request line low.
An access that a core reset cuts off, or that the APB side took before it saw
the reset, is therefore never carried out after the reset.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1, both clocks run at 10 ns, and ``test_mode`` holds the synchronized
resets inactive. All flops are scanned except the first stages of
synchronizers, and no chain ends on a synchronizer stage. Each partition has 8
chains (about 1,100 flops each), and the top has 4 on ``clk`` and 1 on
``pclk``. Clock gates are ICGs, inferred or instantiated through
``grebe_clock_gate``, with their test enable on ``scan_en``. From release
1.1, every ``scan_out`` bit is gated by ``scan_en`` at the top, so it reads 0
whenever ``scan_en`` is 0 and carries its chain only while ``scan_en`` is 1
(the interface specification, Top-level ports). The partitions are unchanged, and their
own scan outputs still follow their chains.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - clocks
   * - core
     - ``clk``
     - 0.8889 ns (1.125 GHz)
     - everything except the APB side of the bridge
   * - APB
     - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the APB side of the bridge
   * - shift
     - both
     - 10 ns
     - scan shift

The core clock is the 2.25 GHz command clock divided by two outside the block.
Each core cycle carries two command slots, slot 0 in the first command clock
after the rising edge of ``clk`` and slot 1 in the second, so the PHY port
states the phase of each command. The only crossings are the APB bridge (its
request and acknowledge through ``grebe_sync``, with the data held stable
while the request is high), the reset synchronizers, and the synchronized
core-reset flag that the APB side reads.

Budgets
-------

Issue loop
~~~~~~~~~~

The issue decision takes one cycle, so that commands can alternate bank groups
on every cycle. The loop starts at the registered grants and bank state flags
and ends at the registered grant. The derate is applied to the remaining path.
The setup time comes from the slow-corner Liberty, and the skew and the level
delays are estimates.

=======================================  =====
item                                     ps
=======================================  =====
clock period                             889
setup uncertainty                        -27
5% derate on the path                    -41
clock to output of the state flops       -100
setup of the grant flop                  -20
local skew                               -20
left for logic and wire                  681
=======================================  =====

=================================================================  ======
step                                                               levels
=================================================================  ======
bank and bank group of the registered grants (64-input select)     4
lag masks applied to the 16 bank flags                             1
each entry selects its bank's flags by its one-hot bank            3
entry ready                                                        2
ready vector broadcast to all age-matrix rows (repeaters)          2
age-matrix reduction over 64 entries                               4
demand or prefetch class                                           1
spare                                                              1
=================================================================  ======

At 35 ps a level, the 18 levels take 630 ps and leave about 50 ps for the wire
of the broadcast beyond its repeaters. The broadcast routes on M4 and M5 and
must close with a third of M6 reserved. We register the bank flags one cycle
ahead from the counters, so that no counter compare is in the loop, and we
register the grant one-hot, so that no field select is in it either. The second
loop, from the registered grant through the bank-state update, has about 8
levels.

Refresh and turnaround
~~~~~~~~~~~~~~~~~~~~~~

At the default timing set a refresh costs the column slots from the expiry of
the interval to the first column command after the refresh. In the worst case
an ACT was granted in the cycle of the expiry, so PREab waits tRAS (32), and
tRP (18), tRFCab (237) and tRCD (18) on reopening follow. That is 304 lost
slots in 2,137 cycles, or 14.2%. When the last command before the expiry is a
WR instead, the loss is 293 slots (13.7%).

A write batch of 64 lines (256 commands) against a read batch of 768
commands costs at most tRTW plus tWTR_L, 20 cycles in 1,044, or 1.9%. That
leaves 83.9% against the target of 80%, so bank conflicts, row changes and
eligibility waits together may cost no more than 3.9 points. The window must
find a ready entry in another bank group on almost every cycle. Bursts of 8
lower the refresh cost to 11.5%, but the budget is derived for single refresh.

Two risks to this budget are known. A write that misses one write batch waits
about 1,044 cycles for the next, which is close to the default write age of
1,024 cycles. If the write age ends read batches early, the turnaround share
grows. Right after a refresh all banks are closed, and the channel issues at
half rate until a second bank group is open. Both fall within the 3.9 points
only if they are rare, and the workload run shows whether they are.

Throughput workload
~~~~~~~~~~~~~~~~~~~

The throughput run offers three read streams and one write stream without gaps.
Stream s starts at byte address s x ``0x08008000`` (bank s, row 1024 x s) and
walks consecutive lines. The read streams use ARID 16s to 16s + 15 and the
write stream AWID 48 to 63, each rotating through its 16 IDs, so each ID has a
bucket to itself. At 0.25 lines per cycle per stream an ID needs one line every
64 cycles, far below the ordering loop's limit of one in 13.

The run enables the scheduler, refresh (single) and prefetch, and keeps the
other registers at their defaults. After 2,000 cycles of warm-up it measures 10
refresh intervals (21,370 cycles), so the window holds 10 refreshes in any
phase. It prints ``FIGURE channel_issue_pct`` with the lowest channel's demand
column commands per cycle, in percent. We leave prefetch commands out of the
count, so that they cannot raise the figure. The run fails if any stream goes
2,000 cycles without a completion.

Floorplan
---------

Partition
~~~~~~~~~

Starting utilization is measured as sign-off measures it, cells, taps and
SRAMs over the core, on the scan-inserted netlist at the floorplan. It is 57%,
low because the window is bound by its wires. The first estimate of the core
follows.

====================================================  ============  ======
item                                                  count         um²
====================================================  ============  ======
scan flops (1.35 x 0.27 um)                           about 8,800   3,208
other cells at 0.0666 um² (4.6 sites) on average      about 57,200  3,810
backlog SRAMs (8.36 x 33.6 um)                        2             562
tap cells, every 25 um in 607 rows                    about 3,000   89
total                                                               7,669
core at 57%                                                         13,450
====================================================  ============  ======

A 2:1 core of 13,450 um² is about 82 x 164 um. The outline is set again from
the first synthesis. Placement padding adds one site (0.054 um) on each side
of about 14,000 cells with five or more signal pins (408 um², 3.0 points), and
the 2 um halos on the two free sides of each SRAM add 176 um² (1.3 points).
The floorplan check reports that effective density of about 61% beside the
utilization.

We make the partition twice as tall as it is wide, so that requests flow along
its length to the commands. Requests, credits, broadcast, configuration,
completions, status, clock, reset and scan pins are on the north edge, about
364 pins on M5, one every 0.22 um. The 35 PHY pins are on the south edge. The
two backlog SRAMs sit in the north corners, flush with the core edges, and the
west one is mirrored so that both pin edges (the SRAM's pins are on one long
side) face the centre. The window and age matrix take the middle, the bank
state and pickers lie south of it, and the PHY output registers line the south
edge.

Top and die
~~~~~~~~~~~

The four partitions stand abreast along the south edge in the same
orientation, with channels of 6 um between them, and their PHY pins meet the
top's PHY ports directly below. They are placed at y coordinates that are
multiples of 8.64 um, the common multiple of the row height (0.27 um) and of
three M6 tracks (0.192 um), so that rows and reserved tracks line up across
the hierarchy. The top logic and its three SRAMs fill a band north of the
partitions, with AXI, completion, APB, clock and scan pins on the north edge.
The stream-table SRAMs face each other across the stream-table logic at the
centre of the band, and the prefetch queue stands beside them. The dispatch
and broadcast registers of each channel sit at its partition's north edge.

=========  ==============================================================  ===
direction  parts (um)                                                      um
=========  ==============================================================  ===
width      margin 12, four partitions of 82, three channels of 6,          370
           margin 12
height     margin 4, partition 164, channel 6, band 38 (SRAM 33.6 and      215
           halos), margin 3
=========  ==============================================================  ===

The east and west margins hold the top's tap and end-cap columns and its
routing around the outer partitions. The first estimate of the die is
therefore about 370 x 215 um.

Power and clock plan
--------------------

Power grid
~~~~~~~~~~

Partitions route signals on M1 to M6. Their grid has M1 and M2 rails, M5
straps, M6 straps on unreserved tracks only, and M7 straps that are the
partition's supply pins. A wide M6 strap would need more spacing than the gap
between reserved tracks leaves, so the M6 straps are single-track wires
(0.032 um), many of them. The top routes signals on M1 to M7, carries M8 and
M9 straps over the whole die and joins the partitions' M7 pins from M8. The
die is fed from flip-chip bumps, each rail's bumps on a 50 um grid, which are
modelled as source points on the M9 straps under each 16 um bump pad.

IR drop
~~~~~~~

The static limit is 3% of 0.63 V, or 18.9 mV per rail. The drops of the two
levels add, so the limit is shared out: 2% (12.6 mV) for the top and 1%
(6.3 mV) inside each partition. We give the top the larger share because its
grid carries the current of the whole die laterally from the bumps, and its
drop appears at all partition pins. A partition carries a fifth of that
current over a few microns from the M8 crossings down to its rails.

=================================================================  ========
item                                                               estimate
=================================================================  ========
one partition, logic and clock (8,800 flops, about 2 fJ a cycle)   25 mW
one partition, two backlog SRAMs (below)                           7.5 mW
top, logic and clock (about 4,000 flops)                           12 mW
top, three SRAMs (below)                                           20.4 mW
die                                                                162 mW
=================================================================  ========

The die draws about 258 mA at 0.63 V, or 3.2 uA/um² on average. A bump then
feeds a 50 x 50 um cell with about 8 mA. Taking 0.4 ohm per square for M8 and
M9 (the M7 value of the kit's RC table, which is conservative for the thicker
layers) and straps that cover a quarter of each layer per rail, the mesh drop
across a bump cell is about 2.4 mV. That is 8 mA x 1.6 ohm / (2 pi) x ln(50 /
16) for a sheet fed at the bumps. The rest of the top's 12.6 mV is left for the
via stacks into the partition pins and for the SRAMs at the centre of the band.
Inside the partition the single-track M6 straps (about 12 ohm per um) dominate,
and the grid script sets their pitch from the 6.3 mV budget.

SRAM clock power
~~~~~~~~~~~~~~~~

The SRAM model's Liberty charges 1.345 pJ on every edge of ``rclk`` and
``wclk``. A port whose clock runs in each cycle therefore draws
2 x 1.345 pJ x 1.125 GHz = 3.03 mW, and an ungated SRAM 6.05 mW. Sign-off adds
the 3 mW estimate to each, so 11 ungated SRAMs would cost 99.6 mW. The wrapper
gates each port's clock with its enable, and each SRAM is counted at its gated
Liberty power plus 3 mW. The activities below are those of the throughput
workload.

==============================  ========================  ================
SRAM                            reads and writes a cycle  gated plus 3 mW
==============================  ========================  ================
read backlog                    0.19 each                 4.1 mW
write backlog                   0.06 each                 3.4 mW
stream table way 0 and way 1    0.63 each                 6.8 mW each
prefetch queue                  0.63 each                 6.8 mW
all 11                                                    50.4 mW
==============================  ========================  ================

Clock tree
~~~~~~~~~~

The top's tree for ``clk`` starts in the middle of the north edge and drives
the top's flops, its SRAMs and the four partition clock pins at the centre of
each partition's north edge. It is balanced against the partitions' insertion
delay from their timing views, so that skew across the hierarchy stays within
120 ps. Clock nets from the root to the last buffer level route on M5 and
above, and the SRAM clock pins hang on the register tree behind the wrapper's
clock gates. ``pclk`` has a separate small tree near the APB pins, where the
APB side of the bridge is placed.

Manufacturability rules
-----------------------

A script generates three rules at build time from the kit's LEF and applies
them in the flow. They only tighten the kit.

.. list-table::
   :header-rows: 1

   * - rule
     - applied as
     - exception counted on the routed database
   * - clock nets above the leaf level on M5 and above
     - M5 as the lowest routing layer of every clock net from the root to the
       last buffer level
     - a wire or via below M5 on such a net
   * - one site of padding beside every cell with five or more signal pins,
       scan flops included
     - placement padding of one site on each side
     - such a cell with less than one free site beside it
   * - one M6 track in three over each partition stays empty
     - a routing blockage on M6 tracks k with k a multiple of 3, counted from
       the die origin at y = 0.016 + 0.064 k um, over the whole partition row
       including the channels between partitions
     - any shape on a reserved track

The reserved tracks must stay free in the layouts of both levels and must be
free of obstructions in the abstracts that are handed over. Each level keeps
its router off them with blockages that are used only in that level's build.
The LEF written for integration covers M6 with strips that leave a gap of 0.096
um centred on every reserved track, which is the track's wire and its spacing
on each side. A second script counts the exceptions to each rule on the routed
databases of both levels and checks the handed-over abstracts, and the exit
criterion is zero.

Verification
------------

The self-checking top-level testbench is written from this specification and
the interface specification. In all runs a timing monitor checks each
command on the PHY port against all timing parameters in command clocks, an
ordering checker follows each bucket, and a data-path model applies the
prefetch discard rule and checks the data version that each read returns.

==========================  ==================================================
run                         what it shows
==========================  ==================================================
``workload``                the throughput figure and the activity for power
``timing_directed``         each timing sequence, including column to row
                            commands and refresh after WR
``ordering_directed``       same-ID order, shared buckets, a single-AWID
                            write stream beside reads, and a read and a write
                            held in the intake register by a full bucket
                            across a disable and an enable with the other
                            map
``reset_core``              core reset in mid-traffic, with rows open, during
                            refresh and while disabled, a register read cut
                            off by a core reset, and an access in the first
                            cycle after it
``reset_apb``               APB reset in each ``pclk`` cycle of an access and
                            in mid-traffic with map 1, an access in the
                            first cycle after it, and an APB write at each
                            position against short and longer core resets
``latency_idle``            the 8-cycle bound for an idle channel while
                            another is saturated
``apb_strobes``             the register access rules and byte strobes
``prefetch_write``          writes before, between and after the beats of a
                            prefetch
``window_full_bypass``      a full window with one request in the backlog
``starvation``              ineligible hits and a cross-channel bank conflict
                            that the timeout must break, and a started
                            prefetch in a bank that a starving read blocks
``refresh_modes``           single, 4 and 8 bursts, manual refresh,
                            precharge-all, and tRP and tRFCab programmed 0
``lone_request_timing``     each command of a lone request in the first cycle
                            that the timing allows, on all 16 banks, at three
                            timing sets
==========================  ==================================================

References
----------

- *In-Depth Analysis of the SDRAM Controller: Data Path, Low-Power Management
  and DDR Timing Optimization* (in Chinese), section 3.1.1 (auto-refresh
  management) and section 5.1 (page policy management). Cited above as the
  SDRAM controller reference.
- *Front-End Design and Implementation of an AMBA4-Compatible DDRn SDRAM
  Controller IP Core* (in Chinese), section 2.1.2 (AXI4 bus) and section
  2.1.4 (APB4 bus and PSTRB). Cited above as the AMBA4 front-end reference.
