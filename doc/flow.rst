Grebe-MSC layout flow
=====================

The layout runs the stock OpenROAD-flow-scripts makefile at both levels, with
our own hook scripts for everything that the design decides: the outline,
macro and pin placement, the power grid, the manufacturability rules and scan.
Each stage starts from the saved database of the stage before, and the root
``Makefile`` redoes a stage only when the content of its inputs changes. Which
tool runs each step is listed in ``tools/README.rst``. The settings of each
level are in ``flow/grebe_channel/config.mk`` and ``flow/grebe/config.mk``.
The hooks are in ``flow/scripts``, except the three that need the router's
own commands (the clock layers at both levels and the repair on the routes at
each level), which stand in ``tools/hooks``.

The partition ``grebe_channel`` is built first. Its finished database gives
the abstract and the timing views that the top ``grebe`` reads in place of the
partition's netlist (``make views-grebe_channel``), and its GDS is merged into
the top's. The views come from the finished database by default. With
``CHANNEL_ABSTRACT_SOURCE=3_place`` they come from the placed partition, so
that the top can be placed before the partition is routed, but the top's GDS
still needs the finished partition.

.. image:: images/grebe_placed.png
   :alt: the placed top, with the four partitions abreast below the band

``make images`` draws the pictures in ``doc/images`` from each level's
placed and finished DEF with ``flow/scripts/layout_image.tcl``. It reads the
saved DEF files and builds no layout, so a missing DEF fails it. The GUI
draws each picture in passes (cells, routes, blockages, clock), which
ImageMagick stacks. Fill and tap cells and the supply nets, the M8 and M9 grid
included, are left out. The present pictures come from run 31, and are the same files as run 30's.

Stages and hooks
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - flow step
     - our scripts
   * - floorplan
     - ``2_1_floorplan``
     - ``dont_use.tcl`` before, ``routing_layers.tcl`` (signal and clock
       layers), ``scan_swap.tcl`` after
   * - macros and pins
     - ``2_2_floorplan_macro``
     - ``channel_macros.tcl`` or ``top_macros.tcl``, then ``channel_pins.tcl``
       or ``top_pins.tcl``
   * - taps
     - ``2_3_floorplan_tapcell``
     - ``tapcell.tcl``
   * - power grid
     - ``2_4_floorplan_pdn``
     - ``channel_pdn.tcl`` or ``top_pdn.tcl`` with ``m6_straps.tcl``, then
       ``grid_finish.tcl`` (``m6_vias.tcl``, ``reserved_tracks.tcl``), which
       the partition runs from ``channel_grid_finish.tcl`` between its M6
       strap ends and ``sram_supply.tcl``
   * - placement
     - ``3_1`` to ``3_5``
     - ``padding.tcl`` before each placement step, ``scan_stitch.tcl`` after
       global placement (in the partition from ``port_registers.tcl``, which
       first moves the PHY output registers onto their pins, and at the top
       from ``flow/grebe/global_place.tcl``, which then gates the chain
       outputs), ``place_repair.tcl`` (setup repair and SLVT recovery) after
       detailed placement
   * - clock tree
     - ``4_1_cts``
     - ``cts_setup.tcl`` before, ``cts_repair.tcl`` after in the partition,
       ``top_cts_repair.tcl`` (a delay buffer, then ``cts_repair.tcl``) after
       at the top
   * - global routing
     - ``5_1_grt``
     - ``routing_layers.tcl``, ``route_setup.tcl`` (padding and
       ``tools/hooks/clock_layers.tcl``) before, ``vt_recovery.tcl`` after
   * - detailed routing
     - ``5_2_route``
     - ``tools/hooks/route_repair.tcl`` after in the partition,
       ``tools/hooks/top_route_repair.tcl`` after at the top
   * - fill, final report and GDS
     - ``5_3_fillcell``, ``6_1_fill``, ``6_report``, ``6_final``
     - ``top_final_report.tcl`` before the top's final report
   * - views of the partition
     - on ``3_place`` or ``6_final``, one corner a session
     - ``abstract.tcl``
   * - reports
     - on any saved stage
     - ``report_timing.tcl``, ``top_timing.tcl`` and ``top_clock_skew.tcl``
       (``make corners-grebe``), ``check_floorplan.tcl``,
       ``flow/rules/count_exceptions.tcl``, ``layout_image.tcl``
   * - bump points of the top
     - by hand, on a DEF of the top
     - ``top_bumps.py``

The manufacturability rules are generated before the first stage by
``flow/rules/make_rules.tcl`` from the kit's LEF files into
``build/rules/manufacturing_rules.tcl``, which is never committed.

Partition floorplan
-------------------

The partition is a 2:1 rectangle, so that requests enter at the north edge and
commands leave at the south edge after running the length of the block. Its
core is a whole number of 0.27 um steps wide and twice that tall, which keeps
both edges on the site and row grid. The die adds 0.27 um at the sides and
0.54 um at the ends, so die and core are both exactly 2:1.

Starting utilization is counted as sign-off counts it: cells, taps and SRAMs
over the core, on the scan-inserted netlist at the floorplan. The target is
57%. The floorplan check prints the core that would give 57% from the
netlist in hand, with the taps kept at their share of the core, and the
outline in ``config.mk`` is set from that line.

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
   * - standard cells after the scan swap
     - 9,950
   * - taps and end caps
     - 73
   * - two backlog SRAMs (8.36 x 33.6 um)
     - 562
   * - total
     - 10,585
   * - core of 357 steps, 96.39 x 192.78 um
     - 18,582
   * - utilization
     - 57.0%
   * - with one site of padding beside about 40,000 cells and the 2 um SRAM
       halos
     - 64.2%

The synthesized netlist of that size has about 70,000 cells and 9,500 flops, and
the die was 97.47 x 194.94 um. The table keeps the figures of that first
outline, and the top's derivation below gives both. The outline now is a die
of 95.58 x 191.16 um, 18,271 um², the largest 2:1 die on the site and row
grid within the specification's limit of 18,272 um². Its core is 352 steps,
95.04 x 190.08 um. The netlist of release 2.2 has 66,072 cells and starts at
57.8% on that core (65.3% with padding and halos), and the check's line asks
for a core of 95.58 x 191.16 um. A netlist about 1.5% larger would leave the
check's band of one point, and the outline has no room left to follow it.

The two backlog SRAMs stand upright in the north corners, flush with the core
edges, so that no short row remains beside them. The register file has all its
pins on its west edge, on M4, so the west copy (the read backlog) is mirrored
and both pin edges face the centre. Each SRAM's origin stays on the M4 track
grid, which leaves its top edge up to 0.05 um below the core edge. Each pin on
M4 ends 24 nm short of one of the register file's own supply stripes, and a
via to M5 whose M4 enclosure reached past the pin's inner end broke the
spacing to that stripe. ``channel_macros.tcl`` therefore moves each SRAM in
from its core edge, by less than one M5 pitch, until an M5 track lies just
outside its pin edge, so that the via's enclosure covers only the outer half
of each pin (the read backlog stands at x = 0.28 um and the write backlog
ends at 95.26 um). Rows are cut
2 um around each SRAM, and row pieces narrower than 14 um are dropped because
they would get no tap.

.. image:: images/grebe_channel_placed.png
   :alt: the placed partition, with the two backlog SRAMs in its north corners

Pins are placed by interface with region constraints on port-name patterns.
All 399 of them are on M5.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``clk``
     - north
     - the middle of the north edge, where the top's tree ends
   * - ``scan_in[n]``, ``scan_out[n]``
     - north
     - one pair over each eighth of the edge, the strip that chain n covers
   * - ``cfg_*``
     - north
     - west half, between the read backlog and the clock pin
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``req_*``, ``crd_*``,
       ``ord_*``, ``cpl_*``, ``sts_*``
     - north
     - east half, in that order from the clock pin, up to the write backlog
   * - ``phy_row_*``, ``phy_col_*``
     - south
     - the middle two thirds of the south edge

Partition power grid
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps, the VSS strap 2.7 um east of the VDD strap
     - 0.12
     - 5.4
   * - M6
     - single-track straps, VDD and VSS on the two free tracks after a
       reserved one, from core edge to core edge
     - 0.032
     - 2.688
   * - M7
     - straps, which are the partition's supply pins, and a pin over each
       SRAM's M5 straps that lie off them
     - 0.544
     - 10.8

Each M5 strap meets every rail of its net with a stack of vias from M2 to M5.
The stacks take one cut a level, on the M3 and M4 tracks, so that a strap
column loses one M3 and one M4 track to each stack rather than three and two.
The VDD and VSS straps stand half a pitch apart, so that no column of gcells
loses the tracks of both nets.

A wide M6 strap would need more spacing than the gap between reserved tracks
leaves, so the M6 straps are single-track wires, about 72 of each net.
pdngen finds no via of the kit that fits where a 0.12 um M5 strap crosses a
0.032 um M6 strap, because the kit's via reaches along M5 beyond the
crossing. The grid script adds the kit's plain M5 to M6 via after pdngen, two
cuts per crossing (``m6_vias.tcl``). Because pdngen does not see those vias,
it trims every M6 strap at its last M7 via. That left the outermost M5 straps,
the ones over the SRAMs, with no way up, and the write backlog's VSS 170 mV
low at sign-off (run 14), so ``channel_grid_finish.tcl`` first runs every M6
strap out to both core edges. The M6 to M7 vias take a cut pitch of 0.08 um,
above the 0.078 um that the deck's V6 spacing needs. The SRAMs' M4 supply
pins join the M5 straps that cross them. Each SRAM has two VDD straps and one
VSS strap across its pins (a second VSS strap lies on the read backlog's edge
and gets no via). An SRAM draws its whole current through those three straps,
and from each of them the current ran about 1 um along single-track M6 straps
to the nearest M7 strap, which put the read backlog's VSS at 1.36% of drop
(run 16). ``sram_supply.tcl`` therefore gives each of these M5 straps an M7
strap of its own over the SRAM, of the same width as the others because the
kit allows M7 only in its table of widths, joins it to each M6 strap that
crosses it, and makes it a supply pin. The partition so has 13 VDD and 12 VSS
pin shapes on M7.

pdngen draws each M4 to M5 via on an SRAM pin as tall as the pin, 96 nm, an
even multiple of M4's width that rule M4.W.3 forbids wherever the pin itself is
not drawn. The partition's own sign-off draws the SRAM as its LEF pins, which
cover the via, but the top's GDS holds the partition's SRAMs as empty cells,
and the top's sign-off counted 214 markers there (S4).
``sram_pin_vias.tcl`` therefore replaces each of these vias with one whose M4
is one track high and reaches 11 nm beyond the cuts, as the top's own SRAM
vias do.

The M5 pattern starts 0.81 um inside the west core edge, which puts a VDD
strap 0.58 um inside the write backlog's pin edge. With that strap 0.34 um
inside, the router reached one pin from an M5 track further in, and the via's
M4 enclosure touched the register file's own VDD stripe. The
pattern leaves the rows east of the last VSS strap 5.13 um of rail to it,
against at most 3.51 um at any other edge, and the partition's worst VSS drop
lay there (1.03% in S5, under the east SRAM). One more VSS strap 0.57 um
inside the east edge shortens that run.

Top floorplan
-------------

The four partitions stand abreast on the south edge in the same orientation.
Their x origins are a multiple of 0.192 um, the common pitch of the M4 to M7
tracks, so each partition pin lies on a track of the top. Their y origin is
8.64 um, a multiple of both the row height and three M6 tracks, so that rows
and reserved tracks line up across the hierarchy. The partition pitch is the
smallest multiple of 0.192 um that leaves a channel of at least 6 um.
``top_macros.tcl`` computes it from the partition's LEF and stops if four
partitions at that pitch do not fit the core.

The die of 409.05 x 260.28 um was sized for the first partition outline of
97.47 x 194.94 um. That outline gave a pitch of 103.488 um (channels of
6.018 um), put the last partition flush with the core's east edge and left a
band of 55.62 um. The die has not changed since, and the committed partition
of 95.58 x 191.16 um divides it as follows.

.. list-table::
   :header-rows: 1

   * - direction
     - parts (um)
     - total (um)
   * - width
     - margin 0.54, partitions from 0.576, four of 95.58 at a pitch of
       101.76 (channels of 6.18), core east of the last partition 7.074,
       margin 0.54
     - 409.05
   * - height
     - margin 1.08, rows for the PHY port buffers 7.56, partition 191.16,
       band for the top's logic and SRAMs 59.40, margin 1.08
     - 260.28

Rows are cut 2 um around every macro, and row pieces narrower than 14 um are
dropped, so neither the channels nor the 7.07 um east of the last partition
hold rows. Every net that reaches the rows below the partitions comes from the
partition directly above, so the partition row needs no routing margin at its
ends. The top's PHY ports sit on the same M5 track as the partition pin that
drives them, straight below it, with the port's buffer in the rows between.

The band is set by routing rather than by area. It holds about 24,200 um² of
core, and the top's own cells took 5,369 um² of it in run 26. The upright
SRAMs in its middle block M1 to M4 over 33.6 um of its height, and every wire
between the west and the east half of the top must pass them. With a band of
39.4 um, which left 5.8 um below the SRAMs, global routing of the placed top
overflowed by 14,391 tracks around them. A band of 55.6 um over the first
outline left 22 um below them, and the overflow fell to a few dozen tracks.
The committed band of 59.4 um leaves 25.8 um, and the last tracks of overflow
came from the scan chains (see Scan below).

The stream-table ways stand in the middle of the band, flush with the core's
north edge and about 20 um apart, way 0 mirrored on the west and way 1
upright on the east, so that their pin edges face each other across the
stream-table logic. The prefetch queue stands 20 um east of way 1. The
register file's pins lie on its west edge at M4 pitch from its origin, so each
y origin stays on the M4 track grid. A via to M5 whose M4 enclosure reaches
past a pin's inner end breaks the spacing to the register file's own supply
stripe, as in the partition, so ``top_macros.tcl`` moves each SRAM by at most
half an M5 pitch (24 nm) until an M5 track lies just outside its pin edge.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left corner (um)
   * - ``u_channel0`` to ``u_channel3``
     - R0
     - (0.576, 8.64), (102.336, 8.64), (204.096, 8.64), (305.856, 8.64)
   * - ``u_stream_way0.u_macro``
     - MY
     - (186.137, 225.6)
   * - ``u_stream_way1.u_macro``
     - R0
     - (214.535, 225.6)
   * - ``u_prefetch_queue.u_macro``
     - R0
     - (242.903, 225.6)

Pins are placed by interface, with region constraints on the north edge.
All 608 signal pins are on M5, 468 on the north edge and 140 on the south
edge. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - place
   * - ``phy_*``
     - 140
     - south
     - each bit on the M5 track of the partition pin that drives it
   * - ``clk``
     - 1
     - north
     - the middle of the north edge (x = 204.54 um)
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 3
     - north
     - 1 to 3 um east of the clock pin, because they fan out to all four
       partitions
   * - ``s_axi_ar*``
     - 52
     - north
     - from the middle of partition 1 to 1 um west of the clock pin
   * - ``s_axi_aw*``
     - 52
     - north
     - from 3 um east of the clock pin to the middle of partition 2
   * - completion and scan bits of channel c (``cpl_*`` slice c,
       ``scan_in[8c+7:8c]``, ``scan_out[8c+7:8c]``)
     - 65 each
     - north
     - over partition c, on the half nearer the middle for channels 0 and 3
       and on the outer half for channels 1 and 2
   * - ``apb_*``, ``pclk``, ``presetn``
     - 90
     - north
     - over the west half of partition 0
   * - ``scan_in[36:32]``, ``scan_out[36:32]``
     - 10
     - north
     - over the east half of partition 3

No pin lies above an SRAM or its halo. ``top_pins.tcl`` stops on a port that
belongs to no group of the table.

Top power grid
--------------

The top is fed from flip-chip bumps on its M9 straps, which are its supply
pins, and feeds the partitions from M8. Below M8 the grid covers only the core
outside the partitions, which is the band and the rows below the partitions.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps, the VSS strap 2.7 um east of the VDD strap
     - 0.12
     - 5.4
   * - M5 over each SRAM
     - straps, the VSS strap 0.896 um east of the VDD strap
     - 0.12
     - 1.8
   * - M6
     - single-track straps as in the partition
     - 0.032
     - 2.688
   * - M7
     - straps, each right over the M5 strap of its net
     - 0.544
     - 5.4
   * - M8
     - horizontal straps over the whole die, VSS 2.6 um above VDD
     - 1.6
     - 5.4
   * - M9
     - upright straps over the whole die, VSS 2.6 um east of VDD, which are
       the supply pins
     - 1.6
     - 5.4

Current from M7 down to M5 passes through the single-track M6 straps, at
about 12 ohm per um, so each M7 strap stands right over the M5 strap of its
net. Each register file draws about 8 mA. Its M4 supply pins join M5 straps at
a third of the core pitch, which cross three times as many M6 straps as the
core's straps alone. That grid covers the SRAM only, and the core's straps
stop at its halo, where the rails of the cut rows end.

The grid of runs 20 to 23 had M7 straps at 10.8 um, 0.7 um or more from the
M5 straps of their net and none over way 0, and M8 and M9 at 10.8 um. The
SRAMs' current then ran along the M6 straps, and sign-off read a static drop
of 4.85% on VDD and 4.40% on VSS at way 0 (run 22). Run 24 put the M7 straps
over the M5 straps at 5.4 um, added the denser M5 straps over the SRAMs and
brought M8 and M9 to 5.4 um, and sign-off then read 1.47% and 1.01%. The three
changes were made together, so their separate shares were not measured.

On M5 and M7 VSS stands half a pitch from VDD, as on the partition's M5, so
that no gcell column loses the M4 tracks under the via stacks of both nets.
With VSS 0.9 um from VDD, global routing ended 2 tracks over in the gcell column
beside a strap. M8 and M9 carry no signals, and each rail covers about 30% of
both layers. The vias take a cut pitch of 0.08 um from M6 to M7 and 0.114 um
from M8 to M9, because the deck's V6 and V8 spacings need more than pdngen's
default.

The partitions' supply pins are their M7 straps, 9 of each net at 10.8 um
over the whole height and 4 VDD and 2 VSS over their SRAMs. A macro grid on
the partitions adds an M7 to M8 via wherever an M8 strap of the top crosses a
pin of its net, so each full-height pin meets about 35 M8 straps. None of the
core grid's layers below M8 enters a partition.

Sign-off's static drop feeds the grid at bump points, which
``flow/scripts/top_bumps.py`` reads from a DEF of the top and writes into the
``[power]`` table of ``signoff/grebe.toml``. Each rail's bumps stand on a
50 um grid centred on the die, VSS 25 um from VDD in x and y, and a bump is
kept only where its whole 16 um pad lies on the die. A bump feeds every M9
strap of its net that lies wholly under its pad, at the pad's centre row, which
is two or three straps. On the committed die each rail has 40 bumps in five
rows of eight, with 105 feed points on VDD and 110 on VSS. The section names
its generator, and it must be written again whenever the die or the M9 straps
change, for example::

    python3 flow/scripts/top_bumps.py build/grebe/layout/results/6_final.def signoff/grebe.toml

Manufacturability rules
-----------------------

The generator takes the three rules as the specification states them, checks
their layers against the technology LEF, reads the M6 pitch and width from it,
and lists every core cell master of the kit's cell LEFs with five or more pins
that are not supplies (the clock pin counts, so scan flops are included).

.. list-table::
   :header-rows: 1

   * - rule
     - applied in the flow
     - counted by ``count_exceptions.tcl``
   * - clock nets above the leaves on M5 and up
     - clock layer range M5 to the top routing layer, set at the floorplan,
       which global routing takes for every clock net that reaches no clock
       pin. A clock gate's clock pin counts as one there, so the nets that
       feed only buffers and clock gates get M5 and M6 by name, in
       ``tools/hooks/clock_layers.tcl``. The tree is built without its
       double-spacing rule, whose wires fit between no two reserved M6
       tracks.
     - a range that starts lower, and a net that reaches no register or
       macro clock pin with more wire below M5 than its via stacks need
       (0.2 um a pin, at least 1 um a net)
   * - one site of padding beside every cell with five or more signal pins
     - placement padding on those masters before every placement step
     - a placed cell of those masters with less than one free site on a side
   * - one M6 track in three over the partitions stays empty
     - in the partition, a blockage on every third M6 track over the die; at
       the top, the same tracks over the whole partition row, channels
       included
     - a reserved track without a blockage, any wire or strap on one, and
       in the partition's abstract any M6 shape within 0.048 um of one

The partition's abstract leaves the reserved tracks open (see Partition
views below).

Placement
---------

Global placement is timing-driven and routability-driven, at a target
density of 0.68 in the partition (just above its density with padding) and
0.40 at the top, whose cells fill only about a quarter of the free core and
would otherwise crowd the middle of the band. The stock flow repairs setup
only after the clock tree. ``place_repair.tcl`` repairs the placed netlist
with ideal clocks after detailed placement and legalizes it again with the
same padding, so that the tree is built on logic that meets the period. The
floorplan check holds the SLVT share that this repair leaves to the limit of
a quarter of the cells.

Scan
----

Scan flops are swapped in after the floorplan and stitched after global
placement. ASAP7's scan flops have only QN, like the DFFHQN flops that
synthesis maps to, so each swap keeps the function and the chains invert. The
first stage of every synchronizer stays a plain flop, so no chain holds or
ends on one. The reset synchronizers' flops have an asynchronous clear, and no
ASAP7 scan flop has one, so the second stage of each keeps its flop and gets a
scan mux in front of D, an AO22 with an inverted ``scan_en``, and the chain
enters at the mux. Test mode holds the clears inactive, so in shift these
flops shift like the others, and only the six first stages are left out of
scan.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
   * - ``grebe_channel``
     - 8 on ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - ``grebe``
     - 4 on ``clk``, 1 on ``pclk``
     - bits 35 to 32 and bit 36

The flops of each clock are cut into equal strips by x, one chain to a strip.
Each chain runs south down the west half of its strip and back north up the
east half, so both ends lie near its pins on the north edge. A shift path
between flops behind different clock gates shares the tree only up to the two
gates, so it takes the skew and the derate of both gated branches and often
needs hold buffers. In the partition each step of a sweep therefore takes,
among the next 48 flops, the one nearest to the last, where a flop behind
another gate counts 4 um further away (``SCAN_ORDER_LOOKAHEAD``,
``SCAN_ORDER_GATE_PENALTY``). On the placement of run 12 that halved the
links between gates (4,191 to 2,072) and shortened the scan wire from 22.4 to
17.9 mm. A chain starts behind the scan-in port's buffer and ends in front of
the scan-out port's buffer.

The RTL gates every top scan output with ``scan_en``, but the tails of the
top's own chains are constants until the stitch, so synthesis removes their
gates. ``flow/grebe/global_place.tcl`` therefore runs the stitch and then puts
an AND2 gate (``scan_out_N_gate``) between each of the top's own chain tails
and its port buffer, with its second input on the buffered ``scan_en``. The
floorplan check traces the chains through these gates. The partitions' scan
outputs keep the RTL's gates, which act on real nets at the top.

At the top each of the four ``clk`` chains takes a strip about 100 um wide.
Ordered by height alone, a half strip zigzagged up to 50 um between
neighbours, and scan connections made half of the nets in the 5 gcell edges
that ended over capacity (run 20). With ``SCAN_BAND_ROWS = 8`` each half strip
is cut into bands of 8 rows (2.16 um), and the chain crosses each band west to
east and the next one back. The global wirelength fell from 540,178 to
453,632 um and the overflow to 0 (run 22). The top's own scan ports stand
together over the east half of partition 3, so a chain whose strip lies
further west reaches them across the band at both ends.

The partitions' chains are not stitched again at the top. The RTL wires
``scan_in[7:0]`` and ``scan_out[7:0]`` of partition c to bits 8c+7 to 8c of
the top's scan ports, which stand over that partition. Those paths hold only
buffers, the ports' own and those that the hold repairs add. In the functional
mode the scan inputs carry the core ports' budget of 400 ps, and the worst
ends of the top's two timing misses in the flow lay on these paths (hold from
``scan_in[1]`` into partition 0 in run 20, and setup from a partition's scan
output in runs 25 and 29). The path from a partition's last chain flop to a
top scan output spends both levels' output budgets, and nothing reads
``scan_out`` outside shift, so in functional use the top's scan outputs take
the 11 core cycles of the shift period (setup multicycle 11, hold at the
launching edge), as the interface specification allows. Release 1.1 gates
every scan output with ``scan_en`` instead, so that exception is gone (see
Release 1.1 below).

Clock tree and routing in the partition
---------------------------------------

The tree is built with the stock builder. The flow's own repair after it reads
the constraints again with the tree in place, because the port budgets count
from the registers' mean clock arrival, and then repairs setup and repairs
hold to 5 ps at the ends that miss it. Global routing repairs setup on the
global routes, and hold only where it misses by more than 20 ps, because
that repair pads hundreds of ends that meet hold narrowly and their routes
took the last tracks of overflow. After it, SLVT cells with 25 ps or more to
spare go back to LVT until 24% of the cells are SLVT, and the same recovery
runs after the setup repair of placement.

After detailed routing, ``tools/hooks/route_repair.tcl`` extracts the routes,
reads the constraints again on the routed tree, repairs setup to 10 ps and
hold to 9 ps, and routes the touched nets again. Sign-off reads each corner in
a session of its own and measures the port budgets on that corner's own mean
arrival. The flow, with both corners loaded, once read 8.4 ps more setup slack
on a PHY output than that (run 14), hence the 10 ps. Sign-off's own
extraction reads hold 2 to 3 ps below the flow's, and the top's flat timing
reads hold inside a partition 4 to 6 ps below the partition alone, hence the
9 ps.

.. image:: images/grebe_channel_routed.png
   :alt: the finished partition with the SRAMs in the north corners, beside a piece of its M6 tracks

The routed partition of run 30 is drawn with its cells and its M2 to M6
wires faint, so that the two backlog SRAMs stand out in the north corners.
The white box marks the piece on the right, 4 x 8 um of the window logic
drawn at 8 nm a pixel with its cells and M6 alone. The M6 wires (cyan) take
two tracks of every three, and the third is the reserved track, whose routing
blockage is drawn in orange.

``report_timing.tcl`` times a saved stage at one corner a session. With
``TIMING_SDC_FILES`` it reads the committed constraints of a mode as sign-off
does, for example::

    TIMING_SOURCE=6_final TIMING_CORNER=fast \
    TIMING_SDC_FILES="constraints/grebe_channel_shift.sdc"

Clock tree and routing at the top
---------------------------------

The top's tree starts at ``clk`` in the middle of the north edge and drives
the top's registers, its SRAMs and the four partition clock pins. It is built
with the stock builder and the partition's settings (``cts_setup.tcl``). The
partitions' timing views give their internal latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, 266 to 386 ps
at the slow corner and 139 to 225 ps at the fast one in run 33.
The builder takes these as the insertion delay of the partition pins and
drives the pins early, so no setting of ours is needed. Its own skew figure
counts the partition pins themselves, not the flops behind them, so it is not
used. The SRAMs' clock pins hang on the register tree behind the wrapper's
clock gates, which are leaves of that tree, so they arrive after the
registers (a mean of 359.5 against 334.3 ps at the slow corner in run 24).

The builder evens the partitions' flops with the top's registers at the fast
corner. From the fast to the slow corner the partitions' internal latency
grows by a factor of 1.8 and the top's tree by 1.6, so at the slow corner the
partitions' flops ran 41 ps after the top's registers (means of 424 against
383 ps, run 25). The port budgets count from the top's registers, so those
41 ps came off every partition output to a top port, and the partitions' scan
outputs missed setup by up to 14.4 ps. ``top_cts_repair.tcl`` therefore puts
one ``BUFx4`` ahead of the register tree's trunk once the tree is built. The
trunk is every load of the root buffer that drives no partition. The new net
is marked as a clock net like the tree's own, so that global routing gives it
the clock layers. The buffer moves every top register and SRAM 31 ps later at
the slow corner and 16 ps at the fast one (run 26, routed), which leaves the
two means 7 ps apart at the slow corner and 17 ps at the fast one. The top's paths into
the partitions had 175 ps of setup to spare at the slow corner, and the
partitions' outputs into the top's flops 22 ps of hold at the fast corner, so
both could give up the difference.

``top_clock_skew.tcl`` measures the core clock across the hierarchy. It takes
the top's registers and SRAM clock pins from the tree as built, and a
partition's flops at its clock pin's arrival plus the least and greatest
internal latency of its view at the pin's slew. Derates are left out, so that
the figures are those of the tree itself. Run 26 gives 56.3 ps at the slow
corner and 46.7 ps at the fast one, against the specification's 120 ps.

After the tree, ``cts_repair.tcl`` runs as in the partition. It reads the
constraints again with the tree in place, repairs setup and repairs hold to
5 ps at the ends that miss it. The delay buffer goes in before that repair, so
the repair sees the final tree.

Global routing keeps the clock nets above the leaves on M5 to M7, with the
same hook as the partition (the rule script found 57 such nets in run 26).
The repair at global routing mends hold only where it misses
(``HOLD_SLACK_MARGIN = -0.1``) and pads no end that meets it. The SLVT
recovery then runs with the partition's settings (24% and 25 ps), but the
top's repairs leave far fewer SLVT cells (9.4% after global routing in
run 26), so there it changes no cell.

After detailed routing, ``tools/hooks/top_route_repair.tcl`` extracts the
routes, repairs hold to 10 ps at the ends that miss it, keeps the padding of
rule (b) on the new cells and routes the touched nets again. It does not
repair setup. The margin is 10 ps because sign-off read run 22's worst hold at
+1.8 ps against the flow's +6.7 ps, on a port input whose capturing flop is
clocked 30 ps after the mean arrival that the budget counts from. Note that
the flow times its own mode, in which ``scan_en`` and ``test_mode`` are free.
Up to run 28 they took the 400 ps of a functional input, which cannot be met
after the tree into the ``pclk`` flops of the APB bridge or into the
partitions' ``scan_en`` pins, so the repairs chased misses that no sign-off
mode has (-77 ps in run 24). The flow now appends a file of its own at each
level (``constraints/LEVEL_test_inputs.sdc``): ``scan_en`` has the 11 core
cycles of the shift period, to the ``pclk`` flops too, and ``test_mode``,
which is static, is cut. Both sign-off modes hold the two inputs by case
analysis and do not read that file.

Filler and decap cells then fill the free sites, and no metal fill is added
(``6_1_fill`` passes the routed database on). The platform gives M8 and M9 no
resistance, and the supply analysis of the final report would stop on the
top's straps, so ``top_final_report.tcl`` first gives them the values of the
kit's extraction rules (8.4e-3 and 8.9e-3, in the units of the platform's
table). Sign-off measures the static drop on its own. The GDS merge takes the
partition's finished GDS for the four partitions (``ADDITIONAL_GDS``), and
the register files, which have no GDS of their own, stay empty cells. pdngen
names a generated via by its layers and cuts, so both grids made vias of one
name with different enclosures, and the merge joined the two cells (29,941
markers and one LVS short in S2). ``top_via_names.tcl`` therefore copies every
via of the top's grid under the prefix ``grebe_`` after pdngen, and the
finishing step compares every cell of the partition in the merged GDS with
the partition's own GDS (``check_merged_gds.py``) and fails on any
difference.

``make corners-grebe TIMING_SOURCE=5_route`` times a saved stage of the top at
both corners and in both modes, one corner a session, with each mode's
committed constraints and the partitions timed by their views. Routed stages
are extracted. It ends each corner with the skew report.

.. image:: images/grebe_routed.png
   :alt: the finished top, its cells, SRAMs and clock tree in the band above the four partitions

The routed top of run 30 shows its own cells and M2 to M7 routes in the band,
with the three SRAMs outlined in white. Each partition is drawn from a picture
of the finished partition at the same scale, dimmed. The clock tree is
followed from the ``clk`` port in the middle of the north edge and
highlighted in yellow, and the nets from the port through two buffer levels
to the four partition clock pins are drawn over it in red.

Partition views
---------------

``abstract.tcl`` writes the LEF and one Liberty view per corner, each corner
in its own session with only that corner's libraries loaded. With several
corners loaded, the fast view got the slow clock-to-output. The constraints
are the stage's own without their ``set_driving_cell`` lines, because the
timing model would otherwise count the clock port's driver into every arc.
Views of a routed stage use extracted parasitics, those of the placed stage
estimated ones. The partition's insertion delay stays in the clock pin's arcs,
and its source latency is set to 0.

The reserved M6 tracks stay open in the abstract. ``abstract.tcl`` drops the
partition's own blockages on them before the LEF is written, and then
replaces the M6 obstruction with 996 strips that leave 0.096 um open around
every reserved track. The rule script checks the LEF with ``RULES_ABSTRACT``.

Floorplan check
---------------

``check_floorplan.tcl`` holds the placed design and the level's settings to
the floorplan and scan targets. It prints one line for each check and exits 1
if any fails or cannot be made.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - scan swap
     - no plain flop at the floorplan but synchronizer first stages
   * - utilization (partition)
     - 57% within 1 point at the floorplan; the density with padding and
       halos is printed beside it
   * - routing layers
     - signals up to M6 in the partition and M7 at the top, clock tree from
       M5, in the settings and in the database
   * - SLVT
     - at most 25% of the placed cells
   * - halos
     - no row and no cell within 2 um of a macro
   * - pin sides
     - PHY pins south, all others north; ``clk`` in the middle of the north
       edge
   * - macros (partition)
     - read backlog mirrored (MY) in the north-west corner, write backlog R0
       in the north-east corner, both flush with the core
   * - partitions and channels (top)
     - four abreast, one orientation, channels of at most 10 um
   * - macros (top)
     - stream-table ways facing each other, way 0 MY west of way 1 R0
   * - PHY ports (top)
     - each on the x of the partition pin that drives it
   * - scan chains
     - the stated number on each clock, traced from port to port through any
       buffers, lengths within one flop, no synchronizer first stage on a
       chain, every scan flop on one

The check was seen to fail on a copy of the placed partition whose read
backlog was turned back to R0: the macro and halo checks failed and the script
exited 1. It also failed the partition's utilization at 55.8% when a new
netlist came in smaller than the outline.

Timing exceptions
-----------------

Every exception of the constraints stands under a comment with its reason.
The table lists those that cut or widen paths inside one clock, which need a
proof or a testbench assertion. The others bound crossings between ``clk`` and
``pclk`` and the asynchronous resets, and sign-off's crossing check covers
their schemes.

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - proof or assertion
   * - multicycle 11 (hold 10) to ``scan_out[35:0]``
     - the top's functional constraints of release 1.0
     - none, so it was release 1.0's open item. Release 1.1 removes it, and
       the bench's scan-output monitor asserts in every run that each
       ``scan_out`` bit is 0 while ``scan_en`` is low
   * - multicycle 11 (hold 10) from ``scan_en``, and at the top its bound
       of 9.78 ns to ``pclk``
     - the flow's test-input constraints of both levels, which no sign-off
       mode reads
     - the assertion of the test inputs' rule in the scan shift test of each
       level's routed netlist (``tests/scan_shift_tb.sv``): at every change
       of ``scan_en`` the clocks are stopped, or the change comes no later
       than 0.4 ns (the constraints' input delay) after a rising edge, and
       the next rising edge comes no sooner than 9.78 ns after the launching
       one. It checks the test's own stimulus, which keeps the rule of the
       interface specification that the exception rests on; what a tester
       applies is outside the design. Sign-off holds ``scan_en`` constant in
       each mode, so the exception only steers the flow's repair
   * - false path from ``test_mode``
     - the flow's test-input constraints of both levels
     - the same assertion: ``test_mode`` changes only while the clocks are
       stopped, with no rising edge within 50 ns before or after the change

The assertion stands only in the scan shift test. The bench's shift at the end
of ``reset_core`` (release 1.1's patch) runs at the functional period and sets
``test_mode`` with the clocks running, outside the rule. It is a zero-delay
simulation that checks the scan-output gating and the return to functional
use, not the test inputs' timing.

Release 2.0: both levels from the sources
-----------------------------------------

Release 2.0 repairs four defects of the RTL (``README.rst``) and lays both
levels out again with the flow above, unchanged. Its sources hold the RTL,
bench and constraints of release 1.1 directly, so ``make`` builds no ECO. The
ECO of release 1.1 and the power work of release 1.2 below stay in the tree,
outside the build, and run at commit b7abd78.

Release 1.1: scan-output gating
-------------------------------

Release 1.1 changes one thing: each of the 37 scan outputs passes through an
AND gate with ``scan_en`` in front of its port buffer, so that it reads 0 in
functional use. Release 1.0 is left as it was. Its RTL, constraints and
scripts are not edited, and ``make`` still builds its databases. The change is
an ECO on 1.0's routed top.

``make eco-source`` copies ``rtl``, ``tb``, ``constraints`` and ``designs``
into ``build/grebe_eco/src`` and applies the patches in ``eco/`` in order: the
RTL (10), the testbench (20) and the functional constraints (30), which lose
the multicycle on ``scan_out``. ``flow/eco/design_json.py`` writes the ECO's
design file with its sources in that copy, and the patched RTL is synthesized
as the reference of the ECO's netlist.

``flow/eco/scan_out_gating.tcl`` reads 1.0's ``5_route.odb`` and finds
everything by query. For each ``scan_out`` port it takes the port buffer
that drives it and the net into that buffer (the chain's tail). The gate
replaces fill cells near the buffer that cover exactly its width and have fill
on both sides, so no site is left to fill again and the gate keeps clear of
the padding of rule (b). Its ``B`` input joins the nearest net of the
``scan_en`` buffer tree. Every start cell is then locked while the placer
checks the gates, the wires of the changed nets are removed, and incremental
global routing and detailed routing route them again. The stage stops if a
start cell has moved or a net is left unrouted. The ECO is then finished as
the top was, with the same settings (``flow/grebe_eco/config.mk``), which
merges the unchanged partition GDS.

Its sign-off configuration ``signoff/grebe_eco.toml`` includes the top's
limits unchanged. Its ``[frozen]`` table starts from 1.0's routed top and
keeps ports, pins, pin order, outline, clock tree, placement, netlist and
logic, except for the gates, the scan ports' logic and the port buffers whose
input the gates now drive. Its own goals are that no start cell moves and that
no more than 37 cells are added, and it records the nets routed again.

Release 1.2: power in the partition
-----------------------------------

Release 1.2 lowers the partition's power on the sustained workload without
touching its clock, function or abstract, so that the top of release 1.1 and
its floorplan stay as they are. The breakdown of release 1.1's partition
(``flow/power/power_breakdown.py`` on sign-off's per-instance power) showed
where it went: 3,725 of the 9,581 flops ran on the free clock and drew
5.20 mW of the 5.77 mW of all flops, although most of them change value in
well under one cycle in a hundred. The fixes therefore gate clocks, at the
registers that hold their value in most cycles, and change no logic that a
register sees. Each gate is an instance of ``grebe_clock_gate`` with its test
enable on ``scan_en``, and each enable is exactly the condition under which
the registers behind it can change, so that the registers load the same
values in the same cycles as before.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - enable
   * - retired-sequence table, 128 rows of 6 bits
     - one a row
     - a broadcast slot names the row, or reset
   * - window entry's beat count and starvation age (10 bits an entry)
     - one an entry
     - insertion, a column grant to the entry, or an age tick below 255
   * - age matrix, 2,016 pair bits
     - one for each pair of 8-entry blocks (36, in place of one)
     - either block takes an entry
   * - bank, bank group and channel timers, tFAW timers, recent-column counts
     - one a timer or count (84)
     - a load, a count that is not zero, or reset
   * - configuration captures (162 bits)
     - one
     - an input that differs from its copy, or reset

The patches stand in ``eco/`` as 40 to 44, with 45 adding the scan-output
monitor to the partition's design file, since release 1.1's bench uses it.
``make power-source`` applies release 1.1's patches and these to a copy under
``build/grebe_power/src``, as ``make eco-source`` does for release 1.1 alone.
The partition is then laid out again as the level ``grebe_channel_power``
(``flow/grebe_channel_power/config.mk``), with every setting of the released
partition but one: its pins. The released abstract stands four times in the
top, so every pin stays where release 1.0 put it. The pins are placed at the
floorplan from ``flow/grebe_channel_power/pins.tcl``, which
``flow/power/released_pins.py`` wrote from the released partition's routed
DEF, and the pin placer then finds nothing to place. A first layout that kept
the released pin script moved 372 of the 399 signal pins, because that script leaves the order
within each span to the pin placer (run 36).

The top of release 1.2 is release 1.1's top. ``make finish-grebe_power``
copies the ECO's finished database, DEF and netlist and writes the GDS again
with the new partition's merged in, and its sign-off configuration
``signoff/grebe_power.toml`` keeps everything of the top in its ``[frozen]``
table and counts the four partitions at release 1.2's power. Both 1.2
configurations take the settings that every release shares from
``signoff/grebe_channel.settings.toml`` and ``signoff/grebe.settings.toml``.

.. image:: images/grebe_channel_power_routed.png
   :alt: release 1.2's routed partition, drawn as release 1.1's, beside the same piece of its M6 tracks

Release 1.2's routed partition of run 36 is drawn as release 1.1's above
(``make images-power``), and ``images/grebe_power_routed.png`` shows the top
with it. The new gates are spread among the registers that they clock and do
not show at this scale.

The bench of release 1.1 ends ``reset_core`` with a scan shift and a reset of
both domains, and its own checkers stand down in between. In the partition's
gate-level runs the top is RTL and the partitions are netlists whose chains
the shift scrambles, and the top's RTL assertions fired on the scrambled
reports. ``eco/46`` has those assertions wait for the next reset once
``scan_en`` has been high, as they already wait for the first reset. It
touches only code that synthesis does not read, and the top synthesizes to
the same netlist, byte for byte.

Status
------

Run 31, the release run of 1.0, built both levels from a clean checkout of
2962b05 with an empty build folder, and the whole sign-off passed at both with
the release bars (S8 and S9). At the partition:
0 router violations, routed setup +11.3 ps at the slow corner and hold
+9.0 ps at the fast corner in the flow, +30.2 ps and +7.0 ps at sign-off, a
static drop of 0.66% and 0.72%, 23.9% SLVT and no rule exception. At the top:
routed setup +79.2 ps and hold +10.2 ps in the flow, +79.4 ps and +9.9 ps at
sign-off, a drop of 1.51% and 1.05% with the partitions' power counted, 3.7%
SLVT and no rule exception. Run 30 had given the same figures on the same
state. The records are ``runs/31-release.rst`` and
``runs/29-closure-of-both-levels.rst``.

Run 33 built release 1.1 from a clean checkout of 50d89a0. The partition
passed its whole sign-off again (S10) with every figure of run 31, and the
ECO passed its own (S12): 37 gates added, no start cell moved, 96 nets routed
again, 0 router violations, setup +79.4 ps and hold +9.9 ps as in the
released top, and the same drops. The released top's sign-off was stopped at
its start in that run for time (``runs/33-release-1.1-run.rst``). Run 35,
with the release bars on a clean checkout of 9c0fbd9, passed all three in one
run, the partition (S16), the released top (S17) and the ECO (S18), with the
same figures and the same netlists, and release 1.1 is declared from it
(``runs/35-release-1.1-signoff.rst``).

Run 37 built release 2.0 in the working tree: both levels from synthesis to
GDS with 0 router violations, the partition's whole sign-off passed (S21,
setup +20.9 ps and hold +6.4 ps, a drop of 0.53% and 0.72%, 19.03 mW), and
the top's slack groups gave +43.2 ps and +8.7 ps (``runs/37-release-2.0.rst``).
Run 38 added the gates on the top's own scan outputs and laid the top out
again at 9068caa. In the working tree the partition passed its whole
sign-off (S24), then the top (S25, setup +53.1 ps, hold +7.4 ps, drops of
1.51% and 1.05%, 107.93 mW for the block), and ``make checks`` passed all 11
checks (``runs/38-release-2.0-signoff.rst``). No release run from a clean
checkout has been made.
