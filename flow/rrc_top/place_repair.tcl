# setup repair after placement
# Ideal clocks, placement parasitics; hold waits for the tree. The step does
# not load the list of barred cells by itself.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
