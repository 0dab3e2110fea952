# Channel partition, hardened once and placed four times in the top

# Design
export DESIGN_NAME = grebe_channel
export DESIGN_NICKNAME = grebe_channel
export PLATFORM = asap7
export FLOW_VARIANT = base
export SYNTH_NETLIST_FILES ?= build/grebe_channel/synth/grebe_channel.v
export SDC_FILE ?= constraints/grebe_channel.sdc
export MANUFACTURING_RULES ?= build/rules/manufacturing_rules.tcl

# Libraries
# The flops and clock buffers come from the first threshold voltage named.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, and the platform would otherwise reset this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The register file has no GDS of its own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
# The core is 1760 sites by 704 rows, 95.04 x 190.08 um, and the die adds 0.27 um at the sides and
# 0.54 um at the ends, so that die and core are both exactly 2:1. doc/flow.rst derives the size.
export DIE_AREA = 0 0 95.58 191.16
export CORE_AREA = 0.27 0.54 95.31 190.62
export FASTROUTE_TCL = flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Macros and pins
export MACRO_PLACEMENT_TCL = flow/scripts/channel_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/scripts/tapcell.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/channel_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
export PDN_TCL = flow/scripts/channel_pdn.tcl
export POST_PDN_TCL = flow/scripts/channel_grid_finish.tcl

# Placement
# The window's match and age logic needs more wire than the rows beneath it can carry at the placer's
# default aim, so cells in crowded bins are swollen until routes fill 80% of what the layers offer.
export PLACE_DENSITY = 0.68
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = flow/scripts/padding.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/port_registers.tcl
export PRE_RESIZE_TCL = flow/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = clk:0-7

# Scan order
# A chain that steps between flops behind different clock gates needs hold buffers on those links, most of
# them among the window entries between the SRAMs. The stitcher takes a flop behind the same gate when it
# lies at most 4 um further than the nearest of the next 48 flops of its sweep.
export SCAN_ORDER_LOOKAHEAD = 48
export SCAN_ORDER_GATE_PENALTY = 4

# Clock tree
# The stock repair after the tree would time the ports against the ideal clock, so our own hook repairs
# instead, once the constraints have been read again.
export PRE_CTS_TCL = flow/scripts/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_repair.tcl

# Hold margins in ps
# Behind the tree every end is repaired to 5 ps, and on the extracted routes to 9 ps. Sign-off's own
# extraction reads hold 2 to 3 ps below the flow's, and the top's flat timing reads hold inside a
# partition 4 to 6 ps below that. The repair at global routing pads hundreds of ends that meet hold
# narrowly (479 buffers for two ends 3 ps short), and the incremental routes of those buffers left the
# last track of overflow, so there it acts only on an end that misses by more than 20 ps.
export TREE_HOLD_MARGIN = 5
export ROUTED_HOLD_MARGIN = 9
export HOLD_SLACK_MARGIN = -20

# Routing
# The specification allows SLVT on a quarter of the cells. After the last repair at global routing the
# cells with 25 ps or more to spare go back to LVT until 24% are left, one point below that limit.
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_setup.tcl
export CLOCK_LAYERS_TCL = tools/hooks/clock_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/vt_recovery.tcl
export SLVT_SHARE = 24
export SLVT_RECOVERY_SLACK = 25

# Repair on the extracted routes, a hook with the router's own command
# Sign-off reads each corner alone and measures the port budgets on that corner's own mean clock arrival.
# On a PHY output it once read 8.4 ps less setup slack than this flow, so the last repair keeps 10 ps.
export POST_DETAIL_ROUTE_TCL = tools/hooks/route_repair.tcl
export ROUTED_SETUP_MARGIN = 10
