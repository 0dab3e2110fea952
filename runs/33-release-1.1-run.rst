Run 33: release 1.1 from a clean checkout of 50d89a0
====================================================

Run 33 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
50d89a0 with an empty build folder. It builds both levels from synthesis to
GDS, runs the whole sign-off of the partition (S10) and of the released top
(S11), builds the ECO of release 1.1 on the top's routed database and runs
its sign-off (S12), and then ``make checks`` on the ECO's database.
``--record`` writes each configuration's main figures into
``runs/signoff.csv``, which had no row for the ECO yet.

The partition's sign-off took 81 minutes, against 33 in run 31, most of it in
two single-threaded timing audits of the slow corner that ran for over an
hour. At that pace the three sign-offs and the checks would have run past the
end of the working session, so the released top's sign-off (S11) was stopped
at its start, 01:01, and the run went on with the ECO. S11 is therefore not
part of this run. The released top is the same build as run 31's (S9,
SIGNOFF PASS with the release bars), and the ECO's ``[frozen]`` check
compares the ECO with it cell by cell.

The partition's GDS was written at 23:34, S10 ended at 00:55 (SIGNOFF PASS),
the top's GDS at 01:00, the ECO's GDS at 01:02 and the synthesis of its
reference at 01:04, and S12 ended at 02:14 (SIGNOFF PASS). ``make checks`` on the ECO's database followed
(below), and ``make handoff`` ran in the same checkout during S12.

ECO (S12)
---------

::

    PASS  frozen       9 of 9 items passed, 512 s
            note: logic: frozen.except allows 37 changes
            note: netlist: frozen.except allows 74 changes
    PASS  slack        39 of 39 items passed, 774 s
    PASS  bench        16 of 16 items passed, 2172 s
    PASS  gatesim      24 of 24 items passed, 2860 s
    PASS  ir           2 of 2 items passed, 3012 s
            drop/VDD 1.5133 % (at most 2), 10.6 mV at u_stream_way1.u_macro (218.715, 242.544)
            drop/VSS 1.0513 % (at most 2), 7.36 mV at u_prefetch_queue.u_macro (247.083, 242.16)
    PASS  drc          3 of 3 items passed, 4101 s
    PASS  mutants      2 of 2 items passed, 4197 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS grebe_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The goals were ``cells_moved`` 0 (at most 0), ``cells_added`` 37 (at most 37),
the workload at 80.59% (at least 80) and the die area, and
``nets_rerouted`` was 96. ``--record`` wrote 27 figures of the ECO into
``runs/signoff.csv`` and left the partition's rows unchanged.

==========================================  ======================  ======================
figure                                      released top (S9)       ECO (S12)
==========================================  ======================  ======================
setup (SS), hold (FF)                       +79.4, +9.9 ps          +79.4, +9.9 ps
drop VDD, VSS (with the partitions)         1.51%, 1.05%            1.51%, 1.05%
block power                                 109.96 mW               109.96 mW
cell area                                   5,337.2 um²             5,340.4 um²
placed cells of the top's own               37,075                  37,112
synthesized cells (reference netlist)       32,536                  32,617
exceptions, excepted endpoints              20, 1,120               18, 1,048
cells added, moved, removed                 --                      37, 0, 0
nets routed again                           --                      96
==========================================  ======================  ======================

The 37 more placed cells are the gates. The reference netlist is the
synthesis of the patched RTL, which has 81 more cells than 1.0's, most of them
for the gating of the partitions' scan outputs, since synthesis sees no chains. The ECO's own netlist is release
1.0's with the gates added, as ``frozen`` shows.

Partition (S10)
---------------

::

    PASS  slack        36 of 36 items passed, 831 s
    PASS  drc          3 of 3 items passed, 1987 s
    PASS  mutants      2 of 2 items passed, 2394 s
            note: survivor 93 (control): rtl/channel/grebe_channel_intake.sv:204: ...
    PASS  ir           2 of 2 items passed, 2709 s
    PASS  exceptions   3 of 3 items passed, 4864 s
    SIGNOFF PASS grebe_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote the partition's rows of ``runs/signoff.csv`` with no
change, so every main figure equals run 31's: setup +30.2 ps (SS), hold
+7.0 ps (FF), 19.52 mW, 64,372 synthesized and 80,969 placed cells, 11,110.2
um² of cells, the workload at 80.59% and the idle latency at 8 cycles. The
``lock`` check was not applicable in this checkout, which stands outside the
project's usual place; ``signoff lock`` passed in the working checkout
(``LOCK PASS``, 0 of 2 locked files changed).

Checks on the ECO's database
----------------------------

::

    PASS utilization: 57.3% at the floorplan against 57% within 1 point, 65.0% with padding and halos
    FIGURE channel_width_max_um grebe 6.18
    PASS slvt grebe: 3.7% of cells are SLVT, against at most 25%
    PASS rules grebe: no exceptions to any of the three rules
    FIGURE scan_shift_passed grebe_channel 8 of 8
    FIGURE scan_shift_passed grebe 0
    == FAILED: check-scan-shift-grebe
    FIGURE four_state_unknown_outputs reset_core 0
    FIGURE flat_setup_wns_ps slow func 29.8
    FIGURE flat_hold_wns_ps fast func 7.1
    FIGURE flat_boundary_skew_ps slow func 23.9
    FIGURE flat_boundary_skew_ps fast func 18.9
    checks: 10 passed, 1 failed

The top's scan shift failed because its simulation build was stopped at the
script's limit of 1,200 s, in the compiler, before any chain was shifted. The
trace had found all 37 chains. The ECO's netlist and the partition's of run
33 are byte for byte those of run 32, on which the same check passed all 37
chains (``runs/32-scan-output-gating-eco.rst``), so the limit was raised to
3,600 s. The check was not run again on run 33's build. Because of it and of
the stopped S11, ``make signoff`` ended with exit 2.

Hand-off and read-back
----------------------

``make handoff`` wrote 30 files from commit 50d89a0 and found every reserved
M6 track free in both abstracts. The partition's GDS in the manifest is the
one with which the released top was finished in the same build. ``make
handoff-readback`` then read the top's abstract and its slow and fast models
back under a one-instance wrapper::

    FIGURE readback_worst_setup_gap_ps slow +53.0 phy_row_bank[13]
    FIGURE readback_worst_hold_gap_ps slow +67.6 scan_in[33]
    FIGURE readback_gaps slow 762
    FIGURE readback_worst_setup_gap_ps fast +44.0 phy_row_bank[13]
    FIGURE readback_worst_hold_gap_ps fast +47.7 scan_in[0]
    FIGURE readback_gaps fast 823
    PASS readback: 2 corners compared, 1585 gaps over 10 ps

The 604 ports were compared at both corners. The gaps over 10 ps are
listed in the log and explained in the integration notes: the reference
register's early and late arrival under OCV and the reconvergence credit that
flat timing gives, which one shifted delay in the chip's session cannot carry,
and the model's insertion delay, about 30 ps after the reference register's
arrival. The 76 scan-output checks are timed only in the read-back, since the
model drops the ``scan_en`` gating.

Not run or not passed
---------------------

- S11, the released top's sign-off, stopped at its start.
- The top's scan shift on run 33's build, stopped at the build limit.
- ``make ci`` end to end on the lanes of release 1.1.
