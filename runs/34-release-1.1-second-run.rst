Run 34: release 1.1 from a clean checkout of dba4018
====================================================

Run 34 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
dba4018 with an empty build folder. It builds both levels from synthesis to
GDS, runs the whole sign-off of the partition (S13) and of the released top
(S14), builds the ECO of release 1.1 on the top's routed database and runs
its sign-off (S15), and then ``make checks`` on the ECO's database. It is the
first run of release 1.1 in which all three sign-offs ran to their end.

Two earlier starts of the same run, at a3bc3e5 and at dba4018, were stopped in
the partition's sign-off when the kernel ended the sign-off command for want
of memory: scan-shift simulation builds of about 5 GB each ran beside it,
which its memory planning does not see. Run 34 ran with nothing else on the
machine until S15 had ended.

Timeline (UTC): start 05:33, the partition's GDS at 05:47, S13 ended at 07:00,
the top's GDS at 07:07, S14 ended at 08:14, the ECO's GDS at 08:16, S15 ended
at 09:12, then ``make checks``; ``make handoff`` ran beside the checks.

Verdicts
--------

::

    SIGNOFF FAIL grebe_channel (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL grebe (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL grebe_eco (not signed off): 29 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults

No configuration was signed off in this run, and release 1.1 is not declared
from it.

- S13, the partition: four timing checks could not run. They all read one
  session, the audit of the slow corner in the functional mode, which runs on
  one thread and had not ended at the default time-out of 60 minutes::

      ERROR sdc          0 of 1 items passed, 4382 s
              error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/grebe_channel/timing/func/SS/audit.log

  ``clocks``, ``constrained`` and ``exceptions`` failed with the same line,
  and ``record`` failed because three of its figures (``timed_endpoints``,
  ``exceptions``, ``excepted_endpoints``) come from that session. In run 33
  the same audit, on the same netlist, ended inside the limit (the partition's
  sign-off took 81 minutes then, against 73 here). Every other check passed,
  and every figure that was measured equals run 31's (below). The partition's
  functional mode has no path exception at all; the audit's length is its
  search from each of the 396 ports, twice.
- S14 and S15: every check passed but ``levels``, which reads the partition's
  report and fails because that report says FAIL::

      FAIL  levels       0 of 1 items passed, 0 s
              fail grebe_channel: build/signoff/grebe_channel/report.json says FAIL

  Their own timing audits ended in time (S14's timing checks at 3,028 s of
  its run, S15's at 2,146 s).

d90eec7 gives each configuration ``patience = 3``, three times every
time-out, which changes no bar. It was not run again in this session: a whole
``make signoff`` took 3 h 40 min up to the checks here, and a new one would
not have ended in the working session.

Figures
-------

Every figure below equals run 31's (S8, S9) and run 33's (S10, S12). The
netlists and the partition's DEF are byte for byte those of the working build
folder of run 32 (SHA-256 of ``6_final.v``: partition ddb7c204, top 3ef8dbce,
ECO 2cdacb1a).

==========================================  ==============  ==============  ==============
figure                                      S13 partition   S14 top (1.0)   S15 ECO (1.1)
==========================================  ==============  ==============  ==============
setup (SS), hold (FF)                       +30.2, +7.0 ps  +79.4, +9.9 ps  +79.4, +9.9 ps
block power                                 19.52 mW        109.96 mW       109.96 mW
cell area                                   11,110 um²      5,337.2 um²     5,340.4 um²
synthesized cells (reference netlist)       64,372          32,536          32,617
timed endpoints                             not measured    30,902          30,865
exceptions, excepted endpoints              not measured    20, 1,120       18, 1,048
workload, lowest channel                    80.59%          80.59%          80.59%
idle latency                                8 cycles        8 cycles        8 cycles
==========================================  ==============  ==============  ==============

S15's ``frozen`` check passed 9 of 9 items (37 changes of logic and 74 of the
netlist allowed, each the gates), its goals 4 of 4 (cells moved 0, cells added
37), and ``nets_rerouted`` was 96. The ECO stage printed
``eco_gates_added 37``, ``eco_fill_removed 37``, ``eco_start_cells_moved 0``,
``eco_nets_routed_again 96`` and ``eco_unrouted_nets 0``. S15's bench printed
``scan_out_gating_misses 0`` over 27,265 ``clk`` and 2,421 ``pclk`` cycles,
and 8 cycles of ``scan_out`` at 0 after the shift.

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

Every figure equals run 33's. The scan shift ran for the first time with the
test inputs driven by the test: ``test_mode`` set with the clocks stopped,
``scan_en`` raised and lowered 0.2 ns after a rising edge, and the rule of the
interface document asserted at each change, which covers the flow's multicycle
from ``scan_en`` and false path from ``test_mode`` (``doc/flow.rst``, Timing
exceptions). Both levels changed each input twice with no miss. The top's
simulation build took about 20 minutes, inside the 3,600 s limit. Flat timing
read every net's parasitics in all four copies (100.00% annotated).

Hand-off and read-back
----------------------

``make handoff`` wrote 30 files from commit dba4018 and found every reserved
M6 track free in both abstracts (``rule_exceptions_c_abstract`` 0 at both
levels). Its README took the released top's report for the top's row and
showed its GDS as not the one handed over, since the GDS is the ECO's;
1a26574 makes it name the configuration that judged the GDS, and on this
build the row then reads ``grebe_eco``, FAIL, same GDS.

``make handoff-readback``, run after the checks had written the flat timing
tables (a first call beside the checks failed on their absence, as it
should)::

    FIGURE readback_worst_setup_gap_ps slow +53.0 phy_row_bank[13]
    FIGURE readback_worst_hold_gap_ps slow +67.6 scan_in[33]
    FIGURE readback_gaps slow 762
    FIGURE readback_worst_setup_gap_ps fast +44.0 phy_row_bank[13]
    FIGURE readback_worst_hold_gap_ps fast +47.7 scan_in[0]
    FIGURE readback_gaps fast 823
    PASS readback: 2 corners compared, 1585 gaps over 10 ps

These equal run 33's; the causes of the gaps are in the integration notes.

Not run or not passed
---------------------

- S13's timing audit, stopped at the time-out, and with it the partition's
  ``sdc``, ``exceptions``, ``clocks``, ``constrained`` and ``record`` checks;
  S14's and S15's ``levels`` checks, which follow from it.
- A whole ``make signoff`` with ``patience = 3``.
- ``make ci`` was not run in this session beside the sign-off.
