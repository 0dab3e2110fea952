Run 07: the faster channel RTL through routing in CI
====================================================

Commit 6b3467f, ``bash .ci/run`` on a clean clone with an empty HOME. This is
the first layout of the channel RTL of 169db1c, which raised the workload
figure from 50.58% to 80.97%, with the layout settings of runs 03 to 06.

Synthesis gave 63,063 cells (62,760 logic cells, 9,581 registers, 9.6% SLVT)
in 48 s, about 3,800 fewer than run 01. The partition still routed with no
violation, and the routed check passed::

    route_check_grebe_channel: 0 router violations
    route_check_grebe_channel: setup WNS 20.6 ps, TNS 0.0 ps at the slow corner
    route_check_grebe_channel: PASS

Hold at the slow corner, on extracted parasitics, was +12.5 ps. SLVT went back
to 24.0% of the cells after routing, and the cells cover 61% of the core.

The floorplan check then failed on the smaller netlist::

    FAIL utilization: 54.7% at the floorplan against 57% within 1 point, 62.1% with padding and halos
    INFO core for 57%: 94.50 x 189.00 um (350 steps of 0.27 um)

The outline was set again from that line in 5a19e99, to a core of 94.50 x
189.00 um. The run was stopped before the top's placement, equivalence and
the top's bench in CI, so those are not figures of this run.

=========================  ===============  ===============
item                       run 06           run 07
=========================  ===============  ===============
RTL                        a80e9af          169db1c
synthesized cells          about 66,900     63,063
router violations          0                0
routed setup, slow         +18.8 ps         +20.6 ps
starting utilization       57%              54.7% (failed)
=========================  ===============  ===============
