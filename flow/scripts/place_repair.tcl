# Setup repair before the clock tree
# The stock flow repairs setup only once the tree is built. We repair the placed netlist with ideal clocks
# here, so that the tree is built on logic that meets the period, and legalize again with the same padding.
source flow/scripts/dont_use.tcl
log_cmd estimate_parasitics -placement
repair_timing_helper -setup
log_cmd detailed_placement
log_cmd optimize_mirroring
utl::info FLW 960 "Placement violations after repair [check_placement -verbose]."
log_cmd estimate_parasitics -placement
