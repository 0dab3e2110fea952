Run 36: release 1.2, the partition's power recovered by clock gating
====================================================================

Release 1.1's partition drew 19.52 mW on the sustained four-stream workload
(S16, run 35), and the goal of release 1.2 is 18.5 mW for one partition and
106.0 mW for the block, at the same clock, function and outline. Run 36 found
where the power went, gated the clocks of the registers that hold their value
in most cycles, laid the partition out again on its released pins, and ran
the whole sign-off of the new partition (S19) and of release 1.1's top with
it (S20), and then flat timing and skew across the hierarchy; the other
project checks of release 1.2 ran in CI's lanes (scan shift, SLVT, rules,
floorplan and the four-state run, all passed). It ran in the working tree,
not from a clean checkout, so it is not a release run.

Where the power went
--------------------

``flow/power/power_breakdown.py`` on S16's outputs (sign-off's per-instance
power at the typical corner, its activity file and its routed netlist) gave
the table below. Cells with flat names are shared out among the units whose
registers they reach, and a flop's clock-pin part comes from a fit of its
internal power against its clock and output transition rates (R² 0.997 for
the 8,891 ``SDFHx1_R`` flops). The whole output of the script for S16 and
S19 is in ``36-partition-power-tables.rst``.

=============================  ==========  ==========  =========  =============  =====  ======
unit (mW)                      clock tree  clock pins  registers  combinational  SRAM   total
=============================  ==========  ==========  =========  =============  =====  ======
window, less the age matrix         1.186       1.741      0.074          1.290         4.291
retired-sequence table              0.675       1.373      0.090          0.301         2.440
bank state                          0.392       0.748      0.091          0.217         1.448
read backlog                        0.026       0.030      0.000          0.018  0.933  1.008
row picker                          0.116       0.185      0.003          0.515         0.819
age matrix                          0.210       0.493      0.002          0.066         0.772
column picker                       0.054       0.092      0.005          0.523         0.673
write backlog                       0.021       0.030      0.000          0.014  0.445  0.510
intake                              0.118       0.220      0.020          0.081         0.439
completion                          0.078       0.155      0.032          0.128         0.393
configuration                       0.103       0.215      0.008          0.001         0.327
PHY, refresh and write mode         0.077       0.136      0.018          0.098         0.326
ports and partition top             0.004       0.007      0.000          0.064         0.074
SRAM estimate (2 x 3 mW)                                                         6.000  6.000
total                               3.059       5.424      0.344          3.315  7.378  19.521
=============================  ==========  ==========  =========  =============  =====  ======

Flops are the largest consumer that the design controls: 5.77 mW, of which
5.42 mW is their clock pins. 3,725 of the 9,581 flops ran on the free clock
and drew 5.20 mW, while the 5,856 behind the 85 clock gates drew 0.57 mW.
Most free-running flops change in well under one cycle in a hundred:

- the retired-sequence table, 768 flops that change 0.002 times a cycle
  each (about 1.0 mW of clock pins),
- each window entry's starvation age and beat count, 640 flops that change
  only on an age tick, a column grant or an insertion,
- the bank, group and channel timers and the recent-column counts of the
  bank state, which rest at zero between loads,
- the 162 configuration captures, which did not change at all in the
  workload (0.22 mW of clock pins).

The age matrix was already gated, by one gate that opened on any insertion
(enable ratio 0.187), so every insertion clocked all 2,016 pair bits though
only the 63 pairs that hold the new entry can change. The SRAMs' Liberty
power (1.38 mW) follows their reads and writes and their 6.0 mW estimate is
fixed, the combinational logic (3.3 mW) is mostly the window's match and the
pickers, and the clock tree (3.06 mW) drives every free-running flop on every
cycle.

Fixes and what each was expected to save
----------------------------------------

Each fix gates a clock with an enable that is exactly the condition under
which the registers behind it can change, so no register sees another value
(``doc/flow.rst``, Release 1.2). The expected saving is the clock-pin and
clock-tree share of the registers times one less the enable ratio, less the
gates' own clock pins (about 1.2 uW each with their share of the tree).

====================================  =====  ================  ===========
fix                                   gates  enable ratio      expected mW
====================================  =====  ================  ===========
retired-sequence rows                   128  about 0.006       1.35
window beat and age                      64  about 0.08        1.15
age matrix by 8-entry blocks             36  about 0.05        0.48
timers and recent-column counts          84  about 0.4         0.50
configuration captures                    1  0 in workload      0.31
====================================  =====  ================  ===========

Together about 3.8 mW, which would leave about 15.7 mW. The other causes that
the review of the table suggested were not built in this run: the window
entries' status bits (about 0.6 mW of clock pins, with enables from eight
different events), the pickers' grant registers (0.28 mW, whose enable would
sit on the issue loop), the repair buffers (1.26 mW in 12,317 cells) and the
clock tree's own depth.

Layout
------

The patched partition synthesized to 63,883 cells (64,372 in release 1.1),
with the same 9,581 flops and 397 clock gates in place of 85. A first layout
kept the released pin script, and its abstract came out with 372 of the 399
signal pins moved, because that script leaves the order within each span to
the pin placer; it was not used. Its trial sign-off of power and slack alone
gave 16.85 mW and passed slack. The layout was then made again with every pin
placed from the released partition's routed DEF. Its abstract is byte for
byte release 1.0's (SHA-256 a7eb7133), and the flow's last report gave +3.1 ps
of setup at the slow corner. The clock tree has 1,142 buffers in place of 821,
because the builder gives each new gate a branch of its own.

Sign-off of the partition (S19)
-------------------------------

``make signoff-grebe_channel_power SIGNOFF_FLAGS=--record`` at e1c44bc, in
the working tree::

    SIGNOFF FAIL grebe_channel_power (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  gatesim      23 of 24 items passed, 2443 s
            fail final/test=reset_core: fails from seed1, seed2, seed3, ones: %Error: grebe_ordering.sv:148: Assertion failed in grebe_tb.dut.u_read_ordering.unnamedblk7: report of bucket 27 sequence 1 out of order
    PASS  power        3 of 3 items passed, 2810 s
    PASS  goals        2 of 2 items passed, 0 s

The power goal is met: 16.34 mW against at most 18.5 mW, 3.18 mW (16.3%)
below release 1.1. Every other check passed, ``frozen`` 4 of 4 (ports, pins,
pin order and outline of the released partition) among them.

The one failure is not caused by the new gates. The 1.1 bench that release
1.2 must keep (``eco/20``) ends ``reset_core`` with a scan shift of 300
cycles and then resets both domains. Its own checkers stand down from the
first shift cycle until that reset, but the top's RTL assertions do not, and
in the partition's gate-level run the top is RTL while the four partitions are
netlists with scan chains, so the shift scrambles them and their reports. The
assertion fired at 11.83 us, inside the shift. The released partition's own
netlist fails in the same way and at the same time under the same bench (a
trial of ``gatesim`` alone on release 1.0's partition netlist and release
1.1's sources: ``report of bucket 8 sequence 47 out of order`` at 11.83 us,
from every start). Release 1.1 never ran this pairing: its partition was
judged with release 1.0's bench, and its top's run simulates a top netlist,
which holds no assertions, with the partitions as RTL. S19's synthesized
netlist, which has no scan chains, passes ``reset_core`` from every start.

Other figures: setup +12.1 ps (SS, functional) and hold +2.3 ps (FF), both
modes; 39,616 timed endpoints, 4 exceptions and 0 excepted endpoints; 79,959
placed cells and 11,080 um² of cells; static drop 0.41% on ``VDD`` and 0.72%
on ``VSS`` (at most 1%); 0 router violations and no DRC marker beyond a stock
block's classes; coverage 100% of lines and branches; mutants 27 of 30 and 17
of 20 in control logic (bars 26 and 14). The survivors are 10
(``u_config.write_high[4]`` stuck at 0), 24 (a constant bit of the new age
enable), 29, 93, 97 and 100; 24 is in the new enable logic, and 97 and 100 in
the age saturation that the enable now also reads. The bench is fixed for this
release, so none of them has a better test yet. The twelve bench runs took
67 s on the RTL (41 s in release 1.1), because the simulator schedules each
of the 312 new gated clocks apart; the bench printed the same figures as
release 1.1's (80.59%, 8 cycles of idle latency). The mean clock arrival at
the partition's registers rose from 317.5 to 356.3 ps at the slow corner and
from 169.3 to 199.6 ps at the fast one, because every new gate adds a stage.

Sign-off of the top with the new partition (S20)
------------------------------------------------

``make signoff-grebe_power SIGNOFF_FLAGS=--record``, started after S19 at
e1c44bc, before ``eco/46`` landed, on release 1.1's top merged with S19's
partition GDS (``merged GDS: 287 cells of grebe_channel compared, 0 differ``):

::

    FAIL  slack        37 of 39 items passed, 407 s
            fail hold/func/FF: -0.002315 ns (at least 0), scan_in[20] to u_channel2/scan_in[4]; 6 of 15040 endpoints miss, by 0.004173 ns in all
            fail hold/shift/FF: -0.002315 ns (at least 0), scan_in[20] to u_channel2/scan_in[4]; 6 of 15039 endpoints miss, by 0.004173 ns in all
    PASS  power        4 of 4 items passed, 2491 s
            note: each grebe_channel counts with the 16.34 mW of its own run

The run ended::

    ERROR frozen       0 of 1 items passed, 15 s
            error run: frozen.start is the final layout itself
    FAIL  levels       0 of 1 items passed, 0 s
            fail grebe_channel: build/signoff/grebe_channel_power/report.json says FAIL
    ERROR goals        3 of 5 items passed, 0 s
            error cells_moved: this run measured no figure cells_moved
    SIGNOFF FAIL grebe_power (not signed off): 26 passed; failed: frozen, slack, levels, goals

The block draws 97.20 mW, against the goal of at most 106.0 mW, and the two
power goals of the block pass. ``frozen`` could not judge a layout that is
its own start, because the top's DEF is release 1.1's file copied, so the
ECO goals that depend on it measured nothing; ``levels`` failed on S19's
verdict. Every other check passed: bench 16 of 16, ``gatesim`` 24 of 24 (the
top's runs simulate its netlist, which holds no assertions), mutants 2 of 2
(survivors 92, 96, 98, 100 and 101 in control logic), coverage, DRC, LVS and
the timing audit. Setup is +79.4 ps (SS), as in release 1.1, and the static
drop 1.50% on ``VDD`` and 1.04% on ``VSS`` (at most 2%), so the sums with the
partition's are 1.91% and 1.76%.

Flat timing on S19's and S20's outputs (``make power-check-flat-timing``)
agreed: setup +17.9 ps (slow, func), hold +14.7 ps (slow) and -2.4 ps at the
fast corner in both modes, on the same scan input paths. The skew across the
partition boundary rose to 55.8 ps (slow) and 43.8 ps (fast), against at most
120 ps (23.9 and 18.9 ps in release 1.1).

The hold miss comes from the partition's new insertion delay. The path runs
from the top's ``scan_in[20]`` through its input buffer straight into the
partition's ``scan_in[4]``, and the new timing view asks 159.7 ps of hold
there, because the partition's registers now sit about 30 ps later on its
tree at the fast corner. The top's own cells are frozen, so the fix is a
scripted ECO on release 1.1's routed top that puts hold cells on the six
scan inputs short of hold, each an exception of the ``[frozen]`` table with
its reason. It was not made in this run.

Before and after
----------------

The partition, release 1.1 (S16, run 35) against release 1.2 (S19, run 36):

==========================================  ==============  ==============
figure                                      1.1, S16        1.2, S19
==========================================  ==============  ==============
power on the workload                       19.52 mW        16.34 mW
internal, switching, leakage                9.06, 3.89,     6.20, 3.58,
                                            0.56 mW         0.56 mW
clock network                               3.06 mW         2.92 mW
flops (sequential)                          5.77 mW         2.91 mW
combinational                               3.31 mW         3.13 mW
SRAMs, with the 6.0 mW estimate             7.38 mW         7.38 mW
setup (SS, func), hold (FF)                 +30.2, +7.0 ps  +12.1, +2.3 ps
setup (TT, func), hold (SS)                 +123.0, +10.9   +115.8, +14.7
                                            ps              ps
clock arrival at the registers, SS and FF   317.5, 169.3    356.3, 199.6
                                            ps              ps
synthesized cells                           64,372          63,881
placed cells, cell area                     80,969,         79,959,
                                            11,110 um²      11,080 um²
clock gates, clock buffers                  85, 821         397, 1,142
SLVT share                                  23.9%           23.9%
static drop VDD, VSS                        0.66%, 0.72%    0.41%, 0.72%
timed endpoints, exceptions                 38,992, 4       39,616, 4
mutants, control mutants                    30 of 30,       27 of 30,
                                            19 of 20        17 of 20
coverage, lines and branches                100%, 100%      100%, 100%
workload, idle latency                      80.59%, 8       80.59%, 8
abstract (SHA-256 of the LEF)               a7eb7133        a7eb7133
==========================================  ==============  ==============

By unit, the savings came where the breakdown put them (mW, S16 against
S19, from ``36-partition-power-tables.rst``): retired-sequence table
2.440 to 1.382, window without the age matrix 4.291 to 3.269, bank state
1.448 to 0.940, age matrix 0.772 to 0.431 and configuration 0.327 to 0.008.
The other units each rose by up to 0.045 mW, most of it in their share of the
clock tree. Against the estimates the configuration and the timers saved
what was expected (0.32 and 0.51 mW), while the retired table saved 1.06 mW
of 1.35, the window 1.02 of 1.15 and the age matrix 0.34 of 0.48. In each of
these three the enable ratio came out as expected (0.008, about 0.07 for the
new window gates, 0.044), and the shortfall is in the clock tree: the gated
branches kept more buffers than the estimate's share of the tree allowed.

The block, release 1.1 (S18) against release 1.2 (S20): 109.96 against
97.20 mW, the partitions at 19.52 and 16.34 mW each and the top's own logic
at 31.88 and 31.84 mW; setup +79.4 and +79.4 ps (SS); hold +9.9 and -2.3 ps
(FF); static drop 1.51% and 1.50% on ``VDD``, 1.05% and 1.04% on ``VSS``;
SLVT 3.7% in both, the top's cells being the same.

Not run or not passed
---------------------

- S19 failed ``gatesim`` on ``reset_core`` at the final netlist (above). The
  fix, ``eco/46``, landed after S19 and S20 had started, and was run only in
  a trial of ``gatesim`` alone on S19's netlists, which passed all 24 items.
- The top's hold at the fast corner is short on six scan input paths in S20
  (below). No ECO of the top was made in this run.
- No ``make signoff`` from a clean checkout was run, so release 1.2 has no
  release run and is not signed off.
- ``make handoff`` and ``make handoff-readback`` were not run on release 1.2.
- The survivors of the mutant draw have no better test, because the bench
  stays that of release 1.1 in this release.
- Not built: gating of the window entries' status bits and of the pickers'
  grants, removal of repair buffers, and a shallower clock tree. The tree drew
  2.92 mW, 0.14 mW less than release 1.1's, although its gated branches took
  321 more buffers; the gates under 8 flops (the timers and retired rows)
  each carry a branch of their own.
