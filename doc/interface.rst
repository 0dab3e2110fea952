Grebe-MSC interface
===================

Grebe-MSC schedules commands for one x32 GDDR7 device of four 8-bit channels.
This document gives what is seen at the ports of the block (``grebe``) and of
its channel partition (``grebe_channel``), and the register map behind the
APB4 port. It is the reference for the testbench and for integration. Timing
is counted in core cycles of ``clk`` unless command clocks are named. A
command clock is half a core cycle.

Top-level ports
---------------

Every port except ``pclk``, ``rst_n``, ``presetn`` and the APB4 group is
synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz, the 2.25 GHz command clock divided by two
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``presetn``
     - in
     - 1
     - APB and configuration reset, asynchronous, active low
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - AXI4 AR handshake
   * - ``s_axi_araddr``
     - in
     - 40
     - byte address of a 128-byte line; bits 6:0 are ignored
   * - ``s_axi_arid``
     - in
     - 10
     - ARID
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - AXI4 AW handshake
   * - ``s_axi_awaddr``
     - in
     - 40
     - byte address of a 128-byte line; bits 6:0 are ignored
   * - ``s_axi_awid``
     - in
     - 10
     - AWID
   * - ``cpl_valid``
     - out
     - 4
     - one column command of channel c was issued (bit c)
   * - ``cpl_write``
     - out
     - 4
     - the command was WR (1) or RD (0)
   * - ``cpl_prefetch``
     - out
     - 4
     - the RD belongs to a prefetch
   * - ``cpl_last``
     - out
     - 4
     - the last of the line's four column commands
   * - ``cpl_beat``
     - out
     - 8
     - bits 2c+1:2c, the 32-byte beat within the line
   * - ``cpl_id``
     - out
     - 40
     - bits 10c+9:10c, the request's ARID or AWID (0 for a prefetch)
   * - ``cpl_line``
     - out
     - 132
     - bits 33c+32:33c, the line address ``addr[39:7]``
   * - ``phy_row_valid``
     - out
     - 4
     - a row command in slot 0 of this core cycle (bit c for channel c)
   * - ``phy_row_cmd``
     - out
     - 8
     - bits 2c+1:2c: 0 ACT, 1 PRE, 2 PREab, 3 REFab
   * - ``phy_row_bank``
     - out
     - 16
     - bits 4c+3:4c: bank group (high two bits) and bank; 0 for PREab and REFab
   * - ``phy_row_addr``
     - out
     - 64
     - bits 16c+15:16c: the row for ACT, else 0
   * - ``phy_col_valid``
     - out
     - 4
     - a column command in slot 1 of this core cycle
   * - ``phy_col_write``
     - out
     - 4
     - WR (1) or RD (0)
   * - ``phy_col_bank``
     - out
     - 16
     - bits 4c+3:4c: bank group and bank
   * - ``phy_col_addr``
     - out
     - 24
     - bits 6c+5:6c: the 32-byte column within the 2 KB row, line (high four
       bits) and beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - write data, byte strobes, protection (ignored)
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - out
     - 1, 32, 1
     - APB4 response, on ``pclk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - scan chains: bits 8c+7:8c for channel c, bits 35:32 for the top's
       ``clk`` chains, bit 36 for its ``pclk`` chain

The unused fields of a port slice read 0 whenever its valid bit is 0.
``apb_prdata`` and ``apb_pslverr`` are 0 except in a cycle in which
``apb_pready`` is high, and ``apb_prdata`` is then 0 for a write.

``scan_en`` and ``test_mode`` are 0 in functional use. For a scan test,
``test_mode`` is set to 1 while the clocks are stopped, before they start, and
held until they have stopped again. ``scan_en`` may change only while both
clocks are stopped, or while both run at the shift period of 10 ns and then
no later than 0.4 ns after a rising edge of ``clk``, so that its fan-out has 11
core cycles (9.78 ns) before the next rising edge. ``scan_out`` reads 0 whenever ``scan_en`` is 0, and
carries chain data only while ``scan_en`` is 1. Each bit is the AND of its
chain's last flop and ``scan_en``, for the partitions' chains and the top's
own alike, so in functional use the scan outputs are constant. This holds from
release 1.1. In release 1.0 ``scan_out`` follows the chain's last flop in
functional use too, and must not be read there. The constraints rely on these
rules.

Channel partition ports
-----------------------

The partition is ``grebe_channel``, with the one parameter ``WINDOW_ENTRIES``.
Each of its ports is driven by a flop or captured by one next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's reset pipeline, synchronous, active low
   * - ``req_valid``
     - in
     - 1
     - a request for this channel; the top sends one only against a credit
   * - ``req_kind``
     - in
     - 2
     - 0 read, 1 write, 2 prefetch
   * - ``req_map``
     - in
     - 1
     - the address map that placed the request (inverted again for ``cpl_line``)
   * - ``req_bank_group``, ``req_bank``
     - in
     - 2, 2
     - bank group and bank
   * - ``req_row``, ``req_column``
     - in
     - 16, 4
     - row, and line within the row
   * - ``req_high``
     - in
     - 7
     - ``addr[39:33]``, carried for the completion only
   * - ``req_id``, ``req_bucket``, ``req_sequence``
     - in
     - 10, 6, 6
     - AXI ID, ordering bucket and its sequence number (0 for a prefetch)
   * - ``crd_read``, ``crd_write``, ``crd_prefetch``
     - out
     - 1 each
     - one credit of that kind returned in this cycle
   * - ``ord_valid``, ``ord_write``
     - in
     - 4, 4
     - retirement broadcast, one slot for each channel
   * - ``ord_bucket``, ``ord_sequence``
     - in
     - 24, 24
     - bits 6s+5:6s of slot s
   * - ``cpl_valid``, ``cpl_write``, ``cpl_prefetch``, ``cpl_last``
     - out
     - 1 each
     - column-command report, one cycle after the command leaves on ``phy_col_*``
   * - ``cpl_beat``, ``cpl_id``
     - out
     - 2, 10
     - beat and ID
   * - ``cpl_line``
     - out
     - 31
     - ``addr[39:9]``; the top adds the channel bits ``addr[8:7]``
   * - ``cpl_bucket``, ``cpl_sequence``
     - out
     - 6, 6
     - the request's bucket and sequence, for the broadcast
   * - ``cfg_*``
     - in
     - see below
     - the configuration of the register map, from the top's registers
   * - ``sts_idle``, ``sts_write_mode``, ``sts_refresh``, ``sts_recovery``
     - out
     - 1 each
     - channel holds no request, no refresh is due or running and no recovery
       is pending or running; write mode; a refresh runs; recovery is pending
       or running
   * - ``sts_prefetch_drop``
     - out
     - 1
     - a prefetch was dropped at insertion in this cycle
   * - ``phy_row_*``, ``phy_col_*``
     - out
     - as one slice of the top's
     - PHY commands
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, which are stitched in the layout (the RTL ties
       ``scan_out`` to 0)

The configuration inputs are ``cfg_enable``, ``cfg_refresh_enable``,
``cfg_refresh_burst[1:0]``, ``cfg_refresh_request`` (a one-cycle pulse),
``cfg_precharge_request`` (a one-cycle pulse), ``cfg_t_ccd_s[3:0]``,
``cfg_t_ccd_l[3:0]``, ``cfg_t_rrd_s[3:0]``, ``cfg_t_rrd_l[3:0]``,
``cfg_t_rtp[3:0]``, ``cfg_t_faw[5:0]``, ``cfg_t_rcd[5:0]``, ``cfg_t_rp[5:0]``,
``cfg_t_ras[6:0]``, ``cfg_t_rc[6:0]``, ``cfg_t_wtr_s[4:0]``,
``cfg_t_wtr_l[4:0]``, ``cfg_t_rtw[4:0]``, ``cfg_t_wr[5:0]``,
``cfg_t_rfcab[8:0]``, ``cfg_t_refi[15:0]``, ``cfg_write_high[7:0]``,
``cfg_write_low[7:0]``, ``cfg_write_batch[9:0]``, ``cfg_read_batch[9:0]``,
``cfg_starve_age[7:0]``, ``cfg_write_age[7:0]`` and ``cfg_read_age[7:0]``.
Their fields and defaults are those of the register map.

The ``sts_*`` outputs are registered from the channel's state and follow it by
one cycle. ``sts_refresh`` is high while a refresh is due or running, which
includes the PREab and REFab phase of recovery.

The partition relies on two rules that the top keeps. A request must not
reach ``req_*`` ahead of the broadcast on ``ord_*`` of a retirement that the
ordering unit counted before it accepted the request, so the paths from the
ordering unit to the two groups of pins have equal latency. Two slots of
``ord_*`` never carry the same direction and bucket in one cycle, which holds
because the next request of a bucket issues only after its predecessor's
report has passed the top.

Requests and credits
--------------------

The top holds, for each channel, 128 read credits, 128 write credits and 16
prefetch credits, all full when the core leaves reset. Sending a request
spends one credit of its kind. The channel returns a read or write credit when
the request enters its window, from the backlog or by the bypass, and returns a
prefetch credit when a prefetch entry leaves the window or is dropped. A read
or write request therefore always finds room in its backlog.

A prefetch is inserted only if the window has a free entry beyond the entries
held for reads and writes. Otherwise it is dropped, ``sts_prefetch_drop`` is
asserted for one cycle and its credit is returned. A dropped prefetch issues no
command and gives no completion.

A channel returns at most one credit of each kind per cycle, in the cycle after
the event. When one prefetch leaves the window in the cycle in which another is
dropped, the second credit follows one cycle later. The top sends at most one
request per cycle to each channel. Demand requests go ahead of prefetches, and
reads and writes take turns when both are waiting.

Address map
-----------

The line address is ``addr[39:7]``. ``addr[39:33]`` lie above the device and
are carried to the completion unchanged. Both maps place the channel at
``addr[8:7]``.

.. list-table::
   :header-rows: 1

   * - field
     - map 0 (default)
     - map 1
   * - channel
     - ``addr[8:7]``
     - ``addr[8:7]``
   * - bank group
     - ``addr[10:9]``
     - ``addr[10:9]``
   * - line within the row
     - ``addr[14:11]``
     - ``addr[14:11]``
   * - bank
     - ``addr[16:15] ^ addr[18:17]``
     - ``addr[16:15]``
   * - row
     - ``addr[32:17]``
     - ``addr[32:17]``

The map in use is a working copy of ``CTRL.map_select``. It is loaded when
``CTRL.enable`` is written from 0 to 1, with the ``map_select`` value that the
same write leaves in ``CTRL``, so one write can both select the map and enable
the scheduler. Neither reset alone clears it. It is cleared while ``rst_n`` and
``presetn`` are both asserted, as at power-up, so ``STATUS`` bit 16 reads 0
until the first enable. A request is mapped with the working copy when it is
accepted, and keeps that map to its completion. No request is accepted while
the scheduler is disabled, so a new ``map_select`` applies only to requests
accepted after the next enable.

Column commands and completions
-------------------------------

A line takes four column commands, beats 0 to 3, issued in that order on one
open row. The completion record of a column command appears on ``cpl_*``
exactly two cycles after the command is on ``phy_col_*``. ``cpl_last`` marks
beat 3.

The four beats address the same row, but other commands can come between
them. No PRE for another request closes the row of a demand line that has
started while the channel is in the line's direction. A refresh or a
precharge-all can close it after some beats, and a change of direction holds
the remaining beats back when they cannot issue within the 64 cycles that a
turn waits for them. In the new direction, a PRE for a request that needs
another row of the bank can then close the line's row, and the remaining
beats follow once the row is open again in a batch of the line's direction. A prefetch line that has
started keeps its row only in read mode while no demand entry is ready, and a
turn does not wait for it, so a WR to the same line, or a PRE for a demand
request, can come between its beats. The remaining beats then follow once the
row is open again and the mode allows. The completions of one channel
appear in the order of its column commands. A row command and a column command
can share a core cycle, and then address different banks. The PHY port has no
ready signal, so the PHY must take one row command and one column command per
channel in each cycle.

Port timing
-----------

Cycle 0 below is the ``clk`` cycle at whose end an AR or AW valid and ready
pair is high. The first command of a demand request for an idle channel is on
the PHY port at the cycle shown. The channel must be enabled, past its
recovery, and idle (``sts_idle``) long enough for its bank timing to have
expired, which 64 cycles assure at the default timing set. No refresh may
become due in between.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - AR or AW handshake
     - 0
   * - first command (ACT, PRE, or RD or WR in the current direction)
     - 6
   * - first command, when it is RD or WR in the other direction
     - 8
   * - completion of a column command on ``cpl_*``
     - 2 cycles after the command on ``phy_col_*``

``s_axi_arready`` and ``s_axi_awready`` are registered. Either one can be low
only for these reasons:

- the core domain is in reset,
- the scheduler is disabled, a channel's recovery is pending or running, or
  the stream-table sweep after a core reset is running,
- the intake register of that direction holds a request whose bucket already
  has 63 outstanding requests,
- for one cycle after each handshake of that direction while one of its
  buckets holds 63 outstanding requests, or when the request that leaves the
  intake register fills its bucket,
- a channel's dispatch queue of that direction holds two or more requests,
  because the channel has no credit of that kind or because the channel takes
  one request per cycle, reads and writes in turn.

A register write has taken effect in all four channels before ``apb_pready``
ends the access. After a write that clears ``CTRL.enable``, both ready signals
are low by then, and a request accepted before they fell stays queued until
the next enable. A read returns the values of one core cycle between the start
of the access phase and ``apb_pready``.

Ordering
--------

Reads with the same ARID issue their column commands in acceptance order, and
so do writes with the same AWID: every column command of a request comes
before any of the next. Requests of different IDs, reads against writes, and
prefetches against anything are unordered. The ID is hashed into a bucket as
``id[5:0] ^ {2'b00, id[9:6]}``, separately for each direction, and ordering
holds within the bucket, which is stricter than the ID. A bucket holds at most
63 outstanding requests. A further request of that bucket waits in the intake
register, and its ready signal is low meanwhile.

Where requests meet on one line the outcome is as follows. Two requests of one
direction and ID keep acceptance order. A read and a write, two writes of
different IDs, and a prefetch and a write are in free order. The data path
must therefore discard the prefetched data of a line at any WR completion for
that line that follows the prefetch's first RD completion. This includes a WR
between the prefetch's beats.

The table gives the outcome wherever requests meet on one line, bank or
resource.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two reads with one ARID, or two writes with one AWID
     - acceptance order, all four column commands of the first before any of
       the second, in any channels
   * - two IDs that hash to one bucket (ARID ``0x000`` and ``0x041``)
     - acceptance order, as for one ID
   * - two reads of one line with different IDs
     - free order, and both issue
   * - a read and a write of one line
     - free order. A read that must see the write is sent only after the
       write's response, which the data path gives after the write's last
       completion.
   * - two writes of one line with different IDs
     - free order, and the later WR on the device holds
   * - a prefetch and a demand read of one line, or two prefetches of one line
     - free order, and both issue
   * - a prefetch and a write of one line
     - free order, with the discard rule above
   * - an AR and an AW handshake in one cycle
     - both accepted, independent
   * - requests for one bank and different rows
     - free order across IDs, under the scheduling rules of the specification
   * - a request and a due refresh
     - the refresh goes first, and no ACT or column command is granted until it
       ends. A line that has started loses its row to the PREab and finishes
       after the refresh.
   * - a refresh and a precharge-all due together
     - one PREab serves both
   * - a manual or interval refresh while one is pending
     - the two merge into one refresh
   * - a request whose bucket has 63 outstanding requests
     - waits in the intake register, and the ready signal of its direction is
       low for all IDs until one of the bucket's requests retires
   * - a request for a channel whose queue is full
     - the ready signal of its direction is low for all channels
   * - a demand request for a full window
     - waits in its backlog
   * - a prefetch for a window without a free unreserved entry
     - dropped, with ``sts_prefetch_drop``
   * - a candidate for a full prefetch queue
     - dropped and counted in ``PREFETCH_DROPS``
   * - completions of different channels in one cycle
     - independent slices, with no order between them

Device timing
-------------

Row commands use slot 0 of a core cycle and column commands slot 1, one command
clock later. The timing registers count core cycles between the grants of the
two commands. For a row command after a column command (PRE or PREab after RD
or WR) the slot offset costs one command clock, so the channel waits one core
cycle more than the register states: PRE follows RD after at least tRTP + 1
cycles and WR after at least tWR + 1. The spacing that the device sees is
checked in command clocks, against twice each register's value.

A row command of core cycle n is at command clock 2n and a column command at
2n + 1. The channel keeps the spacings below between the grants of two
commands, counted in core cycles. Each pair is checked against the register
value that was in force when the first command of the pair was granted. A
register value of 0 acts as 1.

.. list-table::
   :header-rows: 1

   * - parameter
     - first command
     - second command
     - applies to
     - core cycles
   * - tCCD_S
     - RD or WR
     - RD or WR
     - any banks
     - tCCD_S
   * - tCCD_L
     - RD or WR
     - RD or WR
     - the same bank group
     - tCCD_L, at least 2
   * - tRRD_S, tRRD_L
     - ACT
     - ACT
     - any banks, the same bank group
     - tRRD_S, tRRD_L, at least 2
   * - tFAW
     - ACT
     - the fourth ACT after it
     - any banks
     - tFAW
   * - tRCD
     - ACT
     - RD or WR
     - the same bank
     - tRCD
   * - tRP
     - PRE, PREab
     - ACT, REFab
     - the same bank (all banks for PREab)
     - tRP, at least 2
   * - tRAS
     - ACT
     - PRE, PREab
     - the same bank (any bank for PREab)
     - tRAS
   * - tRC
     - ACT
     - ACT
     - the same bank
     - tRC
   * - tWTR_S, tWTR_L
     - WR
     - RD
     - any banks, the same bank group
     - tWTR_S, tWTR_L
   * - tRTW
     - RD
     - WR
     - any banks
     - tRTW
   * - tWR
     - WR
     - PRE, PREab
     - the same bank (any bank for PREab)
     - tWR + 1
   * - tRTP
     - RD
     - PRE, PREab
     - the same bank (any bank for PREab)
     - tRTP + 1
   * - tRFCab
     - REFab
     - REFab, ACT
     - all banks
     - tRFCab, at least 2

The floors of tRP and tRFCab come from the registered row grant, which masks
the bank for a cycle. Wherever tRP or tRFCab is used below, it stands for the
spacing that this table gives. A column command goes only to a bank whose row is open and an ACT only to a
precharged bank. REFab is issued only with every bank precharged.

A request that finds the channel as the port timing above requires, with no
other request in it, waits for nothing but these spacings. Each of its
commands is on the port in the first cycle that the table allows, counted
from its handshake in cycle 0, as follows.

.. list-table::
   :header-rows: 1

   * - command
     - cycle on the port
   * - ACT to a precharged bank, or PRE when the bank holds another row
     - 6
   * - ACT after that PRE
     - the PRE's cycle + tRP
   * - first RD or WR after the ACT
     - the ACT's cycle + tRCD
   * - first RD or WR on the open row
     - 6, or 8 in the other direction
   * - each further RD or WR of the line
     - the one before + the larger of tCCD_L (at least 2) and tCCD_S

The same holds for a second request that is accepted while the first is under
way, as long as the two lines do not compete for a command slot. When it needs
another row of the same bank, its PRE comes in the first cycle that tRAS,
tRTP + 1 and tWR + 1 allow, and no sooner than 10 cycles after the last
column command to the bank, because the row hold of the specification keeps
the row open for the 9 cycles after it. Its ACT then follows at the later of
the PRE's cycle + tRP and the first ACT's cycle + tRC. Only an ACT keeps the
next cycle free of ACTs, so a request for a precharged bank that is accepted
one cycle after a row miss has its ACT in the cycle right after the PRE. The
table assumes tRCD of at least 3.

For example, take two reads of rows ``0x80`` and ``0xa0`` of one precharged
bank at the default timing set, accepted in cycles 0 and 1. The first read
gets its ACT in cycle 6 and its RD in cycles 24, 26, 28 and 30. The row hold
then puts the PRE in cycle 40, two cycles after tRAS would allow it. The
second ACT comes in cycle 58, where tRP binds rather than tRC (56), and the
second line's RD follow from cycle 76. Two writes give WR in the same cycles,
the PRE in cycle 51 (tWR + 1), the second ACT in cycle 69 and WR from 87.

Refresh is all-bank. The interval counter expires every N x tREFI cycles,
where N is 1, or 4 or 8 with bursts of 4 or 8, and each expiry requests a
refresh of N REFab. The counter starts when recovery ends and runs freely from
one expiry to the next. It holds while the scheduler is disabled, and it
starts again from the beginning when ``refresh_enable`` is set after it was
cleared. ``CTRL.refresh_now`` starts one refresh of the programmed burst length
without touching the counter, and ``CTRL.precharge_all`` closes every bank with
PREab.

Let A be the cycle in which the last REFab of recovery is on ``phy_row_*``.
While the scheduler and refresh stay enabled from before the end of recovery,
with tREFI and the burst length unchanged and no manual refresh or
precharge-all, the k-th expiry is seen at the port in cycle
X = A + tRFCab + k x N x tREFI - 1. That is the last cycle in which an ACT or
column command granted before the refresh can be on the port, and the
refresh then runs as follows.

.. list-table::
   :header-rows: 1

   * - command
     - cycle on the port
   * - ACT, RD, WR
     - none after X until the refresh ends
   * - PREab
     - the first cycle from X + 2 on in which the PRE timing of every bank
       allows it (tRAS after its last ACT, tWR + 1 after its last WR, tRTP + 1
       after its last RD)
   * - first REFab
     - exactly tRP after the PREab
   * - each further REFab
     - exactly tRFCab after the REFab before it
   * - next ACT
     - tRFCab after the last REFab at the earliest

The first REFab therefore comes between tRP + 2 and
tRP + max(2, tRAS, tWR + 1, tRTP + 1) cycles after X, which is between 20 and
50 cycles at the default timing set. Counted from A, the first REFab of the
k-th refresh is on the port from A + tRFCab + k x N x tREFI + tRP + 1 to
A + tRFCab + k x N x tREFI + tRP + max(2, tRAS, tWR + 1, tRTP + 1) - 1. With
single refresh at the default timing set that is from A + 2,137k + 256 to
A + 2,137k + 286, and the first REFabs of two consecutive refreshes are
2,137 cycles apart within 30 cycles either way. A manual refresh or a
precharge-all that is pending or running when the interval expires delays the
refresh until it has ended, and a manual refresh that is requested while a
refresh is pending merges with it. A disable between the PREab and the last
REFab holds the remaining REFabs until the next enable.

Resets
------

While ``rst_n`` is low, and for the reset pipeline's depth after it rises,
``s_axi_arready`` and ``s_axi_awready`` are low, the PHY port carries no
command and ``cpl_valid`` is 0. A core reset alone drops every queued request
without a completion and keeps the configuration. Every core reset leaves each
channel with recovery pending. At the first cycle in which the scheduler is
enabled after that, each channel waits tRFCab + tRP, issues PREab, then 8 REFab
tRFCab apart, and only then may issue other commands. The wait goes on
counting while the scheduler is disabled, and the PREab then follows the next
enable once the wait has ended. Recovery takes no account of the last ACT, RD
and WR before the reset, so the timing registers must keep tRFCab + tRP at
least tRAS, tWR + 1 and tRTP + 1. The AXI ready signals stay low while the
scheduler is disabled and until every channel has finished its recovery.

Because the core flops reset synchronously, the reset takes hold at the fourth
rising edge of ``clk`` after ``rst_n`` falls, and the core runs again from the
sixth rising edge after it rises (the seventh when the synchronizer resolves
late). ``clk`` must run during the reset, and ``rst_n`` must stay low for at
least 4 cycles. A handshake in the cycles before the reset takes hold is
accepted and then dropped.

Recovery runs whether or not refresh is enabled, and ends tRFCab after the last
REFab. At the default timing set PREab comes 255 cycles after the channels see
the enable, the first REFab 18 cycles after PREab and the others 237 cycles
apart, and recovery ends 2,169 cycles after the enable. After each core reset the
stream table also clears its valid bits over 128 cycles, and the ready signals
stay low until that has finished too. The counters (``COLUMNS_c``,
``REFRESHES_c`` and ``PREFETCH_DROPS``) are cleared by either reset, and
``REFRESHES_c`` includes the REFab commands of recovery.

A reset of the APB domain alone (``presetn``) returns every register to its
power-up value, which disables the scheduler and refresh. Requests already
queued stay queued and issue once software enables the scheduler again. A
write that has crossed into the core domain lands whole even if ``presetn``
falls before ``apb_pready``. While the core is in reset every APB access ends
with ``apb_pslverr`` and has no effect.

Every core reset, however short, raises a flag that the core side of the APB
bridge holds until the APB side has seen it. An access that begins up to 6
``pclk`` cycles after the core leaves reset can therefore still end with
``apb_pslverr``. An access during which the core enters reset ends with
``apb_pslverr``, and a write in it may or may not have taken effect. It is never carried out after
the reset. While ``presetn`` is
low, ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0. When both
resets are asserted together the configuration returns to its power-up values
and the working copy of ``map_select`` is cleared.

Disabling the scheduler stops all grants. The bank timing counters keep
running and the refresh interval counter holds, and enabling the scheduler
again without a core reset in between resumes with no recovery. A refresh or
precharge-all that is requested while the scheduler is disabled runs after the
next enable.

Register map
------------

Registers are 32 bits wide. A write changes only the bytes that ``apb_pstrb``
selects. An access to an address not listed ends with ``apb_pslverr``, reads
0 and has no effect. A write to a read-only register ends with
``apb_pslverr`` and has no effect. Reserved bits read 0.

The access rules are as follows.

- ``apb_paddr[1:0]`` and ``apb_pprot`` are ignored, and so is ``apb_pstrb`` in
  a read. The APB4 byte strobes follow the AMBA4 front-end reference, section
  2.1.4 (bit i of ``apb_pstrb`` selects ``apb_pwdata[8i+7:8i]``).
- A write with ``apb_pstrb`` 0 to a read-write register ends without error and
  changes nothing.
- A write to a reserved bit has no effect, and a read-write register reads
  back the value written in its fields.
- ``refresh_now`` and ``precharge_all`` act when a write sets them with byte 1
  selected. They read 0.
- The access phase of an isolated access lasts 3 ``pclk`` cycles, so
  ``apb_pready`` is high in its third cycle. When the access phase begins less
  than 3 cycles after the previous access ended, it lasts 4 or 5 cycles,
  because the acknowledge of the previous handshake must first return to 0.
  After an access that ended with ``apb_pslverr`` while the core was in reset,
  no handshake was made, and the next access lasts 3 cycles.
- While the core is in reset the access ends in its first access-phase cycle
  with ``apb_pslverr``. An access that begins while the request of an access
  refused in this way is still being answered, or as the core leaves reset,
  lasts up to 7 cycles.
- An access that begins before the APB side has left its own reset, which it
  does 2 ``pclk`` cycles after ``presetn`` rises (3 when the synchronizer
  resolves late), lasts up to that many cycles longer than stated here.
- The timing, scheduling and prefetch registers should be written while
  ``CTRL.enable`` is 0. A change while enabled applies to commands granted
  after it has taken effect, and a timing counter already running keeps its
  count.
- Counters wrap at 2^32 and are read in one core cycle, so each read is a
  coherent value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields (bits: name, default)
   * - 0x000
     - ID
     - RO
     - 31:0 identification, 0x47524542
   * - 0x004
     - CTRL
     - RW
     - 0 enable (0), 1 refresh_enable (0), 3:2 refresh_burst (0: single,
       1: four, 2: eight, 3: eight; change it only while refresh_enable is 0,
       or in the write that sets refresh_enable), 4 map_select (0),
       5 prefetch_enable (0),
       8 refresh_now (write 1, reads 0), 9 precharge_all (write 1, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 3:0 channel idle (no request, no refresh due or running, no recovery
       pending or running), 7:4 write mode, 11:8 refresh running, 15:12
       recovery pending or running, 16 working map select
   * - 0x010
     - TIMING0
     - RW
     - 3:0 tCCD_S (1), 7:4 tCCD_L (2), 11:8 tRRD_S (2), 15:12 tRRD_L (3),
       19:16 tRTP (4), 29:24 tFAW (11)
   * - 0x014
     - TIMING1
     - RW
     - 5:0 tRCD (18), 13:8 tRP (18), 22:16 tRAS (32), 30:24 tRC (50)
   * - 0x018
     - TIMING2
     - RW
     - 4:0 tWTR_S (6), 12:8 tWTR_L (10), 20:16 tRTW (10), 29:24 tWR (20)
   * - 0x01C
     - TIMING3
     - RW
     - 8:0 tRFCab (237), 31:16 tREFI (2137)
   * - 0x020
     - SCHED0
     - RW
     - 7:0 write high watermark (64), 15:8 write low watermark (4)
   * - 0x024
     - SCHED1
     - RW
     - 9:0 write batch, commands (256), 25:16 read batch, commands (768)
   * - 0x028
     - SCHED2
     - RW
     - 7:0 starvation age (32), 15:8 write age (64), 23:16 read age (64), all
       in units of 16 cycles
   * - 0x02C
     - PREFETCH
     - RW
     - 2:0 confidence threshold (2), 6:4 depth, lines (2)
   * - 0x040 + 4c
     - COLUMNS_c
     - RO
     - 31:0 column commands issued by channel c, wrapping
   * - 0x050 + 4c
     - REFRESHES_c
     - RO
     - 31:0 REFab commands issued by channel c, wrapping
   * - 0x060
     - PREFETCH_DROPS
     - RO
     - 31:0 prefetch candidates dropped, at the full queue or at insertion
