Grebe-MSC integration notes
===========================

Grebe-MSC is delivered as one hard block, ``grebe``, that schedules the
commands of one x32 GDDR7 device. The GPU's 384-bit memory interface carries
twelve instances side by side along the PHY. Inside each instance four
identical channel partitions (``grebe_channel``) stand abreast on the south
edge, facing the PHY, and the top logic with its three SRAMs lies in a band
north of them. The ports and registers are defined in the `interface
specification <interface.rst>`_, and the design in the `specification
<specification.rst>`_.

Each figure below names the run that gave it, so that it can be refreshed
from the next one. Run 33, the sign-off run of release 1.1, gave them. It ran
``make signoff`` on a clean checkout of 50d89a0 with an empty build folder,
which builds both levels and the ECO of release 1.1, signs off the partition
(S10), the released top of 1.0 built again (S11) and the top of release 1.1
(S12), and then runs the project's checks on the database of S12. The top's
figures are those of S12. S11 was stopped just after it started and gave no
figure, so where a figure of the top is the same as release 1.0's in run 31
(S9) the text says so. Run 34 did the same on a clean checkout of dba4018
with the release bars and ran the released top's sign-off too (S13 partition,
S14 released top, S15 ECO), but none of its three sign-offs passed: the
partition's timing audit ran past its time-out, and the two tops failed only
on the partition's report. Run 35, on a clean checkout of 9c0fbd9 with the
release bars, is the release run of 1.1: SIGNOFF PASS at the partition (S16),
the released top (S17) and the ECO (S18), and all 11 project checks passed.
Every figure of runs 34 and 35 that this document quotes equals run 33's,
the netlists being byte for byte the same. The hand-off views and the
read-back below come from run 35's build folder. The run table and the
records are in ``runs/``.

Release 2.0 repairs four defects of the RTL and lays both levels out again,
so every view changes: the partition's GDS, LEF, netlist, Liberty and SPEF,
and the top's merged GDS, netlist, abstract and timing models. The ports,
outlines, pin sides and floorplan are those of release 1.0. Release 2.0 was
signed off level by level in the working tree in run 38 (S24 for the
partition, S25 for the top), not yet in a release run from a clean
checkout. The tables below still give release 1.1's figures unless they
name run 37 or 38. In run 38 the partition's power on the workload is 19.03
mW (S24), its static drop 0.53% on VDD and 0.72% on VSS, flat timing across
the hierarchy +20.9 ps setup and +6.4 ps hold, and the skew across the
partition boundary 16.2 ps at the slow corner and 27.0 ps at the fast one. Release 1.2, the power work on release 1.1's
partition, was not signed off and is not in release 2.0.

Release 1.1 adds one gate in front of each scan output. Each of the 37
``scan_out`` ports now passes through an AND gate with ``scan_en`` ahead of its
port buffer, so that ``scan_out`` reads 0 while ``scan_en`` is low. The gates
were added as an ECO on the routed top of 1.0, which placed 37 cells in the fill
and routed 96 nets again. The outline, pins, power grid, placement and clock
tree of the top are those of 1.0. The partition is the same build as in 1.0,
so its netlist, abstract, timing views and parasitics are byte-identical to
1.0's. Its GDS differs only in the time stamps that every write puts into the
file.

Outline
-------

Both levels keep the kit's cell rows and M6 tracks on one grid, because the
partitions stand at a y coordinate that is a multiple of 8.64 um, the least
common multiple of the row height (0.27 um) and of three M6 tracks (0.192 um).

=========================  ==========================  ==========================
item (run 33, S10, S12)    ``grebe``                   ``grebe_channel``
=========================  ==========================  ==========================
die                        409.05 x 260.28 um          95.58 x 191.16 um
die area                   106,468 um²                 18,271 um²
core                       407.97 x 258.12 um          94.50 x 189.00 um
core origin in the die     (0.54, 1.08) um             (0.54, 1.08) um
placed cells               37,112 of its own (S12)     80,969 (S10)
utilization at sign-off    75.4% (S12)                 65.7% (S10)
signal layers              M1 to M7                    M1 to M6
grid layers                M1, M2, M5 to M9            M1, M2, M5 to M7
supply pins                M9 straps                   M7 straps
=========================  ==========================  ==========================

The four partitions are placed in the same orientation (R0) on one row, with
channels of 6.18 um between them (run 33).

============  ==================  ===========
instance      origin (um)         orientation
============  ==================  ===========
u_channel0    (0.576, 8.64)       R0
u_channel1    (102.336, 8.64)     R0
u_channel2    (204.096, 8.64)     R0
u_channel3    (305.856, 8.64)     R0
============  ==================  ===========

The partition row runs from y = 8.64 to 199.80 um. Below it an 8.64 um strip
carries the PHY wires from the partition pins straight down to the die edge.
The west margin is 0.576 um and the east margin 7.614 um. The top band, from
y = 199.80 to 260.28 um, holds the top logic and its three SRAMs (8.36 x
33.6 um each, y = 225.60 to 259.20 um): stream-table way 0 mirrored (MY) at
x = 186.14 um, way 1 at 214.53 um and the prefetch queue at 242.90 um. In each
partition the two backlog SRAMs sit in the north corners, the read backlog
mirrored at x = 0.57 um and the write backlog at 86.66 um, both at y =
156.48 um (run 33).

The block can be placed in any orientation that keeps M6 running east to
west (R0, MY, MX or R180), with its south edge facing the PHY. It must never be
rotated by 90 degrees, because the reserved tracks must stay parallel to the
chip's M6. Note that the die is not a whole number of M5 pitches (0.048 um)
wide, nor of M6 pitches (0.064 um) tall. A mirrored instance therefore needs
an origin offset to keep its pins and reserved tracks on the chip's grid.
Twelve instances abreast take 4,909 um of the PHY edge without gaps and
1.278 mm² in all.

Pins
----

The signal pins of both levels are 0.024 x 0.084 um shapes on M5 at the die
edge, centred on M5 tracks. The PHY pins are on the south edge and
everything else is on the north edge. Each of the 140 PHY pins of the top
stands directly below its partition pin (run 33).

.. list-table:: ``grebe`` pins, run 33
   :header-rows: 1

   * - edge
     - group
     - ports
     - pins
     - x (um)
   * - south
     - PHY commands, 35 per channel
     - ``phy_row_*``, ``phy_col_*``
     - 140
     - 22.38 to 366.54, under the partition of each channel
   * - north
     - AXI4 AR
     - ``s_axi_ar*``
     - 52
     - 150.16 to 203.53
   * - north
     - AXI4 AW
     - ``s_axi_aw*``
     - 52
     - 207.56 to 240.88
   * - north
     - completions, 49 per channel
     - ``cpl_*``
     - 196
     - 74.12 to 353.58
   * - north
     - APB4
     - ``apb_*``
     - 88
     - 0.78 to 48.30
   * - north
     - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - 204.54, 205.55
   * - north
     - APB clock and reset
     - ``pclk``, ``presetn``
     - 2
     - 40.33, 40.24
   * - north
     - scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 76
     - chains 48.40 to 401.39, ``scan_en`` 205.64, ``test_mode`` 207.47
   * - north
     - all
     -
     - 468
     -
   * - south
     - all
     -
     - 140
     -
   * - over the die
     - supply
     - ``VDD``, ``VSS``
     - 76 and 75 straps
     - M9, 1.6 um wide, 5.4 um pitch for each net, full core height

The partition has 399 signal pins (run 33). Its 35 PHY pins are on the south
edge. The 364 pins on the north edge carry requests, credits, the retirement
broadcast, configuration, completions, status, ``clk`` (at x = 47.82 um, the
middle of the edge), ``rst_n``, ``scan_en``, ``test_mode`` and its 8 chains.
Its supply pins are M7 straps, 13 shapes of ``VDD`` and 12 of ``VSS``, which
the top's M8 straps land on. Nine of each net run the full height, and the
others are short straps over the two SRAMs. None of these pins is seen by the
chip.

Reserved M6 tracks
------------------

The GPU routes its L2-to-PHY buses across the controllers on M6, and one M6
track in three over the partition row is kept empty for them. The rule is
generated from the kit's technology LEF at build time (M6, horizontal,
0.064 um pitch, 0.032 um minimum width, every third track). The block's M6
tracks lie at y = 0.016 + 0.064 k um from its origin, and the reserved ones are
those with k a multiple of 3, at y = 0.016 + 0.192 j um.

==========================  ==============================  ===================
level (run 33)              reserved tracks                 count
==========================  ==============================  ===================
``grebe_channel``           y = 0.016 to 191.056 um, full   996
                            width of the partition
``grebe``                   y = 8.656 to 199.784 um, x = 0  996, over all four
                            to 409.05 um                    partitions and the
                                                            channels
==========================  ==============================  ===================

The partition's tracks are the top's, because the partitions stand on a
multiple of three tracks (8.64 um is 135 tracks). In the build, a 0.032 um
blockage on each reserved track keeps the block's router off it. That
blockage is not part of any view. The partition's abstract instead writes its
M6 obstruction as 996 stripes that leave 0.048 um free on each side of every
reserved centre line, which is room for a minimum-width wire at minimum
spacing (run 33). The rule script found no routed wire on any of the 996
reserved tracks at either level (run 33, on the databases of S10 and S12).
The top's abstract, which ``make handoff`` writes, leaves the same tracks open
over the whole partition row. ``make handoff`` checks both abstracts for
obstructions and pins on the reserved tracks over every copy of the partition,
and stops if it finds one. On the views of runs 33 and 34 it found all 996 reserved
tracks free in both abstracts.

The GPU's router can use these tracks under the following conditions:

- the instance is placed so that its reserved tracks fall on the chip's M6
  tracks, and neighbouring instances share their y origin (or differ by a
  multiple of 0.192 um, and of 8.64 um where rows must line up as well),
- its wires stay on M6 and run straight across, with no via inside the block
  outline, because M5 and M7 there belong to the block,
- its wires are of minimum width and centred on the reserved tracks.

The block's timing was closed without wires on the reserved tracks, and the
partition's own M6 signals run on the neighbouring tracks at minimum spacing.
Chip integration must therefore run crosstalk analysis with the GPU's buses in
place. No margin for that coupling is held in the block's budgets, and it
counts as a known weakness of the plan.

Power
-----

The block has one power domain, with ``VDD`` and ``VSS``. The top's M8 and
M9 straps cover the whole die and take about 30% of each layer per rail, and
neither layer is free for the chip's signals over the block. The M9 straps are
the supply pins and are fed from flip-chip bumps. For the static drop the
bumps are modelled from the top's DEF. Each rail's bumps stand on a 50 um grid
with 16 um pads, ``VSS`` 25 um from ``VDD`` in x and y, and the pattern is
centred on the die with each pad wholly on it. A pad feeds all M9 straps of
its net that lie wholly under it.

=====  =======================================  =========  =============
rail   bump centres (um)                        bumps      feed points
=====  =======================================  =========  =============
VDD    x = 42.025 + 50 i, y = 17.64 + 50 j      8 x 5      105
VSS    x = 17.025 + 50 i, y = 42.64 + 50 j      8 x 5      110
=====  =======================================  =========  =============

The chip's bump map must feed the M9 straps at least as densely. With any
other pattern the top's drop has to be run again.

Power is read at the typical corner (0.70 V, 25 C) on the sustained
four-stream workload in the functional mode, with ``clk`` at 1.125 GHz and
``pclk`` at 100 MHz. Each SRAM counts at its clock-gated Liberty power plus the
3 mW estimate, which sign-off adds. The top's run counts each partition at the
power of the partition's own run, so its total is the block's. The top's own
column below is that total less the four partitions.

================================  ================  ================  ===============
mW                                partition, S10    top's own, S12    block, S12
================================  ================  ================  ===============
internal                          9.06              18.10             54.35
switching                         3.89              4.37              19.94
leakage                           0.56              0.41              2.67
SRAM estimates, 3 mW each         6.00              9.00              33.00
total                             19.52             31.88             109.96
of which clock network            3.06              4.30              16.54
of which SRAMs, with estimates    7.38              16.30             45.81
================================  ================  ================  ===============

Twelve instances therefore draw about 1.32 W, of which 396 mW is the SRAM
estimate.

In release 1.2 one partition draws 16.34 mW on the same workload (S19):
internal 6.20, switching 3.58, leakage 0.56 and the SRAM estimates 6.00 mW,
of which the clock network is 2.92 mW. The block draws 97.20 mW with four of them (S20), and twelve instances about 1.17 W. Glitch power is left out, because the activity comes from a
simulation without cell delays.

The static drop limit is 3% per rail inside the block, shared as 1% inside
each partition and 2% for the top, because the two drops add. The chip's bump
and package drop comes on top of the 3%. Sign-off reads each drop with ideal
supplies, at the partition's M7 pins and at the top's bump feed points, as a
share of 0.70 V.

=====  ===========================  ===========================  ================
rail   partition, S10 (at most 1%)  top, S12 (at most 2%)        sum (at most 3%)
=====  ===========================  ===========================  ================
VDD    0.66% (4.61 mV)              1.51% (10.6 mV)              2.17% (15.2 mV)
VSS    0.72% (5.02 mV)              1.05% (7.36 mV)              1.77% (12.4 mV)
=====  ===========================  ===========================  ================

The partition's worst points are a flop at (90.21, 150.39) um for ``VDD`` and
the read backlog SRAM for ``VSS``. The top's are stream-table way 1 for ``VDD``
and the prefetch queue for ``VSS``, both in the band. The top's run draws the
block's whole 109.96 mW from the bumps, each partition at the 19.52 mW of its
own run (S12's power note). Release 1.0's top gave the same power and drops in
run 31 (S9), so the 37 gates of the ECO do not show in the last digit of
either. The drops are estimates, because the SRAMs count at their Liberty
power plus 3 mW each.

Clocks
------

``clk`` is the core clock, 1.125 GHz (888.9 ps), the 2.25 GHz command clock
divided by two outside the block by the same divider that clocks the PHY's
command registers. ``pclk`` is the APB clock, 100 MHz, asynchronous to
``clk``. The PHY must register ``phy_*`` on the rising edge of ``clk`` and put
the row command of a core cycle in its first command-clock cycle (slot 0) and
the column command in the second (slot 1). It therefore takes the phase of
the divided clock from ``clk`` at the boundary. In shift both clocks run at
10 ns.

The block's tree for ``clk`` starts at the pin in the middle of the north edge
and drives the top's registers, its SRAMs and the four partition clock pins.
The insertion delays below are the mean clock arrival of each level's
registers, which is also the reference of that level's port budgets.

=======  ==================  ==========  ==========  ==========  ======
clock    registers of        slow (ps)   typ. (ps)   fast (ps)   run
=======  ==================  ==========  ==========  ==========  ======
clk      ``grebe``           447.2       319.1       246.4       S12
pclk     ``grebe``           77.5        54.3        41.8        S12
clk      ``grebe_channel``   317.5       222.5       169.3       S10
=======  ==================  ==========  ==========  ==========  ======

In release 1.2 the partition's registers sit later on its tree, because each
new clock gate adds a stage: 356.3 ps at the slow corner, 256.5 ps typical and
199.6 ps at the fast corner (S19), 38.8, 34.0 and 30.3 ps more than above.
The chip's tree must allow for that in the partition's new timing views, and
the top's own views are to be written again from release 1.2's top.
Flat timing of release 1.2 puts the skew across the partition boundary at
55.8 ps at the slow corner and 43.8 ps at the fast one, within the 120 ps,
but six paths from the top's scan inputs into the partitions miss hold by up
to 2.4 ps at the fast corner, which release 1.2 still has to mend.

The partition's timing views give its internal latency as clock tree path arcs
on ``clk``, 266 to 386 ps at the slow corner and 139 to 225 ps at the fast one
over their slew table (run 33). Flat timing across the hierarchy, on the
outputs of S10 and S12, puts all registers of the block between 428.8 and
474.9 ps from the ``clk`` pin at the slow corner and between 226.2 and
268.7 ps at the fast one. That is a spread of 46.1 and 42.5 ps, and the skew
across the partition boundary is 23.9 and 18.9 ps, against the
specification's 120 ps. At the port registers themselves the skew is 11.8 ps
at the slow corner in the top (454 registers, S12) and 13.9 ps in the
partition (615 registers, S10).

The external delays in the constraints count from the level's clock as it
arrives at its registers, not from the clock pin. The constraints take as
reference the register whose arrival is nearest the mean of the level's
registers. Sign-off times each corner in a session of its own, so each corner
has its own reference register. The table gives them for the functional mode
(S12 for ``grebe``, S10 for ``grebe_channel``), and the shift mode takes the
same ones.

==================  =====  ======  ==============================================================
level (run 33)      clock  corner  reference clock pin
==================  =====  ======  ==============================================================
``grebe``           clk    slow    ``u_read_ordering.retired_sequence[31]$_DFFE_PP_/CLK``
``grebe``           clk    fast    ``g_channel[2].u_dispatch.u_read_queue.entry[173]$_DFFE_PP_/CLK``
``grebe``           pclk   slow    ``u_apb_bridge.hold_strobe[1]$_DFFE_PP_/CLK``
``grebe``           pclk   fast    ``u_apb_bridge.hold_wdata[31]$_DFFE_PP_/CLK``
``grebe_channel``   clk    slow    ``u_window.g_entry[24].stored_line[2]$_DFF_P_/CLK``
``grebe_channel``   clk    fast    ``u_row_picker.activate_grant[59]$_SDFF_PP0_/CLK``
==================  =====  ======  ==============================================================

The chip's tree must therefore drive the ``clk`` pin early by the block's
insertion delay, so that the block's registers see each edge together with
the GPU's and the PHY's registers at the far end of each port path. The
reference pin changes with each layout, and the standalone constraints of the
hand-off views carry it resolved. They are written in a session of their own
and can name another register near the mean. In run 33 the registers that they
name arrive within 1.4 ps of sign-off's own in S12's and S10's timing.

Resets
------

``rst_n`` (core) and ``presetn`` (APB and configuration) are asynchronous and
active low. Each is synchronized in the top by two flops with an asynchronous
clear, and all other flops reset synchronously. Both pins are bounded to one
core cycle (888.9 ps) from the pin to the synchronizers' clears, with hold
cut. The recovery slack at the slow corner is +754.8 ps for ``rst_n`` and
+844.9 ps for ``presetn`` (S12).

===============================  ===========  ================================
synchronizer                     clock        resets
===============================  ===========  ================================
``u_core_reset_sync``            ``clk``      the core, through three more
                                              stages that reach the top's
                                              logic and each partition in the
                                              same cycle
``u_config_reset_sync``          ``clk``      the configuration registers and
                                              the core side of the APB bridge
``u_apb_reset_sync``             ``pclk``     the APB side of the bridge
===============================  ===========  ================================

The core reset also passes into ``pclk`` through a two-flop synchronizer, so
that the APB side refuses accesses while the core is in reset.

A core reset alone (``rst_n``) takes hold at the fourth rising edge of
``clk`` after the pin falls, and the core runs again from the sixth (or
seventh) edge after it rises. While it lasts, ``s_axi_arready`` and
``s_axi_awready`` are low, the PHY port carries no command and ``cpl_valid``
is 0. It drops every queued request without a completion, and the data path
and the GPU's outstanding transactions must be reset with it. The configuration
survives, and each channel runs its recovery (PREab and 8 REFab) at the next
enable, which is at once if the scheduler is still enabled. An APB access
during a core reset ends with ``apb_pslverr``, and so can one that begins up
to 6 ``pclk`` cycles after it.

A reset of the APB domain alone (``presetn``) returns all registers to their
power-up values, which disables the scheduler and refresh, and keeps the
queued requests, which issue once software enables the scheduler again. While
the scheduler is disabled the device gets no refresh, so software must not
leave it disabled for longer than the device can go without refresh. A write
that has crossed into the core lands whole even if ``presetn`` falls before
``apb_pready``. Both resets together also clear the working copy of the
address map selection.

A power-up runs as follows.

1. Run both clocks and hold ``rst_n`` and ``presetn`` low, ``rst_n`` for at
   least 4 ``clk`` cycles and ``presetn`` for at least 2 ``pclk`` cycles.
2. Release both resets, in either order.
3. Initialize and train the device from the PHY. The block issues no
   mode-register writes and no training.
4. Write the timing, scheduling and prefetch registers if the defaults do not
   suit the device.
5. Write ``CTRL`` with ``enable`` and ``refresh_enable`` set, and with the
   chosen ``map_select`` and ``refresh_burst``.
6. Each channel runs its recovery. At the default timing set the AXI ready
   signals rise 2,169 cycles (1.93 us) after the enable.

Scan and test mode
------------------

The block has 37 scan chains, each with a ``scan_in`` and a ``scan_out``
port on the top. In functional use ``scan_en`` and ``test_mode`` must be held
at 0. From release 1.1 on, every ``scan_out`` port reads 0 while ``scan_en``
is 0, so the scan outputs carry no functional activity to the chip.

=======================  ====================  ======  ==========================
ports                    chains                clock   flops per chain (run 33)
=======================  ====================  ======  ==========================
bits 8c+7 to 8c          8 in partition c      clk     1,197 or 1,198
bits 35 to 32            4 in the top          clk     1,697 or 1,698
bit 36                   1 in the top          pclk    52
=======================  ====================  ======  ==========================

The chains hold 45,166 scan flops (runs 33 and 34). Only the six first stages of
synchronizers are on no chain, as the plan leaves them out. The second stages
of the three reset synchronizers have an asynchronous clear, which no scan
flop of the kit has, so each keeps its flop behind a scan mux. A load of the
longest chain takes 16.98 us at 10 ns. The scan shift simulation runs without
delays and in two states. In runs 34 and 35 the partition's eight chains and the
top's 37, on the ECO's netlist of release 1.1, shifted their pattern without a
mismatch. The test sets ``test_mode`` with the clocks stopped and changes
``scan_en`` just after a rising edge, and asserts the test inputs' rule at
every change (0 misses in both runs). The ECO leaves the chains as they were
and adds a gate after each of them.

In shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
10 ns. ``test_mode`` holds the synchronized resets inactive, which leaves
``rst_n`` and ``presetn`` without effect, and the clock gates pass the clock
while ``scan_en`` is 1. The tester must keep to two rules, because the
constraints rely on them:

- ``test_mode`` is static. It is set before the clocks start and held for the
  whole test, because it reaches the asynchronous clears of the reset
  synchronizers.
- ``scan_en`` changes only while ``clk`` runs at the shift period or is
  stopped. Neither signed-off mode times a change of ``scan_en``, because the
  functional mode holds it at 0 and the shift mode at 1. The layout's own
  constraints give its fan-out 11 core cycles (9.78 ns) to settle.

No capture mode has constraints. With ``scan_en`` at 0 and ``test_mode`` at 1
the paths are the functional ones at the shift period, apart from the reset
paths that ``test_mode`` holds. After a test, both resets
must be asserted before functional use, because scan leaves the flops at the
pattern's values.

Port budgets
------------

The budgets are external delays, counted from the level's clock reference
above. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks,
with 5% OCV (10% on the SRAMs). Inputs are driven by ``BUFx4_ASAP7_75t_R``,
and outputs load 5 fF (10 fF on ``phy_*`` and ``cpl_*``). In shift all ports
take 3 ns against the 10 ns clocks. The minimum delay is 0 on all ports.

.. list-table:: ``grebe`` budgets, with the worst port slack in S12 (functional mode)
   :header-rows: 1

   * - ports
     - clock
     - functional
     - setup, slow
     - hold, fast
   * - AR and AW inputs (valid, address, ID)
     - clk
     - 400 ps in
     - +102.5 ps
     - +11.7 ps
   * - ``s_axi_arready``, ``s_axi_awready``
     - clk
     - 400 ps out
     - +166.1 ps
     - +112.4 ps
   * - ``cpl_*``
     - clk
     - 445 ps out
     - +144.3 ps
     - +56.5 ps
   * - ``phy_*``
     - clk
     - 355 ps out
     - +169.4 ps
     - +94.6 ps
   * - APB4 inputs
     - pclk
     - 4 ns in
     - +5.59 ns
     - +10.2 ps
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - pclk
     - 4 ns out, and 10 ns from ``clk``
     - +1.70 ns
     - +47.9 ps
   * - ``scan_in``, bits 35 to 0
     - clk
     - 400 ps in
     - +152.8 ps
     - +23.7 ps
   * - ``scan_in[36]``
     - pclk
     - 4 ns in
     - +5.74 ns
     - +78.0 ps
   * - ``scan_out``, all bits
     - clk, pclk
     - 400 ps out on ``clk``, 4 ns on ``pclk``, constant 0 in the
       functional mode from release 1.1 on
     -
     -
   * - ``scan_en``, ``test_mode``
     - clk
     - held at 0 (1 in shift)
     -
     -
   * - ``rst_n``, ``presetn``
     -
     - 888.9 ps to the synchronizers
     - +754.8 ps
     -

The APB4 outputs have a path through logic from ``apb_psel`` and
``apb_penable``, which ends an access at once while the core is in reset, so
their worst setup figure is that input-to-output path against the sum of both
budgets. Paths between ``clk`` and ``pclk`` inside the bridge are bounded to
one core cycle. In release 1.1 the functional mode holds ``scan_en`` at 0, so
every ``scan_out`` port is constant and has no path to time, and its 1.0
exception is gone. The shift mode still times it against the 3 ns budget.
Each slack in these tables is the worst of sign-off's per-endpoint paths that
start or end at a port of the row.

The partition's budgets are shares of the same cycle, set from the top's
timing between its flops and the partition pins. The top's paths to and from
the partitions are timed by the partitions' views in sign-off and flat in the
project's check.

.. list-table:: ``grebe_channel`` budgets, with the worst port slack in S10 (functional mode)
   :header-rows: 1

   * - ports
     - clock
     - functional
     - setup, slow
     - hold, fast
   * - ``rst_n``, ``req_*``, ``ord_*``, ``cfg_*``, ``scan_in``
     - clk
     - 400 ps in
     - +114.1 ps
     - +10.5 ps
   * - ``crd_*``, ``cpl_*``, ``sts_*``, ``scan_out``
     - clk
     - 460 ps out
     - +89.0 ps
     - +46.8 ps
   * - ``phy_*``
     - clk
     - 580 ps out (355 ps at the top's port, 103 ps for its buffer and wire
       and 122 ps for skew)
     - +57.8 ps
     - +78.1 ps
   * - ``scan_en``, ``test_mode``
     - clk
     - held at 0 (1 in shift)
     -
     -

Connections
-----------

Each channel has a slice of ``phy_row_*`` and ``phy_col_*``, driven from flops
at the partition's south edge. The port has no ready signal, and the PHY must
take one row command and one column command per channel in each cycle and
pass them on with a fixed latency in their slots. Row commands are ACT, PRE,
PREab and REFab (``phy_row_cmd`` 0 to 3), and column commands are RD and WR of
32 bytes (``phy_col_write``). Write and read data go between the data path and
the PHY and never pass through this block.

The data path learns of each column command from the completion slice of its
channel, exactly two cycles after the command is on ``phy_col_*``. A WR can
reach the PHY 6 cycles after its AW handshake, and the data path should
therefore forward AW to this block only once it holds the line's write data.
Completions of one ID in one direction come in acceptance order. The data
path gives the AXI write response only after the line's last WR completion,
because the block does not order reads against writes. Prefetch completions
(``cpl_prefetch`` set, ID 0) carry lines that no master asked for, and the
data path must discard a prefetched line at any WR completion for that line
that follows the prefetch's first RD completion, including a WR between the
prefetch's beats.

Each AR or AW transfer asks for one 128-byte line. There are no length, size
or burst signals, and ``addr[6:0]`` are ignored. ``addr[39:33]`` are not
mapped and come back unchanged on ``cpl_line``, as the interface
specification's Address map says. The fabric must hold valid until ready as
AXI4 requires.

Estimates
---------

The following figures rest on models that are not sign-off quality, and are
estimates:

- every path that touches an SRAM, because the kit's SRAM has a typical
  timing view only, which the constraints derate by 10%,
- all power and drop figures, because each SRAM counts at its Liberty
  clock power plus the 3 mW estimate (33 mW of the block's 109.96 mW),
- the top's figures at the partition pins (slack, insertion delay and
  power), because S12 sees the partitions only through their abstract and
  timing views, and each partition's power is its own run's, spread over its
  outline.

Flat timing across the hierarchy, on the netlists and parasitics of both
levels with the partition placed four times, checks the top's timing at the
partition pins (run 33, on the outputs of S10 and S12). It met setup and
hold in both modes at both corners, with a worst setup of +29.8 ps (functional,
slow) and a worst hold of +7.1 ps (fast). The port slacks above are those of
S12 and S10.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the last layout
of each level. From release 1.1 on, the top's views come from the ECO's
database. It writes a manifest with the source, commit and checksum of
each file, and a README with the reserved-track check and each level's
sign-off verdict.

.. list-table::
   :header-rows: 1

   * - view
     - ``grebe_channel``
     - ``grebe``
   * - GDS
     - the partition's own
     - merged, with the four partitions
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - slow, typical and fast
     - slow and fast
   * - Verilog netlist
     - yes
     - yes, with the partitions as instances
   * - SPEF
     - slow, typical and fast
     - slow and fast
   * - SDC, each mode (``func``, ``shift``)
     - as written, and standalone at the slow and fast corners
     - as written, and standalone at the slow and fast corners

The constraints as written call a procedure of the sign-off setup that finds
the clock reference of each level on the layout. The standalone SDC is written
from the routed database at its corner with every port delay resolved to its
reference register clock pin. It needs no such procedure, and the chip's
timing should read it. The routes are extracted with the kit's single set of
extraction rules, and the SPEF files of the corners therefore carry the same
parasitics, as in S10 and S12.

The top's GDS already contains the four partitions, and the chip must take
it whole rather than merge the partition's GDS into it again. The partition
cell in it equals the partition's own GDS, cell by cell (285 cells compared
in run 33, in the top of 1.0 and in the ECO's), because the top's grid names
its vias apart. The 11 SRAMs are
empty cells in both GDS files, because the kit's register file has no
layout, and the chip must supply their layout.

Release 1.1 is signed off at commit 9c0fbd9. Run 35, ``make signoff`` with
the release bars on a clean checkout of that commit, ended in SIGNOFF PASS at
the partition (S16), at the released top of 1.0 built again (S17) and at the
top of release 1.1 (S18), and all 11 of the project's checks on the ECO's
database passed. The hand-off views come from the build folder of run 35, at
commit 9c0fbd9. The earlier runs of 1.1 did not sign it off: run 33 stopped
the released top's sign-off (S11), and in run 34 the partition's timing
audit ran past its time-out (S13), so that all three configurations failed
there.

``make handoff`` builds release 2.0's views from the two layouts of the same
build, and checks that the top was finished with the partition's present GDS
and laid out against its present views. It was not run on release 2.0 in run
37.

Read-back of the top's views
----------------------------

``make handoff-readback`` reads the top's hand-off views back into a
chip-level timing session, as the chip's flow would, and compares the port
slacks with flat timing of the same layout. It ran on the build folder of
run 35, as on those of runs 33 and 34, with the same figures. Each corner's session loads the kit's cell views, the top's abstract
and its timing model, wraps the model in a netlist whose ports are the top's
signal pins, and applies the standalone functional constraints of that
corner.

The standalone constraints count every port budget from a register clock pin
inside the top, which the model hides. The session therefore drops that pin
and moves each budget by the time at which the chip's registers see the clock
edge, that is the clock's arrival at the top's clock pin through its driving
cell plus the model's insertion delay. The insertion delay is the mean of the
model's rising and falling ``max_clock_tree_path`` arcs at zero slew. An input
delay grows by the shift and an output delay shrinks by it, which moved all
1,208 port delays.

=====  ======  ===================  ================  ==========  ===========================
clock  corner  arrival at the pin   model insertion   shift       reference, nominal (S12)
=====  ======  ===================  ================  ==========  ===========================
clk    slow    19.9 ps              457.1 ps          476.9 ps    447.2 ps
clk    fast    9.0 ps               261.9 ps          270.9 ps    246.4 ps
pclk   slow    9.8 ps               63.7 ps           73.5 ps     77.5 ps
pclk   fast    4.7 ps               35.5 ps           40.2 ps     41.8 ps
=====  ======  ===================  ================  ==========  ===========================

Of the 604 signal ports, 579 are timed in the read-back. The other 25 are
untimed in flat timing too: the unread address bits (``addr[6:0]`` of AR and
AW, ``apb_paddr[1:0]``), ``apb_pprot``, the four constant completion bits,
``scan_en`` and ``test_mode``. The table gives the range of the gap, read-back
slack minus flat slack, over the ports of each interface. A positive gap means
that the read-back shows more margin than flat timing. Over both corners, 1,585
port checks differ by more than 10 ps (762 at the slow corner and 823 at the
fast one). The causes below the table account for them.

.. list-table:: Read-back minus flat port slack, functional mode (ps, runs 33 and 34)
   :header-rows: 1

   * - ports
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - causes
   * - AR and AW inputs (valid, address, ID), 102
     - -7.5 to +3.0
     - +59.5 to +67.0
     - -12.7 to -7.0
     - +41.1 to +45.2
     - 1, 3
   * - ``scan_in``, bits 35 to 0 (35 compared)
     - -6.9 to +5.5
     - +56.2 to +67.6
     - -14.0 to -5.3
     - +38.9 to +47.7
     - 1, 3
   * - ``s_axi_arready``, ``s_axi_awready``
     - +22.8 to +30.9
     - -38.4 to -23.5
     - +19.7 to +28.6
     - -27.6 to -23.0
     - 1, 2, 3
   * - ``cpl_*``, 196
     - +9.8 to +39.5
     - -46.3 to -18.3
     - +14.6 to +29.2
     - -33.3 to -19.5
     - 1, 2, 3
   * - ``phy_*``, 140
     - +36.7 to +53.0
     - -12.1 to +3.0
     - +28.8 to +44.0
     - -19.2 to -6.8
     - 1, 2, 3
   * - APB4 inputs, 54
     - +8.6 to +12.1
     - +2.5 to +4.2
     - +4.2 to +6.3
     - +1.3 to +2.1
     - 1, 3
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - +11.5 to +12.4
     - +14.0 to +14.5
     - +5.9 to +6.3
     - +6.9 to +7.2
     - 1, 3
   * - ``scan_in[36]``
     - +3.1
     - +9.1
     - +1.4
     - +4.8
     -
   * - ``scan_out``, all 37 bits, and ``scan_in[35]``
     - read-back only
     - read-back only
     - read-back only
     - read-back only
     - 4

The causes are the following.

1. Flat timing counts each input and output budget from the reference
   register's early or late arrival under the 5% OCV, whichever is worse for
   the check, while the read-back moves the budget by one delay. The
   difference is about 5% of the reference's arrival, 22 ps (slow) and 12 ps
   (fast) on ``clk`` and 4 and 2 ps on ``pclk``. It makes flat timing stricter
   on input hold and output setup.
2. Flat timing gives an output path the clock reconvergence pessimism credit
   of the tree that its launch register shares with the reference register.
   The model cannot carry that credit, so the gap of an output depends on
   where its launch register hangs on the tree. That is why the completions
   and the AXI ready outputs differ by channel and by port.
3. The model's insertion delay puts the chip's registers 29.7 ps (slow) and
   24.5 ps (fast) after the nominal arrival of the top's reference register,
   close to the latest partition registers (474.9 and 268.7 ps in flat
   timing). Inputs therefore arrive later in the read-back, which loses setup
   and gains hold, and outputs gain setup and lose hold. On ``pclk`` the shift
   lies 4.0 and 1.6 ps before the reference.
4. The ECO's gates hold every ``scan_out`` at 0 in the functional mode, and
   ``scan_in[35]`` reaches its chain only through the scan mux of a reset
   synchronizer, which ``scan_en`` at 0 closes. Flat timing applies that
   constant and times none of these ports. The model has dropped the gating
   and times them, at +17.1 ps setup (slow) and +29.1 ps hold (fast) at worst
   against the 400 ps budgets on ``clk``.

At the input hold and the output setup, causes 1 and 3 add up to about 52 ps
at the slow corner and 37 ps at the fast one, which covers most of each gap.
The rest, at most 16 ps on any interface, is not broken down here. At the input
setup and the output hold the two causes mostly cancel.

For the chip team this means the following:

- the read-back overstates the hold margin at the AXI and scan inputs by up
  to 67.6 ps at the slow corner and 47.7 ps at the fast one, so chip-level hold
  at the inputs should be judged with the flat figures (worst +11.5 ps at the
  AXI inputs and +23.8 ps at ``scan_in``, fast corner),
- it overstates the setup margin at the outputs by up to 53.0 ps on ``phy_*``
  and 39.5 ps on ``cpl_*``, so chip-level setup at the outputs should be
  judged with the flat figures (worst +129.6 ps on ``phy_*`` and +108.4 ps on
  ``cpl_*``, slow corner),
- at the input setup and the output hold the read-back is the stricter view
  by up to 14.0 and 46.3 ps, and can be used as it is,
- the ``scan_out`` ports and ``scan_in[35]`` carry no functional path, and
  the chip's functional mode should exclude them rather than close timing on
  the model's arcs. Their shift timing is the shift mode's.
