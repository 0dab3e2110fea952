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
# The core is 1785 sites by 714 rows, 96.39 x 192.78 um, and the die adds 0.54 um at the sides and
# 1.08 um at the ends, so that die and core are both exactly 2:1. doc/flow.rst derives the size.
export DIE_AREA = 0 0 97.47 194.94
export CORE_AREA = 0.54 1.08 96.93 193.86
export FASTROUTE_TCL = flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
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
export POST_PDN_TCL = flow/scripts/grid_finish.tcl

# Placement
export PLACE_DENSITY = 0.68
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = flow/scripts/padding.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = clk:0-7

# Clock tree and routing
export PRE_CTS_TCL = flow/scripts/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/padding.tcl
