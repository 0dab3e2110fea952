Run 32: the scan-output gating ECO on the routed top
=====================================================

Release 1.0 left one exception that no proof or assertion covered: a
multicycle of 11 core cycles on the top's ``scan_out[35:0]`` in the functional
constraints. Its sign-off report said so (``note: not proved here, and so in
need of the project's proof or assertion: the multicycle paths, or false paths
inside one clock``, at the two ``set_multicycle_path`` lines). Run 32 removed
the cause. Every scan output now passes through an AND gate with ``scan_en``,
so that it is constant in functional use and needs no exception. The change
was made as an ECO on 1.0's routed top (``doc/flow.rst``, Release 1.1), in a
build folder where ``make finish-grebe`` had first rebuilt release 1.0 from a
clean state (24 minutes for both levels).

The ECO stage
-------------

``make eco-grebe`` ran ``flow/eco/scan_out_gating.tcl`` on 1.0's
``5_route.odb`` in 9.5 s, and ``make finish-grebe_eco`` took 2 min 8 s.

::

    FIGURE eco_gates_added 37
    FIGURE eco_fill_removed 37
    FIGURE eco_start_cells_moved 0
    FIGURE eco_nets_routed_again 96
    FIGURE eco_unrouted_nets 0
        Completing 100% with 0 violations.
    [INFO ANT-0002] Found 0 net violations.

Each gate stands within 11 um of its port buffer, on fill cells that cover
exactly its width. The first version took the nearest run of fill wide
enough for the gate and one site on each side, and left 128 gaps that fill had
to close again, which the sign-off command would have counted as cells added.
The present one chooses fill of exactly the gate's width with fill on both
sides, so one fill cell gives way to each gate and no cell is added but the
gates. The 96 nets are the 37 chain tails, the 37 gate outputs and the 22
``scan_en`` tree nets that took a gate's ``B`` input. The router touched no
other net.

======================================  ======================  ======================
figure                                  release 1.0 top         ECO (run 32)
======================================  ======================  ======================
routed setup, slow, functional (flow)   +79.2 ps                +79.2 ps
routed hold, fast, func and shift       +10.2 ps                +10.2 ps
router violations                       0                       0
sign-off setup (SS), hold (FF)          +79.4, +9.9 ps (S9)     +79.4, +9.9 ps
exceptions, excepted endpoints          20, 1,120 (S9)          18, 1,048
cell area                               5,337.2 um² (S9)        5,340.4 um²
top's own power                         31.88 mW (S9)           31.88 mW
======================================  ======================  ======================

The two exceptions and 72 excepted endpoints that went are the setup and hold
multicycles on the 36 core scan outputs.

Equivalence and sign-off of the ECO
-----------------------------------

``make equiv-grebe_eco`` proved the ECO's netlist equivalent to the patched
RTL with ``scan_en`` held at 0 (``Verdict: EQUIVALENT``). ``make
check-route-grebe_eco`` passed. A sign-off of the ECO without the function
group (``--only logic,timing,layout,decks,project``) passed 23 checks. Three
failed, for the reasons that the whole run removes: ``levels`` (no run of the
partition in that output folder), ``goals`` (the workload figure comes from
the bench, which was left out) and ``record`` (no row for ``grebe_eco`` yet).

::

    PASS  frozen       9 of 9 items passed, 281 s
            note: logic: frozen.except allows 37 changes
            note: netlist: frozen.except allows 74 changes
    PASS  slack        39 of 39 items passed, 401 s
    PASS  lvs          7 of 7 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 2976 s

The first ``[frozen]`` table kept ports, pins, pin order, outline, clock tree
and placement, with the gates under ``except``. It failed with ``1
frozen.except names that match no change: scan_out_gate_*``, because adding a
cell breaks none of those items. The table now keeps the netlist and the
logic too, so that every change but the gates, the scan ports' logic and the
37 port buffers that now take a gate's output is caught. The sign-off figures
were ``cells_added`` 37, ``cells_removed`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 96.

The bench, the scan shift, coverage and mutants
-----------------------------------------------

The bench's patch adds a monitor to every run and a scan shift at the end of
the core-reset run. The sign-off command's ``bench`` check passed on the
patched RTL (16 of 16 items, 878 s): the monitor checked 27,265 core cycles of
the workload run with no miss, and the shift run shifted 300 cycles, read 0 on
every scan output for 8 cycles after ``scan_en`` fell, and completed 8 lines
after the reset.

On the ECO's netlist, with the partitions as RTL, the first version of the
shift failed: ``BENCH FAIL scan output, cycle 13609: scan_out 0x0c00000000 at
a clk edge while scan_en is 0``. The bench changed ``scan_en`` at the clock
edge, and in the zero-delay netlist the monitor sampled ``scan_en`` low before
the gates had followed it through the ``scan_en`` buffer tree. The bench now
changes the scan controls off the clock edge, as it does the resets. With
that, ``reset_core`` and ``latency_idle`` passed on the ECO's netlist, with 719
ones shifted out of the chains and no miss of the monitor. On release 1.0's
netlist the same two runs failed at once, which is the monitor's bad input:
``BENCH FAIL scan output, cycle 4: scan_out 0x1f00000000 at a clk edge while
scan_en is 0``. Each of these netlist runs spent about 16 minutes building the
simulation.

``make check-scan-shift-grebe_eco`` traced all 37 chains through the gates
and shifted them (37 of 37, 45,166 scan flops). Its first attempt stopped at
the 1,200 s limit of the simulation build, with the machine loaded by the ECO's
sign-off; the second build took 18 minutes at a light load.

On the same build, ``--only mutants,coverage`` on the ECO's configuration
passed both: coverage 5 of 5 items (one point left out in each of the two
excluded default arms) and mutants 2 of 2 items, with the same three
survivors at the top as release 1.0 (95, 97 and 98), which the patch does not
touch.
