# Repair on the extracted routes
# The repairs before routing time hold on estimated wires. By the end of routing the worst end had lost 5 ps
# of the margin that the repair behind the tree leaves. The routed design is therefore extracted, and every
# end under ROUTED_HOLD_MARGIN is mended and its nets are routed again. Ends that meet the margin are not
# padded, and the new cells keep the padding of the manufacturability rules.
source flow/scripts/dont_use.tcl
source flow/scripts/padding.tcl

# Port budgets on the routed tree
# The constraints count the port budgets from the registers' mean clock arrival. The reference register
# that the clock tree step chose need not sit at the mean of the routed tree, so the constraints are
# read again on the extracted routes.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Registers of the ends that the repair leaves short
source flow/scripts/route_register_vt.tcl
