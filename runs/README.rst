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

Records
-------

- ``01-partition-placement.rst``
- ``02-partition-first-route.rst``
