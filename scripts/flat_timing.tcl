# flat timing of the top with its four slices, one mode at one corner
# Each slice instance is linked to the slice's own netlist and takes that
# level's parasitics under its instance path, so paths between the levels are
# timed through real cells and wires, not through the slice's timing view.
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set report $::env(REPORT)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rrc_top

set slices {}
foreach index {0 1 2 3} {
  if {![llength [get_cells -quiet u_slice$index/*]]} {
    utl::error FLW 971 "u_slice$index has no cells from the slice netlist"
  }
  lappend slices u_slice$index
}

# parasitics
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# constraints
# With a built tree at both levels the clocks are propagated, as the constraints
# do once they are told so. Before that every clock stays ideal.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(CLOCKS) ne "ideal"} {
  utl::error FLW 972 "CLOCKS must be propagated or ideal, not $::env(CLOCKS)"
}
read_sdc $::env(SDC)

# annotation
# A driver that no SPEF reaches is timed as if its wire were free. Drivers of
# nets without a load (unused macro bits, tie cells, spare inputs) do not count.
set listing [file rootname $report].unannotated
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set unannotated {}
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} {
    utl::error FLW 973 "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} { lappend unannotated $name }
}
close $stream

set file [open $report w]
puts $file "flat timing of rrc_top, mode $mode, corner $corner, clocks $::env(CLOCKS)"
puts $file "netlists $::env(TOP_NETLIST) $::env(SLICE_NETLIST)"
puts $file "parasitics $::env(TOP_SPEF) $::env(SLICE_SPEF)"
puts $file "drivers without parasitics [llength $unannotated] [lrange $unannotated 0 4]"

# totals
set failed 0
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set violations [sta::endpoint_violation_count $delay]
  puts $file [format "%s %s %s worst %.1f ps total %.1f ps failing endpoints %d" \
    $check $mode $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $violations]
  if {$worst < 0} { set failed 1 }

  # A run with nothing constrained would pass with infinite slack.
  if {$worst > 1e-6} {
    puts $file "FAIL: no constrained $check path"
    set failed 1
  }
}

# slice port groups
# The worst path through the group's pins in each context, split by pin
# direction, for the budget record.
foreach slice $slices {
  foreach group {seq_ cap_ pri_ cmb_ app_ wgt_ cnt_ rst_n scan_} {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $slice/$group*]
      if {![llength $pins]} continue
      set line [format "group %s %-6s %-6s" $slice $group $direction]
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
          append line [format " %s %8.1f" $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
        } else {
          append line [format " %s %8s" $check none]
          set failed 1
        }
      }
      puts $file $line
    }
  }
}

# worst paths
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1 >> $report

set file [open $report a]
if {[llength $unannotated]} {
  puts $file "FAIL: [llength $unannotated] loaded drivers without parasitics"
  set failed 1
}
puts $file [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
close $file
exit $failed
