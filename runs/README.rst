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

From run 03 on, routed slack is read on extracted parasitics and hold at the
fast corner, in the functional mode, in a session of its own.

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
