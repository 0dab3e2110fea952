Run 40: progress of blocked banks with refresh disabled, and release 2.1
========================================================================

Two cases of the progress rule left a request unserved for as long as other
traffic went on, both with refresh disabled, which is the reset value of
``CTRL``. Both were found by reading the specification after the fix of run
39 (design review T2 and T3) and reproduced on the ports.

In the first, channel 0 kept 60 writes of AWID 5 outstanding on row 0x321 of
bank 14, and a write X of AWID 6 to row 0x654 of the bank followed 1,500
cycles in. X timed out after 512 cycles and blocked the bank, but each line
of the chain had also waited past the starvation age by the time its
predecessor retired, so it was a timed-out hit, exempt from the block and
holding the row, from 7 cycles after the last WR of the line before. A PRE
needs tWR + 1 (21 cycles) after a WR, so it never came. In 6,000 cycles 462
chain writes finished and the bank got no PRE and no ACT.

In the second, a lone write W at tCCD_S = tCCD_L = 15 had issued one WR when
software disabled the scheduler, and a read R of another row of the bank had
been accepted just before. The 64-cycle wait for started lines ran out
during the disable and the mode turned to read with W's line open. A started
line held its row in both modes, and after the enable the read batch kept
issuing in other bank groups, so none of its end conditions held: R, the
batch's oldest eligible read, waited for W's row, and W could finish only in
a write batch.

Repair
------

fb790e7 changes the row picker and the window:

- A blocked bank finishes at most 16 lines after each ACT to it. Once it has,
  timed-out hits of the current direction no longer hold its row or take
  column commands there, and the bank is precharged when its started lines
  have finished. A count of lines for each bank in the window restarts at
  every ACT to the bank and whenever the bank is not blocked for the current
  direction. Sixteen lines are one row, so a stream through a row is not cut
  short.
- A started demand line holds its row only while the channel is in its
  direction. The per-bank summaries of started lines and timed-out hits are
  now kept for the current direction alone, so they describe the old
  direction in the first cycle of a new mode, and the row picker takes no row
  command in that cycle.
- The per-entry selection of the blocked flag of the entry's bank is made
  once in the window and used by both pickers.

Two other rules were tried in the working tree first. A first version kept
per-direction started summaries and let a timed-out hit hold the row only
when its row was opened for it or it had timed out before the bank was
blocked. It synthesized to 68,203 cells, 3,745 more than run 39, and was not
laid out. A second version denied the exemption to any entry that became
eligible in its own batch while its bank was blocked. The whole bench passed
11 of 12 with it: the workload fell to 79.01%, because the workload's own
same-ID lines form such chains, 16 lines apart on one row. With the
exemption left as it was and only the started-line rule and the turn mask
changed, the workload measured 80.43%, and the line budget kept that figure.

==================================  ===============  ===============
figure                              run 39           run 40
==================================  ===============  ===============
partition synthesized cells         64,458           65,964
partition registers                 9,581            9,646
starting utilization                57.3% (65.1%)    58.0% (65.6%)
SLVT share, partition               23.9%            24.0%
workload, lowest channel (RTL)      80.66%           80.43%
==================================  ===============  ===============

The starting utilization is at the edge of the specification's 57% within
one point, with the outline of the RTL freeze, which the locked die area
holds.

Tests
-----

cd39f3f adds ``chain_hold`` and ``started_other`` to the ``starvation`` run
(``tb/README.rst``). On the RTL of c432e5b ``chain_hold`` fails::

    BENCH FAIL progress, cycle 46266: the write of AWID 0x006 to row 0x654 of bank 14 of channel 0 unfinished 6000 cycles after its handshake, while 462 writes of AWID 0x005 to row 0x321 finished and the bank took 0 PRE and 0 ACT

and ``started_other``, run on past that failure, fails with W and R
unfinished 2,000 cycles after the enable, while channel 0 issued 132 column
commands and bank 0 took 0 PRE and 0 ACT. On fb790e7 both pass::

    chain hold: the write of AWID 0x006 finished 831 cycles after its handshake at a starvation age of 512 cycles, while 60 writes of AWID 0x005 finished and bank 14 took 1 PRE and 1 ACT
    started other: the disable landed between W's first two WR 26 cycles after its ACT, with channel 0 in read mode before the enable, and W finished 771 and R 57 cycles after the enable, while channel 0 issued 51 column commands

The message of cd39f3f gives 1,631 cycles and 25 and 56 for these runs,
which an earlier build of the bench printed; the lines above are from the
bench of cd39f3f on the RTL of fb790e7. With the rejected rules above
``chain_hold`` also passed, at 1,631 cycles with 17 PRE and 17 ACT on the
bank.

The whole bench passes 12 of 12 on fb790e7 with ``channel_issue_pct``
80.43. Neither part tries the other direction: a chain of reads in a bank
that a timed-out read needs, or a started read that holds the row of a
timed-out write.

Layout
------

Both levels were laid out again from fb790e7 in the working tree at 4
threads with the outlines, floorplans and scripts of release 2.1, the
partition from its netlist to its views in 9 minutes and the top from its
floorplan to its merged GDS in 4.

==================================  ===============  ===============
figure                              run 39           run 40
==================================  ===============  ===============
partition setup, routed check       +10.9 ps         +26.2 ps
partition hold, routed check        +9.1 ps          +9.0 ps
top setup, routed check             +26.7 ps         +20.1 ps
top hold, routed check              +10.2 ps         +10.1 ps
router violations                   0, 0             0, 0
==================================  ===============  ===============

The sign-off record was renewed on these layouts: S30 ran ``design``,
``bench``, ``slack``, ``power``, ``placement`` and ``routing`` with
``--record`` at the partition, S31 ``size`` with ``--record`` at the
partition, and S32 ``design``, ``bench``, ``slack``, ``placement`` and
``routing`` with ``--record`` at the top. The top's power row keeps the
whole-run figure, since the top's power check alone counts only its own
logic::

    S30: PASS  slack        36 of 36 items passed, 1072 s
    S30: figures: ... bench_channel_issue_pct=80.43 ... cell_area_um2=10963 wire_length_um=7.021e+05 power_mw=19.258 period_ns=0.8889 setup_slack_ns=0.04129 hold_slack_ns=0.00747
    S31: figures: synth_cells=65962
    S32: figures: ... cell_area_um2=5310.2 wire_length_um=3.7051e+05 period_ns=0.8889 setup_slack_ns=0.077053 hold_slack_ns=0.008601

S30's and S32's bench ran before cd39f3f, on the bench of c432e5b, whose
runs give the recorded figures unchanged, since the new parts come after
them.

Release run
-----------

Run 40 proper is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of dd3573b with an empty build folder, started at 15:57 UTC with the
model runs on four threads beside it. The partition's GDS came at 16:05 and
S33's verdict at 17:24, the top's GDS at 17:31 and S34's verdict at 18:42. The layouts equal the working tree's: the partition's DEF and netlist
are identical, its abstract has the same SHA-256 (4cb06670), and S33's
figures are S30's and S31's to the last digit. Both levels pass::

    S33: PASS  bench        15 of 15 items passed, 1835 s
    S33:         note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    S33: PASS  gatesim      24 of 24 items passed, 2440 s
    S33: PASS  mutants      2 of 2 items passed, 3220 s
    S33:         note: survivor 93 (control): rtl/channel/grebe_channel_intake.sv:204: 'write_backlog_count == '0' stuck at 1, in the logic of u_intake.write_bypass
    S33: PASS  record       27 of 27 items passed, 0 s
    S33: SIGNOFF PASS grebe_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    S34: PASS  gatesim      24 of 24 items passed, 2783 s
    S34: PASS  levels       1 of 1 items passed, 0 s
    S34: PASS  record       28 of 28 items passed, 0 s
    S34: SIGNOFF PASS grebe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The gate-level runs of ``latency_idle`` pass from every start at both levels
with the bench of 3c137a5, and so do the two new parts, whose lines at gate
level, from every start on both netlists, equal the RTL's. ``lock`` is not applicable in a checkout outside the
project's own folder, as in run 39.

=====================================  ================  ================
figure                                 run 39 (S28/S29)  run 40 (S33/S34)
=====================================  ================  ================
partition setup (SS), hold (FF)        +18.3, +6.3 ps    +41.3, +7.5 ps
top setup (SS), hold (FF)              +38.3, +9.1 ps    +77.1, +8.6 ps
partition power, block power           19.16, 108.42 mW  19.26, 108.77 mW
static drop, partition VDD and VSS     0.49%, 0.72%      0.52%, 0.72%
static drop, top VDD and VSS           1.51%, 1.06%      1.51%, 1.05%
mutants, partition                     30/30, 19/20      30/30, 19/20
mutants, top                           29/30, 17/20      29/30, 17/20
coverage, lines and branches           100%, 100%        100%, 100%
workload, lowest channel               80.66%            80.43%
bench, seconds of simulation           41.8, not read    40.1, 37.9
=====================================  ================  ================

The surviving mutants are the same as in run 39: 93 at the partition, and
22, 95, 97 and 98 at the top. The bench's simulation time is measured by
the sign-off command beside other work, so it varies by some seconds from
run to run.

``make checks`` then passed all 11 checks on S33's and S34's databases, and
``make signoff`` ended at 19:04 with both verdicts SIGNOFF PASS:

==================================  ============================================
check                               run 40
==================================  ============================================
flat timing, slow corner            setup +41.1 ps, hold +13.3 ps (func); setup +242.9 ps, hold +13.3 ps (shift)
flat timing, fast corner            setup +250.7 ps, hold +7.4 ps (func); setup +551.5 ps, hold +7.4 ps (shift)
skew across the partition boundary  22.7 ps (slow), 19.3 ps (fast)
utilization, partition              58.0% (65.6% with padding and halos)
channels                            6.18 um
SLVT share                          23.9% partition, 5.7% top
rule exceptions                     0, 0, 0 at both levels
scan shift                          8 of 8 and 37 of 37 chains
four-state                          0 unknown control outputs in ``reset_core``
==================================  ============================================

Release 2.1 is tagged v2.1 at dd3573b. Not done in this run: ``make
handoff`` and ``make handoff-readback`` on release 2.1, a complete CI run on
a clean checkout, a directed test of the first-cycle pause that the pipeline
model shows to be needed, bench parts of the other direction for both cases,
and design review T4.
