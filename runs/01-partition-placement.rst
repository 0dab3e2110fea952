Run 01: partition placement on the full channel RTL
===================================================

Commit 92521dd, ``make place-grebe_channel`` then ``make timing-grebe_channel``
and ``make check-floorplan``, four threads, 2 min 43 s including synthesis.

Synthesis gave 66,909 cells (66,378 logic cells, 9,499 registers, 10.8% SLVT)
at ``WINDOW_ENTRIES`` = 64, against the planned 66,000, so the parameter stays
at its planned value. After the scan swap, taps and the placement repair the
partition holds 75,842 placed cells, 17.3% of them SLVT.

The outline is 97.47 x 194.94 um (core 96.39 x 192.78 um). Starting
utilization is 56.1% on the scan-inserted netlist at the floorplan, within one
point of 57%, and 63.4% with the padding and the SRAM halos. The floorplan
check passed all ten of its items, among them the eight chains of 1,187 to
1,188 flops, the mirrored west SRAM and the pin sides.

Placed slack at the slow corner is +36.8 ps with no failing endpoint. The worst
paths are inside the window::

    36.8  17  u_window.g_entry[62].stored_bank[3]  -> u_window.demand_bank[28]
    40.6  18  u_retired.retire_sequence[87]         -> u_window.blocking_bank[1]
    42.4  27  u_window.g_entry[63].stored_write     -> u_column_picker.grant[54]

The column-grant loop of requirement 7 is the third line, 27 levels from an
entry's stored direction to the registered grant, with 42 ps to spare.
Global routing was not run in this run, and hold was not timed.
