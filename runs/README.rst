Runs
====

Each row is one run of the layout flow on a committed state. Slack is setup at
the slow corner in the functional mode, with scan flops, clock gates, 5% OCV
and 27 ps of uncertainty, as ``make timing-LEVEL`` reports it. Before the
clock tree the clock is ideal. A run that decided something has a record in
this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow (tracks)
     - router DRC
     - cell area (um2)
   * - 01
     - 92521dd
     - grebe_channel
     - placement
     - +36.8
     - 0
     - not timed
     - not run
     - not run
     - 11,029 (59% of the core)
   * - 02
     - 05797bf
     - grebe_channel
     - detailed routing, exploratory
     - -254.1 after the tree (see the record)
     - -15,091
     - 6,766 hold buffers inserted
     - 1,300 left after global routing
     - 742
     - 11,905 (64%)
   * - 03
     - a80e9af and the record's changes
     - grebe_channel
     - detailed routing
     - +4.7 routed (+11.1 after the tree)
     - 0
     - +4.7 fast, 2,480 hold buffers
     - 179 left after global routing
     - 0
     - 11,604 (62%)
   * - 04
     - a80e9af and the record's changes
     - grebe_channel
     - detailed routing
     - +6.4 routed (+18.6 after the tree)
     - 0
     - +8.5 fast, 2,888 hold buffers
     - 0 (12 in the first route)
     - 0
     - 11,923 (64%)
   * - 05
     - a80e9af and the record's changes
     - grebe_channel
     - detailed routing
     - +19.8 routed (+23.3 after the tree)
     - 0
     - +4.9 fast, 2,510 hold buffers
     - 0 (3 in the first route)
     - 0
     - 11,723 (63%)
   * - 06
     - a80e9af and the record's changes
     - grebe_channel
     - detailed routing
     - +18.8 routed (+23.2 after the tree)
     - 0
     - +1.9 fast at sign-off (+3.9 in the flow), 1,690 hold buffers
     - 0 (4 in the first route)
     - 0
     - 11,675 (63%)
   * - 07
     - 6b3467f
     - grebe_channel
     - detailed routing, in CI on a clean clone
     - +20.6 routed
     - 0
     - +12.5 at the slow corner
     - 0 at the end (3 in the first route)
     - 0
     - 11,391 (61%)
   * - 08
     - 5a19e99
     - grebe_channel
     - detailed routing, in CI on a clean clone
     - +26.9 routed
     - 0
     - +10.4 at the slow corner
     - 10 in the last global-route report
     - 0
     - 11,383 (64%)
   * - 08
     - 5a19e99
     - grebe
     - placement, in CI on a clean clone
     - +29.6
     - 0
     - +42.4 at the slow corner, placement parasitics
     - not run
     - not run
     - not read
   * - 09
     - bff94ed and the record's changes
     - grebe_channel
     - detailed routing
     - +20.6 routed (+25.0 after the tree)
     - 0
     - +6.2 fast, 2,091 hold buffers
     - 0 (3 in the first route)
     - 0, with 13 padding exceptions
     - 11,393 (61%)
   * - 10
     - bff94ed and the record's changes
     - grebe_channel
     - detailed routing
     - +20.6 routed (+25.0 after the tree)
     - 0
     - +3.3 fast at sign-off (+6.2 in the flow), 2,091 hold buffers
     - 0 (3 in the first route)
     - 0
     - 11,393 (61%)
   * - 11
     - 8f1c2fa and the record's changes
     - grebe_channel
     - detailed routing
     - +26.9 routed (+26.0 after the tree)
     - 0
     - +3.5 fast at sign-off (+6.1 in the flow), 2,004 hold buffers
     - 2 left after global routing (10 in the first route)
     - 0
     - 11,385 (64%)
   * - 12
     - d638065 with the hooks in ``tools/hooks``
     - grebe_channel
     - global routing
     - -1.2 at global routing
     - -1.2
     - 1,405 hold buffers behind the tree, 333 at global routing
     - 1 left after global routing (9,989 in the first route)
     - not run
     - 11,609 (65%)
   * - 13
     - d638065 and the scan order of record 12
     - grebe_channel
     - global routing
     - +19.1 at global routing
     - 0
     - 1,063 hold buffers behind the tree, none at global routing
     - 3 left after global routing (10,928 in the first route)
     - not run
     - 11,675 (65%)
   * - 14
     - d638065 and the record's changes
     - grebe_channel
     - GDS
     - -3.4 routed, as sign-off reads it (+5.0 in the flow)
     - -3.4
     - +6.1 fast
     - 3 left after global routing (7,556 in the first route)
     - 0
     - 11,738 (66%)
   * - 15
     - d638065 and the record's changes
     - grebe_channel
     - GDS
     - +18.7 routed
     - 0
     - +6.9 fast, 479 hold buffers at global routing
     - 1 left after global routing (0 after the first route)
     - 0
     - not kept
   * - 16
     - d638065 and the records' changes
     - grebe_channel
     - GDS, sign-off layout and timing groups
     - +20.9 routed (+38.4 at sign-off)
     - 0
     - +6.0 fast (+3.7 at sign-off)
     - 0
     - 0
     - 11,650 (65%)
   * - 17
     - as 16, M7 pairs over the M5 straps
     - grebe_channel
     - GDS
     - +13.9 routed in the flow
     - 0
     - +6.0 fast in the flow
     - 1 left after global routing
     - 0
     - not kept
   * - 18
     - as 16, with ``sram_supply.tcl``
     - grebe_channel
     - GDS
     - +20.9 routed
     - 0
     - +6.0 fast
     - 0
     - 0
     - 11,650 (65%)
   * - 19
     - as 18, hold to 9 ps on the extracted routes
     - grebe_channel
     - GDS and views, sign-off layout and timing groups
     - +20.9 routed (+38.4 at sign-off)
     - 0
     - +9.1 fast (+7.4 at sign-off), 1,499 hold buffers
     - 0
     - 0
     - 11,661 (65%)
   * - 20
     - d638065 and the record's changes
     - grebe
     - detailed routing
     - +49.2 routed
     - 0
     - -4.4 fast, 9 failing ends
     - 5 left after global routing
     - 0
     - not read
   * - 21
     - d638065 and the record's changes
     - grebe
     - detailed routing, exploratory
     - not read
     - not read
     - not read
     - 4 left after global routing
     - 0
     - not read
   * - 22
     - d638065 and the record's changes
     - grebe
     - GDS
     - +21.1 routed, +32.3 at sign-off
     - 0
     - +1.8 fast at sign-off (+6.7 in the flow)
     - 0
     - 0
     - 5,436
   * - 23
     - d638065 and the record's changes
     - grebe
     - GDS
     - +32.8 routed
     - 0
     - +4.4 fast
     - 0
     - 0
     - not read
   * - 24
     - d638065 and the record's changes
     - grebe
     - GDS, from synthesis in a clean folder
     - +32.8 routed, +45.9 at sign-off
     - 0
     - +6.0 fast at sign-off (+10.2 in the flow), 409 hold buffers
     - 0
     - 0
     - 5,440
   * - 25
     - d638065 and the record's changes, the partition's final views
     - grebe
     - GDS
     - -14.4 routed, on the partitions' scan outputs
     - -27.3
     - +9.6 fast (flow)
     - 0
     - 0
     - not read
   * - 26
     - d638065 and the record's changes, the partition's final views
     - grebe
     - GDS, from synthesis in a clean folder
     - +16.9 routed, +54.6 at sign-off
     - 0
     - +8.3 fast at sign-off (+9.2 in the flow), 427 hold buffers
     - 0 (1 track after the repair of slew and capacitance, cleared)
     - 0
     - 5,369
   * - 27
     - fb43c32
     - grebe_channel
     - GDS and views, whole sign-off S1
     - +20.9 routed, +38.4 at sign-off
     - 0
     - +9.1 fast (+7.4 at sign-off)
     - 0
     - 0
     - 11,030 at sign-off
   * - 27
     - fb43c32, the partition's final views
     - grebe
     - GDS, whole sign-off S2 (on 8547044)
     - +7.9 routed, +42.0 at sign-off
     - 0
     - +10.1 fast (+5.9 at sign-off)
     - 0
     - 0 (29,941 DRC markers and 1 LVS short at sign-off, from the via merge)
     - 5,411 at sign-off
   * - 28
     - 5e5d17c
     - grebe
     - GDS with the partition's via cells renamed in the merge
     - +7.9 routed
     - 0
     - +10.1 fast
     - 0
     - 0
     - 5,411
   * - 29
     - 61e8780 to 1c8689d (landed as 2b74f5d to cbd229f, see the record), in the shared build folder
     - grebe_channel
     - GDS and views, whole sign-off S5
     - +15.0 routed, +31.2 at sign-off
     - 0
     - +8.9 fast (+5.7 at sign-off)
     - 0
     - 0 (S5 failed ir, 1.03% VSS, and gatesim)
     - 11,074 at sign-off
   * - 29
     - as above, four layouts against the new partition (record)
     - grebe
     - GDS
     - +101.2 routed (last of four)
     - 0
     - +10.0 fast
     - 0
     - 0
     - not read
   * - 30
     - 37518dd (landed as 15b5881, see the record), clean checkout and empty build folder
     - grebe_channel
     - GDS, views, whole sign-off S6: SIGNOFF PASS
     - +11.3 routed, +30.2 at sign-off
     - 0
     - +9.0 fast (+7.0 at sign-off)
     - 0
     - 0
     - 11,110 at sign-off
   * - 30
     - 37518dd (landed as 15b5881, see the record), clean checkout and empty build folder
     - grebe
     - GDS, whole sign-off S7: SIGNOFF PASS
     - +79.2 routed, +79.4 at sign-off
     - 0
     - +10.2 fast (+9.9 at sign-off)
     - 0
     - 0
     - 5,337 at sign-off

   * - 31
     - 2962b05, clean checkout and empty build folder, the release run
     - grebe_channel
     - GDS, views, whole sign-off S8 with the release bars: SIGNOFF PASS
     - +11.3 routed, +30.2 at sign-off
     - 0
     - +9.0 fast (+7.0 at sign-off)
     - 0
     - 0
     - 11,110 at sign-off
   * - 31
     - 2962b05, clean checkout and empty build folder, the release run
     - grebe
     - GDS, whole sign-off S9 with the release bars: SIGNOFF PASS
     - +79.2 routed, +79.4 at sign-off
     - 0
     - +10.2 fast (+9.9 at sign-off)
     - 0
     - 0
     - 5,337 at sign-off
   * - 32
     - 7a3971c to 7dee08f, on a build of release 1.0 rebuilt in the working folder
     - grebe (ECO)
     - ECO, finish, routed check, equivalence, sign-off without the function group
     - +79.2 routed, +79.4 at sign-off
     - 0
     - +10.2 fast (+9.9 at sign-off)
     - 0
     - 0
     - 5,340 at sign-off
   * - 41
     - f7dc12a, working tree, on release 2.1's core
     - grebe_channel
     - floorplan, stopped: utilization 58.4% against 57% within one point
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 10,434 at the floorplan, with the SRAMs
   * - 41
     - f7dc12a with the widened core, working tree
     - grebe_channel
     - detailed routing, routed check failed
     - -6.1 routed (``phy_col_addr[5]``)
     - -10.7
     - +6.8 fast
     - not read
     - 0
     - 11,801 with the SRAMs (flow report)
   * - 41
     - f7dc12a with the PHY registers at their pins, working tree
     - grebe_channel
     - detailed routing, routed check failed
     - +8.9 routed
     - 0
     - +7.9 fast
     - not read
     - 3 (one SRAM pin)
     - not read
   * - 41
     - f7dc12a with the PHY registers at their pins and the M5 pattern moved, working tree
     - grebe_channel
     - detailed routing, routed check failed
     - -1.9 routed (``u_intake.room[0][2]``)
     - -3.9
     - +9.0 fast
     - not read
     - 0
     - not read
   * - 41
     - 6e18dde, working tree
     - grebe_channel
     - GDS, views, whole sign-off S35 with ``--record``: SIGNOFF PASS
     - +10.7 at sign-off (+1.4 in the routed check)
     - 0
     - +4.6 fast at sign-off (+6.9 in the routed check)
     - not read
     - 0
     - 11,200 at sign-off
   * - 41
     - 6e18dde, working tree
     - grebe
     - GDS merged with the partition, whole sign-off S36 with ``--record``: SIGNOFF PASS
     - +50.7 at sign-off (+39.6 in the routed check)
     - 0
     - +3.4 fast at sign-off (+9.7 in the routed check)
     - not read
     - 0
     - 5,324 at sign-off
   * - 40
     - dd3573b, clean checkout and empty build folder, release bars (release 2.1)
     - grebe_channel
     - GDS, views, whole sign-off S33: SIGNOFF PASS
     - +41.3 at sign-off
     - 0
     - +7.5 fast at sign-off
     - not read
     - 0
     - 10,963 at sign-off
   * - 40
     - dd3573b, clean checkout and empty build folder, release bars (release 2.1)
     - grebe
     - GDS merged with the partition, whole sign-off S34: SIGNOFF PASS
     - +77.1 at sign-off
     - 0
     - +8.6 fast at sign-off
     - not read
     - 0
     - 5,310 at sign-off
   * - 40
     - fb790e7, working tree
     - grebe_channel
     - GDS and views; sign-off S30 (design, bench, slack, power, placement, routing, ``--record``) and S31 (size, ``--record``)
     - +41.3 at sign-off (+26.2 in the routed check)
     - 0
     - +7.5 fast at sign-off (+9.0 in the routed check)
     - not read
     - 0
     - 10,963 at sign-off
   * - 40
     - fb790e7, working tree
     - grebe
     - GDS merged with the partition; sign-off S32 (design, bench, slack, placement, routing, ``--record``)
     - +77.1 at sign-off (+20.1 in the routed check)
     - 0
     - +8.6 fast at sign-off (+10.1 in the routed check)
     - not read
     - 0
     - 5,310 at sign-off
   * - 39
     - c79ab41, working tree
     - grebe_channel
     - GDS and views; sign-off S26 (slack, power, placement, routing, ``--record``)
     - +18.3 at sign-off (+10.9 in the routed check)
     - 0
     - +6.3 fast at sign-off (+9.1 in the routed check)
     - not read
     - 0
     - 10,863 at sign-off
   * - 39
     - c79ab41, working tree
     - grebe
     - GDS merged with the partition; sign-off S27 (slack, power, placement, routing, ``--record``)
     - +38.3 at sign-off (+26.7 in the routed check)
     - 0
     - +9.1 fast at sign-off (+10.2 in the routed check)
     - not read
     - 0
     - 5,317 at sign-off
   * - 39
     - 696e5cc, clean checkout and empty build folder, release bars (release 2.1)
     - grebe_channel
     - GDS, views, whole sign-off S28: SIGNOFF FAIL on ``gatesim`` (``latency_idle`` from one random start)
     - +18.3 at sign-off
     - 0
     - +6.3 fast at sign-off
     - not read
     - 0
     - 10,863 at sign-off
   * - 39
     - 696e5cc, clean checkout and empty build folder, release bars (release 2.1)
     - grebe
     - GDS merged with the partition, whole sign-off S29: SIGNOFF FAIL on ``gatesim`` (``latency_idle`` from one random start) and ``levels``
     - +38.3 at sign-off
     - 0
     - +9.1 fast at sign-off
     - not read
     - 0
     - 5,317 at sign-off
   * - 38
     - 9068caa, working tree (release 2.0)
     - grebe_channel
     - GDS and views, laid out again with the same abstract as run 37; whole sign-off S24: SIGNOFF PASS
     - +20.9 at sign-off (+12.8 in the routed check)
     - 0
     - +6.4 fast at sign-off
     - not read
     - 0
     - 10,856 at sign-off
   * - 38
     - 9068caa, working tree (release 2.0)
     - grebe
     - GDS merged with the partition; whole sign-off S23 failed on a stale pending row and an unjudged partition, S25: SIGNOFF PASS
     - +53.1 at sign-off, +53.4 in the routed check
     - 0
     - +7.4 fast at sign-off (+10.2 in the routed check)
     - not read
     - 0
     - 5,321 at sign-off
   * - 37
     - a7f1d82 (top), 027f1c4 (partition); sign-off at 2802350 (release 2.0)
     - grebe_channel
     - GDS and views, whole sign-off S21: SIGNOFF PASS
     - +20.9 at sign-off (+12.8 in the flow)
     - 0
     - +6.4 fast at sign-off
     - 43 in the global-route log before its last incremental reroute, whose result it does not print
     - 0
     - 10,856 at sign-off
   * - 37
     - a7f1d82; slack groups at 59c5655 (release 2.0)
     - grebe
     - GDS merged with the partition; whole sign-off S22 not finished at landing
     - +43.2 at sign-off (--only slack), +43.1 in the routed check
     - 0
     - +8.7 fast at sign-off
     - 3 in the global-route log before its last incremental reroute
     - 0
     - not read
   * - 36
     - e1c44bc, working tree (release 1.2)
     - grebe_channel (release 1.2)
     - GDS, views, whole sign-off S19: SIGNOFF FAIL on one gate-level run (listed); power 16.34 mW
     - +12.1 at sign-off (+3.1 in the flow)
     - 0
     - +2.3 fast at sign-off
     - 19 after global routing
     - 0
     - 11,080 at sign-off
   * - 36
     - e1c44bc, working tree (release 1.2)
     - grebe (release 1.1's top with release 1.2's partition)
     - GDS merged again, whole sign-off S20: SIGNOFF FAIL on hold (6 endpoints), frozen, levels and goals (listed); block power 97.20 mW
     - +79.4 at sign-off
     - 0
     - -2.3 fast at sign-off, 6 endpoints
     - 0 (release 1.1's routes)
     - 0
     - 5,340 (release 1.1's cells)
   * - 33
     - 50d89a0, clean checkout and empty build folder
     - grebe_channel
     - GDS, views, whole sign-off S10: SIGNOFF PASS
     - +30.2 at sign-off (routed check not run)
     - 0
     - +7.0 fast at sign-off
     - 0
     - 0
     - 11,110 at sign-off
   * - 33
     - 50d89a0, clean checkout and empty build folder
     - grebe (ECO)
     - the released top to GDS (its sign-off S11 stopped at its start), ECO, whole sign-off S12: SIGNOFF PASS
     - +79.4 at sign-off
     - 0
     - +9.9 fast at sign-off
     - 0
     - 0
     - 5,340 at sign-off
   * - 34
     - dba4018, clean checkout and empty build folder, release bars
     - grebe_channel
     - GDS, views, whole sign-off S13: SIGNOFF FAIL (timing audit past its time-out; four checks and record not run)
     - +30.2 at sign-off
     - 0
     - +7.0 fast at sign-off
     - 0
     - 0
     - 11,110 at sign-off
   * - 34
     - dba4018, clean checkout and empty build folder, release bars
     - grebe
     - GDS, whole sign-off S14: SIGNOFF FAIL on levels only
     - +79.4 at sign-off
     - 0
     - +9.9 fast at sign-off
     - 0
     - 0
     - 5,337 at sign-off
   * - 34
     - dba4018, clean checkout and empty build folder, release bars
     - grebe (ECO)
     - ECO, whole sign-off S15: SIGNOFF FAIL on levels only
     - +79.4 at sign-off
     - 0
     - +9.9 fast at sign-off
     - 0
     - 0
     - 5,340 at sign-off
   * - 35
     - 9c0fbd9, clean checkout and empty build folder, release bars (release 1.1)
     - grebe_channel
     - GDS, views, whole sign-off S16: SIGNOFF PASS
     - +30.2 at sign-off
     - 0
     - +7.0 fast at sign-off
     - 0
     - 0
     - 11,110 at sign-off
   * - 35
     - 9c0fbd9, clean checkout and empty build folder, release bars (release 1.1)
     - grebe
     - GDS, whole sign-off S17: SIGNOFF PASS
     - +79.4 at sign-off
     - 0
     - +9.9 fast at sign-off
     - 0
     - 0
     - 5,337 at sign-off
   * - 35
     - 9c0fbd9, clean checkout and empty build folder, release bars (release 1.1)
     - grebe (ECO)
     - ECO, whole sign-off S18: SIGNOFF PASS; ``make checks`` 11 of 11
     - +79.4 at sign-off
     - 0
     - +9.9 fast at sign-off
     - 0
     - 0
     - 5,340 at sign-off


From run 03 on, routed slack is read on extracted parasitics and hold at the
fast corner, in the functional mode, in a session of its own. From run 14 on,
the partition's routed slack is read one corner a session with the committed
constraints of each mode, as sign-off reads them, on the flow's extraction.
Runs 12 and 13 stopped at global routing, so their slack is the estimate
there. The router's lines of runs 12 to 16 are in
``tools/logs/partition_runs.txt``.

``signoff.csv`` holds the main figures of the last whole sign-off run of each
configuration, as ``signoff run --record`` wrote them (the partition's rows
in S24 and the top's in S25 in run 38, the ECO's rows in S12, and the power
work's in S19 and S20); sign-off compares later runs with it. Run 39's
``--only slack,power,placement,routing --record`` runs renewed the slack,
area and wire-length figures of both levels and the partition's power (S26,
S27). Run 40's record runs renewed them again with the bench figures and
the partition's synthesized cells (S30 to S32). The top's power figure stays
S25's whole-run figure, because a run of the top's power check alone counts
only the top's own logic (31.79 mW in S27).

Records
-------

- ``01-partition-placement.rst``
- ``02-partition-first-route.rst``
- ``03-sram-pins-and-tree-repair.rst``
- ``04-routability-placement.rst``
- ``05-clock-layers-and-straps.rst``
- ``06-hold-margins-and-slvt.rst``
- ``07-channel-rtl-in-ci.rst``
- ``08-ci-both-levels.rst``
- ``09-routed-hold-repair.rst`` (runs 09 to 11)
- ``12-scan-order-by-clock-gate.rst`` (runs 12 and 13)
- ``14-grid-vias-and-sram-straps.rst`` (runs 14 and 15)
- ``16-finished-partition.rst`` (runs 16 to 19)
- ``20-top-route.rst`` (runs 20 to 26)
- ``27-first-whole-signoff.rst`` (runs 27 and 28, sign-off runs S1 to S4)
- ``29-closure-of-both-levels.rst`` (runs 29 and 30, sign-off runs S5 to S7)
- ``31-release.rst`` (run 31, sign-off runs S8 and S9)
- ``32-scan-output-gating-eco.rst``
- ``33-release-1.1-run.rst`` (sign-off runs S10 to S12)
- ``34-release-1.1-second-run.rst`` (sign-off runs S13 to S15)
- ``35-release-1.1-signoff.rst`` (sign-off runs S16 to S18, release 1.1)
- ``36-partition-power.rst`` (sign-off runs S19 and S20, release 1.2, with ``36-partition-power-tables.rst``)
- ``37-release-2.0.rst`` (sign-off runs S21 and S22, release 2.0)
- ``38-release-2.0-signoff.rst`` (sign-off runs S23 to S25, release 2.0)
- ``39-act-slot-repair.rst`` (sign-off runs S26 to S29, release 2.1)
- ``40-blocked-bank-progress.rst`` (sign-off runs S30 to S34, release 2.1)
- ``41-budget-across-turns.rst`` (sign-off runs S35 and S36, release 2.2)
