source [file join [file dirname [info script]] clock_balance.tcl]

# constraints after the tree
# The port budgets count from the mean clock arrival, which exists only now.
# SDC_FILE is unset at this stage, so the path comes under a name of its own.
# The repair works on the trial routes as well, so that the hold it pads is
# the hold that the routed tree will have.
set ::clock_tree_built 1
source $::env(TOP_SDC)

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
