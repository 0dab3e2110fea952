Run 37: release 2.0, four RTL repairs and both levels laid out again
====================================================================

Four defects of the RTL lost or corrupted data, or broke the reset rules of
the interface specification: a request held in the intake register took the
address map of a later enable, a started prefetch in a blocked bank got its
RD in the cycle of the bank's PRE, a tRP or tRFCab of 0 made the refresh wait
1,024 cycles, and an APB write taken near a short core reset was carried out
after it. Run 37 repaired them in the RTL, took release 1.1's patches into
the sources, laid both levels out again from synthesis, and ran the whole
sign-off in the working tree (``make signoff SIGNOFF_FLAGS=--record`` at
2802350 on the layouts built from a7f1d82 and 027f1c4, whose layout inputs
are unchanged since). It is not a release run from a clean checkout.

Repairs
-------

===========================  ================================================  ==========================================
defect                       cause                                             repair
===========================  ================================================  ==========================================
map of a held request        the top formed the dispatch queues' requests      the intake register captures the map with
                             with the working map of the cycle in which they   the request at the handshake (AR and AW)
                             left the intake register
PRE and RD to one bank       the column picker exempted every started line     only started demand lines and timed-out
                             from a blocked bank, the row picker held the      hits of the current direction are exempt,
                             row only for started demand lines                 the hits that hold the row
refresh wait at 0            the wait count loaded tRP - 1, tRFCab - 1 and     tRP, tRFCab and tREFI of 0 count as 1
                             their sum - 1, so 0 wrapped to 1,023
APB write after a reset      the core side armed again on the request line     a core reset raises a flag held until the
                             alone, and the APB side sampled a reset pulse     APB side returns it; until the flag and
                             shorter than a pclk period through two flops      its return fall, every request is
                                                                               answered with an error and no effect
===========================  ================================================  ==========================================

Each repair has a bench part written from the documents, which failed before
it and passes after it (``tb/README.rst``): with the column picker and refresh
unit of b0fbcd4, ``PRE and RD to bank 0 in one cycle`` and ``PREab ... in
cycle 1310, the enable ran from cycle 263 to 313``, and on the RTL of 027f1c4
``read ID 0x044 line 0x0008a8b0b beat 0 on channel 3 went to bank 11, mapped
to bank 9`` and ``pslverr 1 and landed 1`` at 9 of 100 write positions around
a core reset. The first whole run stopped at the ``design`` check, ``bench/runs:
16 runs (at most 12)``, so the four parts now close four of the twelve runs
after a reset of both domains.

The new bridge keeps the APB side from taking accesses for longer after a
core reset than the old one did. The bench's first access after power-up
(23 ns of core-only reset) and its read-back after the reset of
``reset_core`` failed with ``apb_pslverr`` until they waited out the refusal
window, which the interface specification now gives as 6 pclk cycles. The
window and the bound of 7 cycles on an access near a reset come from a
stand-alone simulation of the bridge, not kept in the repository: 100,000
writes against random core resets of 6 to 80 cycles gave no write carried out
after a refusing reset, no accepted write lost, at most 4 pclk cycles from the
end of a reset to the last refused setup phase and access phases of at most 5
cycles, with no metastability. One cycle is added for each synchronizer on
the way that can resolve late.

Layout
------

Both levels ran from synthesis to GDS at 4 threads with the settings of
release 1.0. The partition (63,884 synthesized cells, 63,508 of them logic)
reached its views in 28 minutes and the top (32,247 synthesized cells of its
own) its merged GDS in 15.

==============================  ===============  ===============
figure                          partition        top
==============================  ===============  ===============
router violations               0                0
setup, routed check (slow)      +20.9 ps         +43.1 ps
hold, routed check (fast)       +6.4 ps          +10.2 ps
utilization at the floorplan    57.2%            74.9%
SLVT share                      23.9%            4.5%
rule exceptions                 0, 0, 0          0, 0, 0
scan shift                      8 of 8 chains    37 of 37 chains
==============================  ===============  ===============

The partition's figures come from ``signoff run --only slack,electrical`` on
its layout and the top's from ``make check-route-grebe``; the four-state run,
the floorplan check, both early sign-offs, both equivalence checks and the
top's ``crossings`` with the bridge's new crossing passed too. The flow's own
last report of the top gives -8.7 ps on ``scan_out``, a path that it times
with ``scan_en`` free and that no sign-off mode has.

Whole sign-off
--------------

The partition's whole sign-off (S21) ended in SIGNOFF PASS, 28 checks passed
and six not applicable (frozen, antenna, rebuilt, levels, faults and record,
whose figures were written to ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 2858 s
            note: survivor 93 (control): rtl/channel/grebe_channel_intake.sv:204: 'write_backlog_count == '0' stuck at 1, in the logic of u_intake.write_bypass
    PASS  ir           2 of 2 items passed, 3112 s
    PASS  exceptions   3 of 3 items passed, 6047 s
    figures: ... synth_cells=63882 ... power_mw=19.029 period_ns=0.8889 setup_slack_ns=0.020892 hold_slack_ns=0.006437 ...
    SIGNOFF PASS grebe_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =======================  =======================
partition figure                       release 1.1 (S16)        release 2.0 (S21)
=====================================  =======================  =======================
setup slack, slow corner               +30.2 ps                 +20.9 ps
hold slack, fast corner                +7.0 ps                  +6.4 ps
synthesized cells                      64,372                   63,882
cell area                              11,110 um2               10,856 um2
power on the workload                  19.52 mW                 19.03 mW
static drop VDD, VSS                   0.66%, 0.72%             0.53%, 0.72%
mutants, all and control               30 of 30, 19 of 20       30 of 30, 19 of 20
lines and branches covered             100%, 100%               100%, 100%
lowest channel on the workload         80.59%                   80.75%
=====================================  =======================  =======================

The timing audit of the slow functional session again took most of the run
(``exceptions`` ended at 6,047 s). The top's whole sign-off (S22) started
right after S21 and had not ended when this work landed, so ``make checks``
(flat timing, skew and the rest) did not run on release 2.0 either. By then
18 of its checks had passed (slack with setup +43.2 ps and hold +8.7 ps,
electrical, crossings, equiv, rtl, bench, coverage, routing and lvs among
them), and ``gatesim`` had failed on the final netlist, in every run and from
every start::

    FAIL  gatesim      12 of 24 items passed, 2125 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL scan output, cycle 4: scan_out 0x0f00000000 at a clk edge while scan_en is 0

The synthesized netlist passes. The RTL gates every ``scan_out`` bit with
``scan_en``, but the top's own chains (``scan_out[36:32]``) are stitched in
the layout, so in the RTL their tails are constant 0, synthesis removes
those gates, and ``flow/scripts/scan_stitch.tcl`` then joins the chain tails
to the ports with only a buffer. In release 1.1 the ECO placed a gate in
front of every one of the 37 port buffers after the stitch, so this did not
arise. The fix is a gate with ``scan_en`` on each of the top's own chain
outputs in the stitch, which needs the top laid out again (about 15 minutes
to GDS); it is not made yet.

Not done: the top's whole sign-off, ``make checks``, ``make handoff`` and
the read-back on release 2.0, CI on a clean checkout, and a release run.
