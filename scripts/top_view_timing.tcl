# block port timing of rrc_top, one view, mode and corner
# The flat view links both levels' netlists and sign-off parasitics. The block
# view is a wrapper with one instance of the block's timing view, its pins tied
# straight to ports named as the block's.
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set report $::env(REPORT)
if {$view ni {flat block}} {
  utl::error FLW 1001 "VIEW must be flat or block, not $view"
}

if {$view eq "flat"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# the block's port list, from its final netlist
set stream [open $::env(TOP_NETLIST)]
set text [read $stream]
close $stream
if {![regexp {\nmodule rrc_top \(([^;]*)\);(.*?)\nendmodule} "\n$text" -> names body]} {
  utl::error FLW 1002 "no module rrc_top in $::env(TOP_NETLIST)"
}
set declarations [regexp -all -inline -line {^ *(?:input|output|inout) .*;$} $body]
set names [lmap name [split $names ","] { string trim $name }]
if {[llength $declarations] != [llength $names]} {
  utl::error FLW 1003 "rrc_top declares [llength $declarations] of its [llength $names] ports"
}

if {$view eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier rrc_top
  foreach index {0 1 2 3} {
    if {![llength [get_cells -quiet u_slice$index/*]]} {
      utl::error FLW 1004 "u_slice$index has no cells from the slice netlist"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach index {0 1 2 3} {
    read_spef -path u_slice$index $::env(SLICE_SPEF)
  }
} else {
  set wrapper [file rootname $report].v
  set stream [open $wrapper w]
  puts $stream "module rrc_top_view ([join $names {, }]);"
  foreach declaration $declarations {
    puts $stream "  [string trim $declaration]"
  }
  puts $stream "  rrc_top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design rrc_top_view
  set block [get_cells -quiet u_block]
  if {![llength $block] || [get_property $block ref_name] ne "rrc_top" || [llength [get_cells -quiet u_block/*]]} {
    utl::error FLW 1005 "u_block is not the rrc_top timing view"
  }
}

# constraints
# Port budgets count from the register nearest the mean clock arrival, which
# only the flat view has. The flat view therefore resolves the constraints and
# writes them with each reference pin replaced by that register's clock
# arrival, late for input -max and output -min and early for the others, as
# the timer takes them. An output delay counts back from the capture edge, so
# the arrival is subtracted there. The block view reads that copy, and both
# count from the same times. Common path pessimism removal is turned off in the
# flat view before the port figures, because the credit between the reference
# register and a port's own register has no counterpart once the reference is
# a number.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$view eq "flat"} {
  set references {}
  foreach clock {clk cfg_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      utl::error FLW 1006 "the constraints give $clock no reference register"
    }
    set pin [get_full_name [lindex $words $at+1]]
    with_output_to_variable arrivals { report_arrival -digits 6 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      utl::error FLW 1007 "no rising arrival of $clock at $pin"
    }
    dict set references $pin [list $clock $early $late]
  }

  set resolved [file rootname $::env(WRITE_SDC)].resolved.sdc
  write_sdc -no_timestamp -digits 6 $resolved
  set stream [open $resolved]
  set lines [split [read $stream] "\n"]
  close $stream
  set stream [open $::env(WRITE_SDC) w]
  foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
           -> command direction delay before pin after]} {
      if {![dict exists $references $pin]} {
        utl::error FLW 1008 "unknown reference pin $pin in $resolved"
      }
      lassign [dict get $references $pin] clock early late
      set side [regexp -inline -- {-max|-min} "$before $after"]
      if {$side eq ""} {
        utl::error FLW 1009 "delay without -max or -min: $line"
      }
      set late_side [expr {($direction eq "input") == ($side eq "-max")}]
      set offset [expr {$late_side ? $late : $early}]
      if {$direction eq "output"} { set offset [expr {-$offset}] }
      set line [format "%s %.6f %s%s" $command [expr {$delay + $offset}] $before $after]
    } elseif {[string match "*get_pins*" $line] || [string match "*get_cells*" $line]} {
      utl::error FLW 1010 "a resolved constraint names the block's inside: $line"
    }
    puts $stream $line
  }
  close $stream
}

# annotation
# Drivers of nets without a load (unused macro bits, tie cells, spare inputs)
# do not count.
set unannotated {}
if {$view eq "flat"} {
  set listing [file rootname $report].unannotated
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} {
      utl::error FLW 1011 "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $driver]
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} { lappend unannotated $name }
  }
  close $stream
}

set file [open $report w]
puts $file "block port timing of rrc_top, view $view, mode $mode, corner $corner"
puts $file "netlists $::env(TOP_NETLIST) [expr {$view eq "flat" ? $::env(SLICE_NETLIST) : "-"}]"
puts $file "parasitics [expr {$view eq "flat" ? "$::env(TOP_SPEF) $::env(SLICE_SPEF)" : "-"}]"
puts $file "libraries [lindex $::env(LIBS) end]"
puts $file "constraints $::env(SDC)"
if {$view eq "flat"} {
  dict for {pin figures} $references {
    lassign $figures clock early late
    puts $file [format "reference %s %s early %.1f late %.1f" $clock $pin $early $late]
  }
}
puts $file "drivers without parasitics [llength $unannotated] [lrange $unannotated 0 4]"
puts $file [format "worst setup %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set failed [expr {[llength $unannotated] > 0}]
if {$view eq "flat"} {
  set ::sta_crpr_enabled 0
}

# port groups
# Every port but the two clocks must fall in exactly one group.
set groups {det_llr_ det_prior_ dec_llr_ dec_app_ axi_ scan_ rst_n cfg_rst_n}
set grouped 0
foreach group $groups {
  incr grouped [llength [get_ports -quiet $group*]]
}
set others [get_ports -quiet * -filter "name != clk && name != cfg_clk"]
if {$grouped != [llength $others] || [llength [get_ports -quiet *]] != $grouped + 2} {
  puts $file "FAIL: rrc_top has [llength [get_ports -quiet *]] ports, $grouped of them in the groups $groups"
  set failed 1
}

# slacks at the ports
# The group figure is the worst path from or to any of its ports, and each
# port's own worst slack goes on a line of its own.
set paths [open [file rootname $report].paths w]
foreach group $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $group*]
    if {![llength $ports]} continue
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set line [format "group rrc_top %-10s %-6s" $group $direction]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $through $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        append line [format " %s %8.1f" $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
      } else {
        append line [format " %s %8s" $check none]
      }
    }
    puts $file $line
    foreach delay {max min} {
      puts $paths "== $group $direction $delay"
      with_output_to_variable text {
        report_checks $through $ports -path_delay $delay -fields {slew capacitance} -digits 1
      }
      puts $paths $text
    }
    foreach port $ports {
      set line [format "pin rrc_top %-10s %-6s %s" $group $direction [get_full_name $port]]
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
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
close $paths

puts $file [expr {$failed ? "BLOCK PORT TIMING FAIL" : "BLOCK PORT TIMING PASS"}]
close $file
exit $failed
