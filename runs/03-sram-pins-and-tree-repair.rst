Run 03: SRAM pin access and the repair behind the tree
======================================================

Commit a80e9af with the changes below, ``make route-grebe_channel`` from
synthesis, four threads, 4 min 0 s. It answers two findings of run 02, the
router violations at the backlog SRAMs and the hold flood behind the tree.

SRAM pins
---------

Run 02 was first rerun unchanged in a separate work tree. It gave the same 742
violations, and sorting them by place showed 454 at the west SRAM and 288 at
the east one, so the upright SRAM is hit too. All but 6 of them lie on M4
along the pin edges, between a routed pin and the macro's own VDD or VSS
stripe or its M4 obstruction, which begins 0.1 um inside the edge::

    violation type: Short
        srcs: net:_009500_ net:VSS
        bbox = (88.6180, 160.2720) - (88.6330, 160.2960) on Layer M4

Each 24 nm pin of the register file ends 24 nm short of a supply stripe at the
same height. The router enters a pin with a via to M5 on the M5 track that
crosses it, and the via's M4 enclosure reaches 23 nm to each side. On the
west SRAM (MY) that track lay 8 nm inside the pin edge, so the enclosure ended
17 nm from the stripe. On the east SRAM (R0) it lay 2 nm inside, and the
router then grew the pin's minimum-area patch inward, through the stripe.
Both macros sat flush with the core edge, which fixes their pins' offset to
the M5 grid, and the two offsets differ because mirroring moves the pins by
the macro width of 8.36 um.

``channel_macros.tcl`` now moves each SRAM in from its core edge until an M5
track lies 11 nm outside its pin edge, half the enclosure less half a pin, so
that the via covers only the outer half of each pin. The track grid, the via
and the pin width are read from the database. The shifts are 0.029 um (west)
and 0.035 um (east), less than one M5 pitch, so no row or tap can appear in
the gap, and ``check_floorplan.tcl`` now accepts a gap below 0.05 um at the
sides as it already did at the north edge. Before the flow was changed the fix
was tried on the routed database of run 02 with the two shifts alone: the
detailed route closed with 0 violations in 21 s, and with either shift alone
the other SRAM kept its violations (127 west, 294 east).

Hold and setup behind the tree
------------------------------

The stock repair after the tree timed the ports against the ideal clock,
because the port budgets in ``constraints/grebe_channel.sdc`` count from the
mean clock arrival, which ``at_mean_arrival`` can measure only once the tree
is built and ``::clock_tree_built`` is set. Every input, ``scan_en`` and
``scan_in`` included, then arrived about 330 ps before the capturing clock,
so all 9,503 SE pins and every port flop failed hold, and every output lost
the whole insertion delay (the -254 ps on ``phy_col_addr``). The tree itself
was sound (latency 323 to 350 ps, 27 ps of skew).

The flow now sets ``SKIP_CTS_REPAIR_TIMING = 1``, and ``cts_repair.tcl`` in
``POST_CTS_TCL`` sets ``::clock_tree_built``, reads the level's constraints
again, repairs and legalizes. Read that way before any repair, the tree of run
02 had 573 hold endpoints at the slow corner and 1,219 at the fast one: 777
scan shift paths between neighbouring flops, 426 port inputs (``cfg_*``,
``req_*``, ``ord_*``, ``rst_n``, with 0 ps of least input delay) and 16 SRAM
inputs.

The same run also showed about 7,600 cells of the ``*xp*`` sizes that
``DONT_USE_CELLS`` bars, put in by the repairs of the floorplan and of
``place_repair.tcl``, whose sessions had no dont-use list. ``dont_use.tcl``
now sets it in ``PRE_FLOORPLAN_TCL`` and in ``place_repair.tcl``. One of
those cells, an ``INVxp33`` with a 529 ps slew, had been the worst clock-gate
enable path.

Results
-------

::

    repair_timing behind the tree: Found 614 endpoints with hold violations.
                                   Inserted 1676 hold buffers.
    global route:  206 gcell edges exceed the adjusted capacity by 208 tracks
    detailed route: Number of violations = 0.

========================================  ===============  ===============
item                                      run 02           run 03
========================================  ===============  ===============
router violations                         742              0
hold endpoints behind the tree            10,442           614
hold buffers (tree, global route)         6,766, 1,118     1,676, 804
WNS func, slow, behind the tree           -254.1 ps        +11.1 ps
WNS func, slow, global route              not measured     +2.9 ps
WNS func, slow, routed, extracted         not measured     +4.7 ps
hold func, fast, routed, extracted        not measured     +4.7 ps
overflow at the end of global routing     180 tracks       179 tracks
cells (without taps)                      85,593           80,211
design area                               11,905 um2       11,604 um2
========================================  ===============  ===============

Run 02 counted 1,300 tracks of overflow, which is the figure that the
incremental update after the repair printed before its rerouting passes. At
the end of global routing it stood at 180 tracks. Run 03 still ends with 179,
so the overflow was left to run 04. The detailed route was started anyway, to
check the SRAM fix, and is not the result of this run.

The fast-corner hold and the routed setup were measured with the kit's
extraction rules in a separate session, not by a flow step. The clock rule of
the manufacturability script was not yet checked in this run.
