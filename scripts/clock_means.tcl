# mean register arrival of each clock tree in the routed top, at one corner
# Read as the balance reads them, without derates, on the given parasitics.
# The slices' registers follow their clock pins by the slice's own measured
# insertion delay at the pin's slew.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(SPEF)

set corner $::env(CORNER_NAME)
set points {}
set stream [open $::env(SLICE_CLOCK_FILE)]
foreach line [split [read $stream] "\n"] {
  if {[regexp "^$corner\\s+(\\S+)\\s+(\\S+)\\s" $line -> slew mean]} {
    lappend points [list $slew $mean]
  }
}
close $stream
if {[llength $points] < 2} {
  utl::error FLW 977 "$::env(SLICE_CLOCK_FILE) has no two slews at $corner"
}
lassign [lsort -real -index 0 $points] low high

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    if {[regexp {^spare_\d\d_\d\d$} [get_full_name $cell]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

set out [open $::env(OUT) w]
puts $out [format "%s registers %.2f" $corner [register_mean clk]]
puts $out [format "%s cfg %.2f" $corner [register_mean cfg_clk]]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins $slice/clk]
  set slew [get_property $pin slew_max_rise]
  set insertion [expr {[lindex $low 1] + ($slew - [lindex $low 0]) * ([lindex $high 1] - [lindex $low 1]) \
    / ([lindex $high 0] - [lindex $low 0])}]
  puts $out [format "%s %s %.2f" $corner $slice [expr {[get_property $pin arrival_max_rise] + $insertion}]]
}
close $out
