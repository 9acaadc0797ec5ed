source [file join [file dirname [info script]] clock_leaves.tcl]

# REPAIR AGAINST THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again now that
# the tree stands, and setup and hold are repaired against the propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min
