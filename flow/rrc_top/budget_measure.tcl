# slice output budgets on the routed top, one corner
# Flat timing of the routed top with its four slices, as the budget check of
# make budgets-top reads them (slice_budgets.tcl): the slices' own netlists and
# extraction under their instance paths, the top's extraction, and the mean
# clock arrival of each copy's registers. For each copy and output group it
# gives the allowance, the time after the copy's mean clock arrival by which
# the top needs the output held, against the -min of the slice's constraints.
#
#   allowance = mean - (early - slack) = slack - delay, delay = early - mean
#
# where early is the output's earliest change and slack the path's hold slack.
# Each top register that takes an output whose allowance on its own path falls
# short of that -min plus SLICE_BUDGET_RULE and SLICE_BUDGET_LOSS gets a line
# with its shortfall at this corner, for budget_eco.tcl.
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
set slices {}
foreach index {0 1 2 3} {
  if {![llength [get_cells -quiet u_slice$index/*]]} {
    utl::error FLW 970 "u_slice$index has no cells from the slice netlist"
  }
  lappend slices u_slice$index
  read_spef -path u_slice$index $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the -min of each output pattern in the slice's constraints
proc output_budgets {sdc} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set groups [dict create]
  foreach {-> name patterns} [regexp -all -inline -line {^set (\w+) \[get_ports \{([^\}]*)\}\]} $text] {
    dict set groups $name $patterns
  }
  set budgets {}
  foreach {-> value target} [regexp -all -inline -line {^set_output_delay \S+ -min (-?[\d.]+) (.*)$} $text] {
    if {[regexp {^\$(\w+)$} $target -> name]} {
      set patterns [dict get $groups $name]
    } elseif {![regexp {^\[get_ports (\S+)\]$} $target -> patterns]} {
      utl::error FLW 972 "cannot read the output budget target $target in $sdc"
    }
    foreach pattern $patterns {
      lappend budgets $pattern $value
    }
  }
  if {![llength $budgets]} {
    utl::error FLW 973 "no output budget in $sdc"
  }
  return $budgets
}

proc value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# midway between the early and the late rise at the copy's registers, clock
# gates and macros left out, as slice_budgets.tcl counts it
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
    set total [expr {$total + ([value $pin arrival_max_rise] + [value $pin arrival_min_rise]) / 2}]
    incr count
  }
  if {!$count} {
    utl::error FLW 974 "$slice has no timed register"
  }
  expr {$total / $count}
}

set budgets [output_budgets $::env(SLICE_SDC)]
set margin [expr {$::env(SLICE_BUDGET_RULE) + $::env(SLICE_BUDGET_LOSS)}]
set out [open $::env(OUT) w]
puts $out "# slice output budgets on the routed top at $corner, flat (budget_measure.tcl)"
set group_allow [dict create]
set short [dict create]
set untimed 0
foreach slice $slices {
  set mean [register_mean $slice]
  puts $out [format "mean %s %s %.1f" $corner $slice $mean]
  foreach pin [get_pins -filter "direction == output" $slice/*] {
    set port [file tail [get_full_name $pin]]
    if {![regexp {^(pri|cmb|cnt)_} $port -> group]} continue
    append group _
    set budget ""
    foreach {pattern number} $budgets {
      if {[string match $pattern $port]} { set budget $number }
    }
    if {$budget eq ""} {
      utl::error FLW 975 "$slice/$port has no output budget in $::env(SLICE_SDC)"
    }
    set target [expr {$budget + $margin}]
    foreach edge {rise fall} {
      set early [value $pin arrival_min_$edge]
      set slack [value $pin slack_min_$edge]
      if {$early eq "" || $slack eq ""} {
        incr untimed
        continue
      }
      set delay [expr {$early - $mean}]
      set allow [expr {$slack - $delay}]
      set key "$slice $group"
      if {![dict exists $group_allow $key] || [lindex [dict get $group_allow $key] 0] > $allow} {
        dict set group_allow $key [list $allow $budget]
      }
      if {$allow >= $target} continue
      foreach path [find_timing_paths -${edge}_through $pin -path_delay min -group_path_count 100000 \
          -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string match u_slice* $endpoint]} continue
        set path_allow [expr {[get_property $path slack] - $delay}]
        if {$path_allow >= $target} continue
        set key "$endpoint [get_full_name $pin]"
        set missing [expr {$target - $path_allow}]
        if {![dict exists $short $key] || [dict get $short $key] < $missing} {
          dict set short $key $missing
        }
      }
    }
  }
}
dict for {key entry} $group_allow {
  lassign $entry allow budget
  puts $out [format "allow %s %s %.1f budget %s coverage %.1f" $corner $key $allow $budget [expr {$allow - $budget}]]
}
dict for {key missing} $short {
  puts $out [format "short %s %s %.1f" $corner $key $missing]
}
puts $out "untimed $untimed"
close $out
puts "slice output budgets at $corner: [dict size $short] paths short"
