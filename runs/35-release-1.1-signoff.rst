Run 35: release 1.1 signed off from a clean checkout of 9c0fbd9
================================================================

Run 35 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
9c0fbd9 with an empty build folder, the first whole run with ``patience = 3``
in every sign-off configuration (d90eec7). It builds both levels from
synthesis to GDS, runs the whole sign-off of the partition (S16) and of the
released top (S17), builds the ECO of release 1.1 on the top's routed
database and runs its sign-off (S18), and then ``make checks`` on the ECO's
database. Nothing else ran on the machine until the checks had ended;
``make handoff`` and ``make handoff-readback`` followed in the same build
folder.

Timeline (UTC): start 10:39, the partition's GDS at 10:49, S16's report at
11:47, the top's GDS at 11:52, S17's report at 12:45, the ECO's GDS at 12:47,
S18's report at 13:41, ``make checks`` ended and ``make signoff`` exited 0
at 14:06 (3 h 27 min in all); hand-off and read-back from 14:41 to 14:45.

Verdicts
--------

::

    SIGNOFF PASS grebe_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grebe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    checks: 11 passed, 0 failed

All three configurations are signed off in one run with the release bars, and
every project check passed: release 1.1 is declared at 9c0fbd9 (tag v1.1).

- S16, the partition: the timing audit of the slow functional session, which
  timed out in run 34, ended this time at 3,492 s of the run (``exceptions``,
  ``constrained``, ``clocks`` and ``sdc`` all passed there), inside the
  default 60 minutes as well as the tripled time-out. ``record`` passed 20 of
  20 items.
- S17, the released top of 1.0 built again: ``levels`` passed on S16's
  report, and ``record`` 22 of 22.
- S18, the ECO: ``frozen`` 9 of 9, ``goals`` 4 of 4, ``levels`` and
  ``record`` (29 of 29) passed.
- ``lock`` is not applicable in the release checkout, which holds no copy of
  the sign-off command's locked limits beside it; ``signoff lock`` in the
  working tree at the same commit gave LOCK PASS before the run.

Figures
-------

Every figure below equals run 34's where run 34 measured it, and runs 31 and
33's otherwise. The netlists are byte for byte those of runs 32 and 34
(SHA-256 of ``6_final.v``: partition ddb7c204, top 3ef8dbce, ECO 2cdacb1a).

==========================================  ==============  ==============  ==============
figure                                      S16 partition   S17 top (1.0)   S18 ECO (1.1)
==========================================  ==============  ==============  ==============
setup (SS), hold (FF)                       +30.2, +7.0 ps  +79.4, +9.9 ps  +79.4, +9.9 ps
block power                                 19.52 mW        109.96 mW       109.96 mW
cell area                                   11,110 um²      5,337.2 um²     5,340.4 um²
synthesized cells (reference netlist)       64,372          32,536          32,617
timed endpoints                             38,992          30,902          30,865
exceptions, excepted endpoints              4, 0            20, 1,120       18, 1,048
workload, lowest channel                    80.59%          80.59%          80.59%
idle latency                                8 cycles        8 cycles        8 cycles
==========================================  ==============  ==============  ==============

The ECO stage printed ``eco_gates_added 37``, ``eco_fill_removed 37``,
``eco_start_cells_moved 0``, ``eco_nets_routed_again 96`` and
``eco_unrouted_nets 0``; S18 gave ``nets_rerouted`` 96. S18's bench printed
``scan_out_gating_misses 0`` over 27,265 ``clk`` and 2,421 ``pclk`` cycles,
and 8 cycles of ``scan_out`` at 0 after the shift. The mutant survivors are
those listed since release 1.0: 93 at the partition, 95, 97 and 98 at the top
and in the ECO's configuration.

Checks on the ECO's database
----------------------------

::

    PASS utilization: 57.3% at the floorplan against 57% within 1 point, 65.0% with padding and halos
    PASS channels: channels of 6.18 6.18 6.18 um between partitions, against at most 10 um
    PASS slvt grebe_channel: 23.9% of cells are SLVT, against at most 25%
    PASS rules grebe_channel: no exceptions to any of the three rules
    FIGURE grebe_channel scan_rule_changes scan_en 2 test_mode 2 misses 0
    FIGURE scan_shift_passed grebe_channel 8 of 8
    PASS slvt grebe: 3.7% of cells are SLVT, against at most 25%
    PASS rules grebe: no exceptions to any of the three rules
    FIGURE grebe scan_rule_changes scan_en 2 test_mode 2 misses 0
    FIGURE scan_shift_passed grebe 37 of 37
    FIGURE four_state_unknown_outputs reset_core 0
    FIGURE flat_setup_wns_ps slow func 29.8
    FIGURE flat_hold_wns_ps fast func 7.1
    PASS flat timing: 4 sessions
    FIGURE flat_boundary_skew_ps slow func 23.9
    FIGURE flat_boundary_skew_ps fast func 18.9
    PASS flat skew: 2 sessions
    checks: 11 passed, 0 failed

Flat timing read every net's parasitics in the top and in each of the four
partition copies (100.00% annotated in each session).

Hand-off and read-back
----------------------

``make handoff`` wrote 30 files from commit 9c0fbd9 and found every reserved
M6 track free in both abstracts (``rule_exceptions_c_abstract`` 0 at both
levels). ``make handoff-readback``::

    FIGURE readback_worst_setup_gap_ps slow +53.0 phy_row_bank[13]
    FIGURE readback_worst_hold_gap_ps slow +67.6 scan_in[33]
    FIGURE readback_gaps slow 762
    FIGURE readback_worst_setup_gap_ps fast +44.0 phy_row_bank[13]
    FIGURE readback_worst_hold_gap_ps fast +47.7 scan_in[0]
    FIGURE readback_gaps fast 823
    PASS readback: 2 corners compared, 1585 gaps over 10 ps

These equal runs 33 and 34; the gaps stay an open item, with their causes in
the integration notes.

Not run or not passed
---------------------

- ``lock`` inside the release run (not applicable there, above).
- ``make ci`` was not run beside the sign-off, for memory. It ran after the
  hand-off on a clean checkout of b50afb1 (this record's commit) with an
  empty HOME: 29 of 29 steps passed in 3,598 s, over the 30-minute aim (step
  times in the README's open items).
