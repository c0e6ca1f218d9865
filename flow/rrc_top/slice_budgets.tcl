# slice port budgets in place, one mode at one corner
# For each slice copy and port group, the time that the top takes outside the
# slice, counted from the mean clock arrival at that copy's registers as the
# slice's own constraints count it. Inputs give their latest and earliest
# arrival at the pins, outputs the time by which their pins must be valid and
# for which they must hold. A budget of the slice's constraints is safe in a
# copy when its -max is at least that copy's need and its -min at most what
# the copy allows.
set mode $::env(MODE)
set corner $::env(CORNER_NAME)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rrc_top
read_spef $::env(TOP_SPEF)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set period [get_property [get_clocks clk] period]

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# midway between the early and the late rise at the slice's registers, clock
# gates and macros left out
proc register_mean {slice} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match $slice/* [get_full_name $pin]]} continue
    set cell [$pin instance]
    if {[get_property $cell is_memory]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue
    set total [expr {$total + ([pin_value $pin arrival_max_rise] + [pin_value $pin arrival_min_rise]) / 2}]
    incr count
  }
  expr {$total / $count}
}

set file [open $::env(REPORT) w]
puts $file "slice port budgets in rrc_top, mode $mode, corner $corner, period [format %.0f $period] ps"
puts $file "need_max: the -max budget must be at least this; allow_min: the -min budget must be at most this"
foreach slice $slices {
  set mean [register_mean $slice]
  puts $file [format "registers %s mean clock arrival %.1f ps" $slice $mean]
  foreach group {seq_ cap_ pri_ cmb_ app_ wgt_ cnt_} {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $slice/$group*]
      if {![llength $pins]} continue
      set need ""
      set allow ""
      set setup ""
      set hold ""
      foreach pin $pins {
        foreach edge {rise fall} {
          set late [pin_value $pin arrival_max_$edge]
          set early [pin_value $pin arrival_min_$edge]
          set late_slack [pin_value $pin slack_max_$edge]
          set early_slack [pin_value $pin slack_min_$edge]
          if {$late eq "" || $late_slack eq "" || $early eq "" || $early_slack eq ""} continue
          if {$direction eq "input"} {
            set pin_need [expr {$late - $mean}]
            set pin_allow [expr {$early - $mean}]
          } else {
            set pin_need [expr {$period + $mean - ($late + $late_slack)}]
            set pin_allow [expr {$mean - ($early - $early_slack)}]
          }
          if {$need eq "" || $pin_need > $need} { set need $pin_need }
          if {$allow eq "" || $pin_allow < $allow} { set allow $pin_allow }
          if {$setup eq "" || $late_slack < $setup} { set setup $late_slack }
          if {$hold eq "" || $early_slack < $hold} { set hold $early_slack }
        }
      }
      if {$need eq ""} {
        puts $file [format "budget %s %s %-4s %-6s untimed" $corner $slice $group $direction]
        continue
      }
      puts $file [format "budget %s %s %-4s %-6s need_max %7.1f allow_min %7.1f setup %7.1f hold %7.1f ps" $corner \
        $slice $group $direction $need $allow $setup $hold]
    }
  }
}
close $file
