# setup at the slow corner, on placement parasitics
# The slices are timed by their view of the placed slice, so every figure here
# is an estimate until that view comes from the routed slice.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set slices [get_cells -filter "ref_name == rrc_slice" *]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report

# paths into and out of the slices, and from and to the ports
report_checks -path_delay max -to $slices -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -from $slices -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_inputs] -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set file [open $report a]
puts $file "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $file "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "endpoints failing setup [sta::endpoint_violation_count max]"
close $file
