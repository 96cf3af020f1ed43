# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

source [file join [file dirname $::env(POST_CTS_TCL)] cts_balance.tcl]
detailed_placement

# The reference registers of the port budgets are chosen again on the
# balanced trees
source $::env(FUNCTIONAL_SDC)

# SETUP AND HOLD AT BOTH CORNERS
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
