# constraints after the tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
