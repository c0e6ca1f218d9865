# setup at the slow corner, on placement parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report
set macros [get_cells -filter "ref_name == fakeram_256x64" *]
report_checks -path_delay max -from $macros -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -to $macros -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set file [open $report a]
puts $file "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $file "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "endpoints failing setup [sta::endpoint_violation_count max]"
close $file
