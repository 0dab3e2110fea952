Run 38: scan-output gates at the top, and release 2.0's sign-off
================================================================

Run 37's top sign-off (S22) failed ``gatesim`` on the final netlist: every
run stopped at cycle 4 with ``scan_out 0x0f00000000 at a clk edge while
scan_en is 0``. The RTL gates every scan output with ``scan_en``, but the
tails of the top's own chains (``scan_out[36:32]``) are constants until the
layout stitches the chains, so synthesis removed those gates and the stitch
joined the chain tails to the port buffers directly. Run 38 puts the gates
back in the layout, lays the top out again, and runs the whole sign-off of
both levels and the project's checks in the working tree at 9068caa.

Gates in the stitch
-------------------

The top's placement hook is now ``flow/grebe/global_place.tcl``. It runs
``scan_stitch.tcl`` and then puts an AND2x2 (``scan_out_N_gate``) between
each of the top's chain tails and its scan-out port buffer, with the second
input on the net behind the ``scan_en`` port buffer::

    scan_out[32]: _02023_ gated with net140 in front of scan_out_32__buffer
    ...
    scan_out[36]: _06649_ gated with net140 in front of scan_out_36__buffer

The partition keeps its stitch unchanged, because its scan outputs reach
the top's RTL gates as real nets. The floorplan check traces the top's
chains through the new gates (``scan_chains: 4 on clk of 1698 to 1699
flops, 1 on pclk of 53 to 53 flops``). A level's own hook scripts beside its
``config.mk`` restamp only that level, so the partition was not laid out
again for this. It was laid out again for the tree change below, and its
abstract came out the same as run 37's (SHA-256 1fc0d6ca), as did its
routed check.

The tree builder then split the clock port's net in two, with the
partitions' leaf buffers and one register branch behind a BUFx16f and a
second register branch straight on the port. The tree repair stopped::

    [ERROR FLW-0990] the clock port drives 2 cells, not one root buffer

``top_cts_repair.tcl`` assumed a single root buffer, whose loads that drive
no partition form the register trunk. It now walks the buffers that lead to
the partitions' clock pins, stops at each buffer that drives a partition,
and puts its delay buffer on every net on the way that carries a register
branch (two here, on ``clk`` and on ``clknet_1_0__f_clk``).

Layout
------

Both levels ran at 4 threads. The partition reached its views in about 10
minutes and the top its merged GDS in about 8, on a machine shared with CI.

==============================  ===============  ===============
figure                          run 37           run 38
==============================  ===============  ===============
top setup, routed check (slow)  +43.1 ps         +53.4 ps
top hold, routed check (fast)   +10.2 ps         +10.2 ps
top router violations           0                0
top floorplan check             12 of 12         12 of 12
partition abstract (SHA-256)    1fc0d6ca         1fc0d6ca
==============================  ===============  ===============

Out of memory
-------------

The first attempt at the whole sign-off ran beside CI on a clean checkout of
9068caa, the top's scan shift and a ``gatesim`` run of the top, and used up
the machine's 47 GB. The kernel killed both sign-offs and the top's
scan-shift build (``Verilator threw signal 9``) about 40 minutes in. By then
CI's layout lane had built both levels from the clean checkout and passed
all 10 of its steps (1,279 s, with the same routed figures as above), the
partition's sign-off lane had passed in 2,097 s, and the check lane had
passed 13 of 14 steps, the killed scan shift being the 14th. The top's lane
did not finish. The partition's sign-off alone took up to 40 GB in its
timing sessions, so the sign-offs of run 38 ran with nothing else on the
machine.

Whole sign-off
--------------

S23 (the top first, ``--record``) passed 27 checks. It failed two, neither on
the design:

- ``gatesim`` passed all 24 runs on both netlists and failed only on its
  pending row, ``nothing fails under the pending row
  grebe:gatesim:final/*: remove the row``. The row was removed.
- ``levels``: ``no run of its own has judged this GDS``, because the killed
  attempt had emptied the partition's sign-off folder. The partition must be
  judged first, as ``make signoff`` orders it.

Its power figure (31.82 mW) counts the partitions at nothing, for the same
reason, and is not used.

S24 (the partition, ``--record``) then ended in SIGNOFF PASS with 28 checks
passed, on the same layout as S21 and with the same figures::

    PASS  mutants      2 of 2 items passed, 2963 s
            note: survivor 93 (control): rtl/channel/grebe_channel_intake.sv:204: 'write_backlog_count == '0' stuck at 1, in the logic of u_intake.write_bypass
    PASS  exceptions   3 of 3 items passed, 5760 s
    figures: ... synth_cells=63882 ... power_mw=19.029 period_ns=0.8889 setup_slack_ns=0.020892 hold_slack_ns=0.006437 ...
    SIGNOFF PASS grebe_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` then ran on the databases of S23 and S24 and passed all 11
checks:

==================================  ============================================
check                               run 38
==================================  ============================================
flat timing, slow corner            setup +20.9 ps, hold +9.9 ps (func); setup +147.3 ps, hold +9.9 ps (shift)
flat timing, fast corner            setup +245.7 ps, hold +6.4 ps (func); setup +524.9 ps, hold +6.4 ps (shift)
skew across the partition boundary  16.2 ps (slow), 27.0 ps (fast)
utilization, partition              57.2% (65.0% with padding and halos)
channels                            6.18 um
SLVT share                          23.9% partition, 4.0% top
rule exceptions                     0, 0, 0 at both levels
scan shift                          8 of 8 and 37 of 37 chains
four-state                          0 unknown control outputs in ``reset_core``
==================================  ============================================

Flat timing read S23's final netlist, parasitics and reference constraints
of the top. S25 ran afterwards on the same layout with ``--out`` of its own,
so that the checks could read S23's folder while it ran.

Hand-off
--------

``make handoff`` wrote the 30 files of release 2.0 with their manifest and
found every reserved M6 track free in both abstracts (``PASS rules
grebe_channel`` and ``PASS rules grebe: every reserved M6 track over every
partition is free in the abstract``). ``make handoff-readback`` compared the
top's views with flat timing of the same layout::

    FIGURE readback_worst_setup_gap_ps slow +62.9 phy_row_addr[40]
    FIGURE readback_worst_hold_gap_ps slow +84.2 scan_in[21]
    readback slow: 604 ports, 902 gaps over 10 ps, 0 checks untimed in the read-back, 74 in flat timing
    readback fast: 604 ports, 914 gaps over 10 ps, 0 checks untimed in the read-back, 74 in flat timing
    OPEN readback: 2 corners compared, 1816 gaps over 10 ps are open items

The gaps stay an open item (``signoff/pending``, ``handoff_readback``); they
were not analysed again on this layout.

S25 (the top again, ``--record``, after S24) ended in SIGNOFF PASS::

    PASS  gatesim      24 of 24 items passed, 1317 s
    PASS  power        4 of 4 items passed, 2164 s
            note: each grebe_channel counts with the 19.03 mW of its own run
    PASS  drc          3 of 3 items passed, 3456 s
    PASS  mutants      2 of 2 items passed, 3618 s
            note: survivor 22 (all): rtl/top/grebe_apb_bridge.sv:114: 'refused && request' stuck at 0, in the logic of u_apb_bridge.discard_answer
            note: survivor 95 (control): rtl/channel/grebe_channel_completion.sv:57: u_channel3.u_bank_state.column_valid stuck at 1 ...
            note: survivor 97 (control): rtl/channel/grebe_channel_intake.sv:287: u_channel0.u_bank_state.g_bank[0].u_cycle.rst_n stuck at 1 ...
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=32240 ... cell_area_um2=5321.5 ... power_mw=107.93 period_ns=0.8889 setup_slack_ns=0.053071 hold_slack_ns=0.007442 ...
    SIGNOFF PASS grebe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =======================  =======================
top figure                             S22 (run 37)             S25 (run 38)
=====================================  =======================  =======================
setup slack, slow corner               +43.2 ps (slack alone)   +53.1 ps
hold slack, fast corner                +8.7 ps (slack alone)    +7.4 ps
gatesim on the final netlist           every run failed         24 of 24 items
block power on the workload            not reached              107.93 mW
static drop VDD, VSS                   not reached              1.51%, 1.05%
=====================================  =======================  =======================

The three surviving mutants of S25 have no better test yet. They are listed
in the README's open items.

Not done: a release run from a clean checkout, and a complete CI run on a
clean checkout of release 2.0. The figures are from the working tree at
9068caa, whose layout inputs the later documentation commits do not change.
