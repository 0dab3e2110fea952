Run 08: CI on a clean clone with the new partition outline
==========================================================

Commit 5a19e99, ``bash .ci/run`` on a clean clone with an empty HOME, about
22 minutes, ending ``10 passed, 0 failed``. The layout pictures in
``doc/images`` are drawn from this run's placed DEFs.

The partition, on the core of 94.50 x 189.00 um, starts at 56.9% (64.6% with
padding and halos) and routes clean::

    route_check_grebe_channel: 0 router violations
    route_check_grebe_channel: setup WNS 26.9 ps, TNS 0.0 ps at the slow corner

Hold at the slow corner on extracted parasitics is +10.4 ps. SLVT is 24.0%
after routing. The last global-route report line reads 10 tracks of overflow,
and detailed routing ended with no violation.

The top, against the views of the placed partition, places at +29.6 ps in the
functional mode at the slow corner (``make timing-grebe`` on this run's
database), with the stream table's judge stage as its worst path::

    29.6  12  u_stream_table.judge_line[2] -> u_stream_table.judge_delta_previous[8]

Its channels between partitions are 6.18 um, SLVT is 6.8% of its placed cells,
and its floorplan check passed 12 of 12 items. Both ``--early`` runs gave
SIGNOFF PARTIAL with nothing failing, both bench runs gave OPEN on
``prefetch_write`` alone, and both placed netlists were proved equal to the
RTL.

Not run here: the top's clock tree and routing, hold at the fast corner, and
anything of sign-off beyond lock, design, bench and the early checks.
