# Release 1.2 of the channel partition: release 1.1's partition with the power patches of eco/
# The floorplan, grid and every stage's settings are the released partition's.
export SYNTH_NETLIST_FILES = build/grebe_channel_power/synth/grebe_channel.v
export SDC_FILE = build/grebe_power/src/constraints/grebe_channel.sdc
include flow/grebe_channel/config.mk

# Pins
# The top holds the released abstract, so every pin stays where the released partition has it. The pins are
# placed at the floorplan from a list taken from the released partition's routed DEF
# (flow/power/released_pins.py), and the pin placer then has nothing left to move.
export FOOTPRINT_TCL = flow/grebe_channel_power/pins.tcl
export POST_MACRO_PLACE_TCL =
