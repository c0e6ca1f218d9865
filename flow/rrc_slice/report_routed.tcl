# routed timing at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set report $::env(REPORT)
set corner $::env(CORNER_NAME)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set file [open $report a]
foreach {side name} {max setup min hold} {
  puts $file "$corner worst $name slack [sta::format_time [sta::worst_slack_cmd $side] 1] ps"
  puts $file "$corner total negative $name slack [sta::format_time [sta::total_negative_slack_cmd $side] 1] ps"
  puts $file "$corner endpoints failing $name [sta::endpoint_violation_count $side]"
}
close $file
