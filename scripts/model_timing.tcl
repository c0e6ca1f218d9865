# slice port timing in rrc_top, one view, mode and corner
# The model view times each slice copy as the macro of its timing view, as the
# top's sign-off does. The flat view links the slice's netlist and parasitics
# under each copy.
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set report $::env(REPORT)
if {$view ni {model flat}} {
  utl::error FLW 990 "VIEW must be model or flat, not $view"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$view eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier rrc_top
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design rrc_top
}

set slices {}
foreach index {0 1 2 3} {
  set slice u_slice$index
  set cell [get_cells -quiet $slice]
  if {![llength $cell]} {
    utl::error FLW 991 "rrc_top has no instance $slice"
  }
  set inner [llength [get_cells -quiet $slice/*]]
  if {$view eq "flat" && !$inner} {
    utl::error FLW 992 "$slice has no cells from the slice netlist"
  }
  if {$view eq "model" && ($inner || [get_property $cell ref_name] ne "rrc_slice")} {
    utl::error FLW 993 "$slice is not the rrc_slice timing view"
  }
  lappend slices $slice
}

# parasitics
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

# constraints, clocks propagated as at sign-off
# The port budgets count from the mean clock arrival at the registers, which
# flat timing would take over the slices' registers too. The model view writes
# its constraints as read, and the flat view reads them, so that the budgets of
# both count from the same register.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 6 $::env(WRITE_SDC)
}

# annotation
# Drivers of nets without a load (unused macro bits, tie cells, spare inputs)
# do not count.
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
    utl::error FLW 994 "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} { lappend unannotated $name }
}
close $stream

set file [open $report w]
puts $file "slice port timing of rrc_top, view $view, mode $mode, corner $corner"
puts $file "netlists $::env(TOP_NETLIST) [expr {$view eq "flat" ? $::env(SLICE_NETLIST) : "-"}]"
puts $file "parasitics $::env(TOP_SPEF) [expr {$view eq "flat" ? $::env(SLICE_SPEF) : "-"}]"
puts $file "libraries [lindex $::env(LIBS) end]"
puts $file "constraints $::env(SDC)"
puts $file "drivers without parasitics [llength $unannotated] [lrange $unannotated 0 4]"
puts $file [format "worst setup %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set failed [expr {[llength $unannotated] > 0}]

# port groups
# Every slice pin but the clock must fall in exactly one group.
set groups {seq_ cap_ pri_ cmb_ app_ wgt_ cnt_ rst_n scan_}
foreach slice $slices {
  set grouped 0
  foreach group $groups {
    incr grouped [llength [get_pins -quiet $slice/$group*]]
  }
  set total [llength [get_pins -quiet $slice/*]]
  set others [get_pins -quiet $slice/* -filter "name != clk"]
  if {$grouped != [llength $others] || $total != $grouped + 1} {
    puts $file "FAIL: $slice has $total pins, $grouped of them in the groups $groups"
    set failed 1
  }
}

# slacks through the slice pins
# The group figure is the worst path through any of its pins. Each pin's own
# worst slack goes on a line of its own, to find the arc behind a difference.
set paths [open [file rootname $report].paths w]
foreach slice $slices {
  foreach group $groups {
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
      foreach delay {max min} {
        puts $paths "== $slice $group $direction $delay"
        with_output_to_variable text {
          report_checks -through $pins -path_delay $delay -fields {slew capacitance} -digits 1
        }
        puts $paths $text
      }
      foreach pin $pins {
        set line [format "pin %s %-6s %-6s %s" $slice $group $direction [get_full_name $pin]]
        foreach {check property} {setup slack_max hold slack_min} {
          set slack [get_property $pin $property]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            append line [format " %s %.1f" $check $slack]
          } else {
            append line [format " %s none" $check]
          }
        }
        puts $file $line
      }
    }
  }
}
close $paths

puts $file [expr {$failed ? "SLICE PORT TIMING FAIL" : "SLICE PORT TIMING PASS"}]
close $file
exit $failed
