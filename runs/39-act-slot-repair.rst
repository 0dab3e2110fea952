Run 39: ACTs for the oldest eligible entry of a batch, and release 2.1
======================================================================

With legal register settings and ordinary same-ID traffic over three
channels, release 2.0 stopped for good. At tRRD_S = tRRD_L = 6 (TIMING0 =
0x0B046621), channel 1 held 24 ineligible writes of AWID 2 on two rows of each
of 12 banks, waiting for a write in channel 3, and an eligible write of AWID 4
in bank 1. In each of the 12 banks the write of the first row took the ACT,
the write of the second row wanted the bank precharged, and the PRE followed
at tRAS, because an ineligible hit holds no row. Twelve banks that reopen
every tRC (50 cycles) want more ACTs than tRRD grants (one in 6 cycles), so
an older bank was ready at every ACT slot. The row picker gave each ACT to
the highest-ranked candidate, and a timed-out entry took precedence only in
its own bank, so the eligible write never got its row. Its write batch never
served its oldest entry and never ended. Channel 3, whose 24 reads waited for
a read in channel 1, stayed in read mode in the same way, so its write that
channel 1's writes waited for never issued.

Repair
------

While any bank is blocked for the current direction, the row picker now
gives an ACT only to an eligible demand entry of that direction, in every
bank (c79ab41). ``starving`` is the OR of the registered blocked-bank flags
of the current direction, and each entry's ACT term is ANDed with
``!starving || issuable``. PREs are not restricted. The oldest eligible entry
of a batch is then first among the entries that may take an ACT, which the
specification's progress argument now states (Row picker and Progress). The
partition synthesizes to 64,460 cells, 578 more than release 2.0.

A review of the repaired specification, given only the requirements and the
specification, worked cases through the new rule and found no case in which
a timed-out entry waits for its ACT. It found three other gaps of the
progress argument, now T2 to T4 of the design review table: a started line
of the other direction, and a chain of same-ID timed-out hits, can each hold
a blocked bank's row for good when refresh is disabled, and progress needs
batches that outlast the reopening of a row. They are not repaired here.

Tests
-----

Two parts close the ``starvation`` run of the testbench (ea75560).
``activate_deadlock`` puts the three-channel case on the port, and
``activate_starvation`` holds the one-channel case (tRRD 6, tFAW 8, tRAS 6,
tRP 2, tRC 10, starvation age 2, refresh off). Both were built at window sizes
of 32, 64 and 72, on the RTL of release 2.0 (b66792e) and on the repaired
RTL (c79ab41), with ``tests/run_bench.sh starvation``::

    b66792e, 64: BENCH FAIL progress, cycle 50520: 52 of 92 lines unfinished 20000 cycles after the first was sent
    b66792e, 32: BENCH FAIL starvation, cycle 34921: the eligible write in bank 8 of channel 0 unfinished 200 cycles after it was sent, while banks 0 and 4 took 31 ACT and 31 PRE and bank 8 0 ACT
    c79ab41, 64: activate deadlock: all 92 lines finished after 1806 cycles
    c79ab41, 64: activate starvation: the write in bank 8 finished after 54 cycles, while banks 0 and 4 took 8 ACT

=============  ==========================  ==========================
window         b66792e                     c79ab41
=============  ==========================  ==========================
32 entries     deadlock part passes,       1,617 cycles, 61 cycles
               starvation part fails
64 entries     deadlock part fails         1,806 cycles, 54 cycles
72 entries     deadlock part fails         1,806 cycles, 54 cycles
=============  ==========================  ==========================

A run stops at its first failure, so where the deadlock part fails the
starvation part does not run. At 64 entries it was also run alone on
b66792e and failed in the same way as at 32. The window sizes other than 64
were set by editing the parameter's default in a scratch copy and are not
part of the bench. The whole bench at c79ab41, before the new parts, passed
12 of 12 runs with ``channel_issue_pct`` 80.66 (80.75 on release 2.0), in
37.7 s of simulation. The ``starvation`` run takes 7.8 s with the new parts
instead of 4.9 s.

Layout
------

Both levels were laid out again from c79ab41 in the working tree at 4
threads, the partition to its views in 15 minutes and the top to its merged
GDS in 12, with the outlines, floorplans and scripts of release 2.0.

==================================  ===============  ===============
figure                              run 38           run 39
==================================  ===============  ===============
partition synthesized cells         63,882           64,460
partition setup, routed check       +12.8 ps         +10.9 ps
partition hold, routed check        not recorded     +9.1 ps
top setup, routed check             +53.4 ps         +26.7 ps
top hold, routed check              +10.2 ps         +10.2 ps
router violations                   0, 0             0, 0
merged GDS, partition cells differ  0                0 of 278
==================================  ===============  ===============

The partition's worst routed path runs from an entry's ``stored_prefetch``
to ``write_mode``, and the top's from the read ordering unit's ``full``
flags to the dispatch register of channel 2, neither through the changed
logic. The partition's abstract is new (SHA-256 of the LEF 5d319bcb).

Sign-off record
---------------

The first release attempt, ``make signoff SIGNOFF_FLAGS="--release
--record"`` on a clean checkout of ea75560, stopped at the partition's
sign-off with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, and was stopped. S26 (partition)
and S27 (top) then ran ``slack``, ``power``, ``placement`` and ``routing``
with ``--record`` on run 39's layouts in the working tree::

    S26: PASS  slack        36 of 36 items passed, 915 s
    S26: figures: ... cell_area_um2=10863 wire_length_um=7.1565e+05 power_mw=19.158 period_ns=0.8889 setup_slack_ns=0.018307 hold_slack_ns=0.006307
    S27: figures: ... cell_area_um2=5317.4 wire_length_um=3.7338e+05 power_mw=31.791 period_ns=0.8889 setup_slack_ns=0.038263 hold_slack_ns=0.009129

S27's power counts only the top's own logic, because the partitions count
with the figure of their own whole run, which a run of the power check alone
does not read. The record keeps S25's whole-run block power for the top
(696e5cc).

Release run
-----------

Run 39 proper is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 696e5cc with an empty build folder, started at 08:50 UTC, with
only bench builds on two threads beside it. The partition's GDS came at 09:02
and S28's report at 10:36, the top's GDS at 10:42. The layouts equal the
working tree's of the same sources: S28's slack, power, area and wire-length
figures are those of S26 to the last digit.

S28, the partition, failed on ``gatesim`` alone::

    FAIL  gatesim      22 of 24 items passed, 2308 s
            fail synth/test=latency_idle: fails from seed2: BENCH FAIL idle latency, cycle 8595: only 27 of 32 requests met an idle channel, after: idle latency: 27 requests measured, 0 excused, longest 8 cycles
            fail final/test=latency_idle: fails from seed2: BENCH FAIL idle latency, cycle 8595: only 27 of 32 requests met an idle channel, ...
    PASS  mutants      2 of 2 items passed, 2642 s
            note: survivor 93 (control): rtl/channel/grebe_channel_intake.sv:204: 'write_backlog_count == '0' stuck at 1, in the logic of u_intake.write_bypass
    PASS  exceptions   3 of 3 items passed, 5634 s
    PASS  record       27 of 27 items passed, 0 s
    figures: ... synth_cells=64458 ... power_mw=19.158 period_ns=0.8889 setup_slack_ns=0.018307 hold_slack_ns=0.006307 ...
    SIGNOFF FAIL grebe_channel (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``latency_idle`` run sends 32 probes to channels 0, 2 and 3 while
channel 1 is saturated, and measures a probe only when its channel is idle
by the bench's own reckoning. It fails when fewer than 28 are measured.
From the other two random starts and from all ones the gate-level runs
measured 30, 29 and 30, and the RTL bench measures 29. Every measured probe
met the 8-cycle bound, so the failure is of the probe count, not of the
latency.

The RTL bench built with random initial values (``--x-initial unique``)
reproduces it: 27 probes measured from starts 2 and 10, 28 to 30 from the
other eight, and release 2.0's RTL measures exactly 28 on the plain bench.
Temporary prints in the monitor showed that only two of its conditions kept
probes out, a command on the probe's channel within the 52-cycle settle
time and an unfinished earlier probe on it. The probes share the AXI ports
with channel 1, and during each of channel 1's read batches no AW handshake
happens at all::

    AW gap 2700 -> 3422 (722 cycles)
    AW gap 3704 -> 4495 (791 cycles)
    cycle 4504 WR ch2 id 0x00d: channel_held 1, last_command 1 cycles ago

A write probe sent on the 120-cycle schedule then waits up to about 800
cycles, and several are accepted within a few cycles of each other on a
channel that is still busy with an earlier probe. Every command on channels
0, 2 and 3 after recovery belonged to a probe, so the design did nothing that
the interface specification does not allow. The bench now sends a probe only
once the previous probe of its channel has finished and the channel is idle,
and requires all 32 to be measured (3c137a5): 32 of 32 from random starts 1
to 10, from all ones and on the plain bench, longest 8 cycles, with the
injected latency fault still caught. Release 2.0's gate-level runs passed
the old floor of 28 (S24, S25) with a plain RTL count of exactly 28, so its
margin was no larger. The gate-level runs have not been repeated with the
new bench.

S29, the top, passed its other 27 checks and failed on the same gate-level
runs and on ``levels``::

    FAIL  gatesim      22 of 24 items passed, 2310 s
            fail synth/test=latency_idle: fails from seed2: BENCH FAIL idle latency, cycle 8595: only 27 of 32 requests met an idle channel, ...
            fail final/test=latency_idle: fails from seed2: ...
    PASS  drc          3 of 3 items passed, 3706 s
    PASS  mutants      2 of 2 items passed, 3805 s
            note: survivor 22 (all): rtl/top/grebe_apb_bridge.sv:114: 'refused && request' stuck at 0, in the logic of u_apb_bridge.discard_answer
            note: survivor 95 (control): rtl/channel/grebe_channel_completion.sv:57: u_channel3.u_bank_state.column_valid stuck at 1 ...
            note: survivor 97 (control): rtl/channel/grebe_channel_intake.sv:287: u_channel0.u_bank_state.g_bank[0].u_cycle.rst_n stuck at 1 ...
            note: survivor 98 (control): rtl/top/grebe_stream_table.sv:303: u_stream_table.read_valid stuck at 1 as the condition of 'if (read_valid) begin', in the logic of u_stream_table.judge_delta_update
    FAIL  levels       0 of 1 items passed, 0 s
            fail grebe_channel: build/signoff/grebe_channel/report.json says FAIL
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF FAIL grebe (not signed off): 27 passed; failed: gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  ================  ================
figure                                 run 38 (2.0)      run 39 (2.1)
=====================================  ================  ================
partition setup (SS), hold (FF)        +20.9, +6.4 ps    +18.3, +6.3 ps
top setup (SS), hold (FF)              +53.1, +7.4 ps    +38.3, +9.1 ps
partition power, block power           19.03, 107.93 mW  19.16, 108.42 mW
static drop, partition VDD and VSS     0.53%, 0.72%      0.49%, 0.72%
static drop, top VDD and VSS           1.51%, 1.05%      1.51%, 1.06%
mutants, partition                     30/30, 19/20      30/30, 19/20
mutants, top                           29/30, 18/20      29/30, 17/20
coverage, lines and branches           100%, 100%        100%, 100%
workload, lowest channel               80.75%            80.66%
=====================================  ================  ================

Mutant 98 is new among the top's survivors. Whether S25 drew the same
mutant under that number was not checked, and it has no better test yet.

``make checks`` then passed all 11 checks on S28's and S29's databases, and
``make signoff`` ended at 12:09 with exit status 2 on the two verdicts:

==================================  ============================================
check                               run 39
==================================  ============================================
flat timing, slow corner            setup +18.3 ps, hold +17.2 ps (func); setup +219.1 ps, hold +17.2 ps (shift)
flat timing, fast corner            setup +225.4 ps, hold +6.4 ps (func); setup +553.8 ps, hold +6.4 ps (shift)
skew across the partition boundary  24.8 ps (slow), 39.1 ps (fast)
utilization, partition              57.3% (65.1% with padding and halos)
channels                            6.18 um
SLVT share                          23.9% partition, 2.8% top
rule exceptions                     0, 0, 0 at both levels
scan shift                          8 of 8 and 37 of 37 chains
four-state                          0 unknown control outputs in ``reset_core``
==================================  ============================================

Not done: the release run with the repaired bench, the gate-level runs of
``latency_idle`` with it, ``make handoff`` and ``make handoff-readback`` on
release 2.1, and a complete CI run on a clean checkout.
