Run 02: first route of the partition
====================================

Commit 05797bf, ``make route-grebe_channel`` from the placement of run 01,
four threads, 2 min 39 s for the tree, global and detailed routing. This was
an exploratory run to see what routing meets. It was started against the rule
of routing only with no overflow, and its result is not used further.

The tree reached a latency of 323 to 350 ps with 27 ps of skew. The repair
after the tree found 10,442 endpoints with hold violations and inserted 6,766
hold buffers, and left 110 setup endpoints missing by more than 4% of the
period. The slow-corner report after the tree shows the PHY outputs at
-254 ps, because the report script reads the port budgets before the tree is
marked built, so those budgets still count from the ideal clock. That report
is therefore not a measure of the outputs.

Global routing left 1,300 tracks of overflow. Detailed routing stopped after
seven rounds with 742 violations, 736 of them on M4 at x = 8.85 um, along the
pin edge of the west backlog SRAM::

    violation type: Corner Spacing
        srcs: net:_009566_ net:VDD
        bbox = (8.8520, 160.5840) - (8.8690, 160.6080) on Layer M4

The east SRAM, in R0, has none. The mirrored macro's pin edge is the cause to
look at first, then the overflow and the hold count.

========================  =============  ===================
item                      run 01         run 02
========================  =============  ===================
stage                     placement      detailed routing
cell area                 11,029 um2     11,905 um2
hold buffers              none           6,766
global-route overflow     not run        1,300 tracks
router DRC                not run        742
========================  =============  ===================

Not checked in this run: antenna rules beyond the router's own count (0), the
routed timing with extracted parasitics, and the rule-exception count on the
routed database.
