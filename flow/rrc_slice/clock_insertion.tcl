# clock insertion delay from the slice's clock pin, at one corner
# Read from the view constraints without their derates, as the top's balance
# reads its own arrivals, on the extraction that the views are timed on, once
# for each input slew at the pin. The top interpolates at the slew
# that its own tree gives the pin, since the first stage of the slice's tree
# follows it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(SPEF)

# registers only
# Spare flops, clock gates and the SRAMs are left out, as the top's balance
# leaves them out of its own mean.
set pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  if {[regexp {^spare_\d\d_\d\d$} [get_full_name $cell]]} continue
  lappend pins $pin
}
if {![llength $pins]} {
  utl::error FLW 975 "no register on clk"
}

set corner $::env(CORNER_NAME)
set out [open $::env(OUT) w]
foreach slew $::env(PIN_SLEWS) {
  set_input_transition $slew [get_ports clk]
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
      utl::error FLW 976 "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrivals [lsort -real $arrivals]
  puts $out [format "%s %s %.2f %.2f %.2f %d" $corner $slew $mean [lindex $arrivals 0] [lindex $arrivals end] \
    [llength $arrivals]]
}
close $out
puts "clock insertion at $corner written for slews $::env(PIN_SLEWS) ps"
