# Top level: its own logic and SRAMs, and four copies of the hardened channel partition

# Design
export DESIGN_NAME = grebe
export DESIGN_NICKNAME = grebe
export PLATFORM = asap7
export FLOW_VARIANT = base
export SYNTH_NETLIST_FILES ?= build/grebe/synth/grebe.v
export SDC_FILE ?= constraints/grebe.sdc
export MANUFACTURING_RULES ?= build/rules/manufacturing_rules.tcl
export CHANNEL_VIEWS ?= build/grebe_channel/layout/results

# Libraries
# The partition comes as its abstract and one timing view for each corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(CHANNEL_VIEWS)/grebe_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(CHANNEL_VIEWS)/grebe_channel_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(CHANNEL_VIEWS)/grebe_channel_typical.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CHANNEL_VIEWS)/grebe_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CHANNEL_VIEWS)/grebe_channel_slow.lib

# DFFHQx4 has no scan twin, and the platform would otherwise reset this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The register files have no GDS of their own, and the partition's GDS is merged into the top's.
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS ?= $(CHANNEL_VIEWS)/6_final.gds

# Floorplan
# Four partitions stand abreast on the south edge, their pitch computed by top_macros.tcl from the
# partition's width, below a band for the top's own logic and SRAMs. doc/flow.rst derives the size
# for the first partition outline of 97.47 x 194.94 um.
export DIE_AREA = 0 0 409.05 260.28
export CORE_AREA = 0.54 1.08 408.51 259.2
export FASTROUTE_TCL = flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Macros and pins
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/scripts/tapcell.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
export PDN_TCL = flow/scripts/top_pdn.tcl
export POST_PDN_TCL = flow/scripts/top_grid_finish.tcl

# Placement
# The top's cells fill a quarter of the free core, so a low target density spreads them along the band.
export PLACE_DENSITY = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = flow/scripts/padding.tcl
export POST_GLOBAL_PLACE_TCL = flow/grebe/global_place.tcl
export PRE_RESIZE_TCL = flow/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = clk:32-35 pclk:36

# Each of the four core chains takes a strip about 100 um wide, so a chain ordered by height alone zigzags
# across 50 um between neighbours and fills the band's horizontal tracks. It crosses bands of 8 rows instead.
export SCAN_BAND_ROWS = 8

# Clock tree
# The partitions' timing views give their internal latency as clock tree paths, which the tree builder
# takes as the insertion delay of their clock pins, so it drives those pins early. As in the partition,
# our own hook repairs after the tree, once the constraints have been read again, so that the port budgets
# count from the built tree.
export PRE_CTS_TCL = flow/scripts/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/top_cts_repair.tcl

# Hold margins in ps
# Behind the tree every end is repaired to 5 ps, and on the extracted routes to 10 ps, because sign-off read
# the top's worst hold 5 ps below the flow's own figure (+1.8 against +6.7 ps, a port input at the fast
# corner). The repair at global routing pads no end that meets hold, as in the partition.
export TREE_HOLD_MARGIN = 5
export ROUTED_HOLD_MARGIN = 10
export HOLD_SLACK_MARGIN = -0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/vt_recovery.tcl
export SLVT_SHARE = 24
export SLVT_RECOVERY_SLACK = 25
export POST_DETAIL_ROUTE_TCL = tools/hooks/top_route_repair.tcl

# Finish
export PRE_FINAL_REPORT_TCL = flow/scripts/top_final_report.tcl
