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

# The register files have no GDS of their own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
# Four partitions stand abreast on the south edge, their pitch computed by top_macros.tcl from the
# partition's width, below a band for the top's own logic and SRAMs. doc/flow.rst derives the size
# for the first partition outline of 97.47 x 194.94 um.
export DIE_AREA = 0 0 409.05 260.28
export CORE_AREA = 0.54 1.08 408.51 259.2
export FASTROUTE_TCL = flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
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
export POST_PDN_TCL = flow/scripts/grid_finish.tcl

# Placement
# The top's cells fill a quarter of the free core, so a low target density spreads them along the band.
export PLACE_DENSITY = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = flow/scripts/padding.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = clk:32-35 pclk:36

# Clock tree and routing
export PRE_CTS_TCL = flow/scripts/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/padding.tcl
