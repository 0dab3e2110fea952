# Timing repair after the clock tree
# The port budgets count from the registers' mean clock arrival, which the constraints can measure only once
# the tree stands. Read before it, every input and output would lose the whole insertion delay, and hold
# repair would pad every port path and every scan enable. The constraints are therefore read again here.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
source flow/scripts/dont_use.tcl
log_cmd estimate_parasitics -placement

# Hold is repaired to TREE_HOLD_MARGIN at the ends that miss it, and no end that meets it is padded further.
log_cmd repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(TREE_HOLD_MARGIN) \
    -hold_missed_only -repair_tns $::env(TNS_END_PERCENT) -verbose

log_cmd detailed_placement
utl::info FLW 961 "Placement violations after the repair behind the tree [check_placement -verbose]."
log_cmd estimate_parasitics -placement
