# Settings of the global routing step
source flow/scripts/padding.tcl
source flow/scripts/clock_layers.tcl
