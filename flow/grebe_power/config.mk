# Release 1.2 of the top: the routed top of release 1.1 with the views and GDS of release 1.2's partition
export SYNTH_NETLIST_FILES = build/grebe_power/synth/grebe.v
export SDC_FILE = build/grebe_power/src/constraints/grebe.sdc
export CHANNEL_VIEWS = build/grebe_channel_power/layout/results
include flow/grebe/config.mk
