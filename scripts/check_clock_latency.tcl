# clock insertion delay of a routed layout at one corner
# The delay is counted from the clock edge at the input of the port's driving
# cell, so it holds the delay of that cell too and errs on the safe side. Clock
# gates are no sinks.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics from the extraction, or else estimated from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
}

proc late_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e30} {
    return ""
  }
  return $late
}

set corner $::env(CORNER_NAME)
set limit $::env(LIMIT)
set registers {}
set macros {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]

  # Spare flops have their clock pin tied low, so they carry no arrival. They
  # are told apart by the spare plan's names and flop cell, and counted apart.
  if {[regexp {^spare_\d\d_\d\d$} [get_full_name $cell]] && [string match SDFH* [get_property $cell ref_name]]} {
    incr spares
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate} continue
  set late [late_arrival $pin]
  if {$late eq ""} {
    puts "FAIL: [get_full_name $pin] has no clock arrival"
    exit 1
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend macros [list $late [get_full_name $pin]]
  } else {
    lappend registers [list $late [get_full_name $pin]]
  }
}
if {![llength $registers] || ![llength $macros]} {
  puts "FAIL: found [llength $registers] registers and [llength $macros] macros on the clock"
  exit 1
}

set delays [lmap entry $registers { lindex $entry 0 }]
set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
set registers [lsort -real -index 0 $registers]
set macros [lsort -real -index 0 $macros]
set latest [lindex [lsort -real -index 0 [concat $registers $macros]] end]
puts [format "insertion delay at %s: registers %.1f to %.1f ps (mean %.1f, %d pins), macros %.1f to %.1f ps (%d pins)" \
  $corner [lindex $registers 0 0] [lindex $registers end 0] $mean [llength $registers] \
  [lindex $macros 0 0] [lindex $macros end 0] [llength $macros]]
puts [format "latest sink %s at %.1f ps, limit %s ps" [lindex $latest 1] [lindex $latest 0] $limit]
puts "spare flops left out: $spares"
if {[lindex $latest 0] > $limit} {
  puts [format "FAIL: insertion delay %.1f ps at %s over %s ps" [lindex $latest 0] $corner $limit]
  exit 1
}
