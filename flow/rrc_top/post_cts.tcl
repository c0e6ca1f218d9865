source [file join [file dirname [info script]] clock_balance.tcl]

# the det_llr_ and scan_in port cells beside their pins, once the tree
# stands, so that moving them does not change the tree (port_cells.tcl)
global_route -start_incremental
source [file join [file dirname [info script]] port_cells.tcl]

# scan order along the tree
# The placed netlist keeps the placement's chain record, so the new order goes
# to a record of its own.
set ::env(SCAN_RECORD) [file join $::env(RESULTS_DIR) scan_chains_ordered.json]
source [file join [file dirname [info script]] scan_order.tcl]
detailed_placement
global_route -end_incremental -allow_congestion

# constraints after the tree
# The port budgets count from the mean clock arrival, which exists only now.
# SDC_FILE is unset at this stage, so the path comes under a name of its own.
# The repair works on the trial routes as well, so that the hold it pads is
# the hold that the routed tree will have.
set ::clock_tree_built 1
source $::env(TOP_SDC)

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper

# slice output budgets
# A slice copy promises its outputs to hold only until the -min of its own
# constraints after the mean clock arrival at its registers (0, or 35 ps later
# for cmb_), and the top must take them with SLICE_BUDGET_RULE (ps) to spare.
# The timing views give the outputs' real change, which comes later, so the
# repair above can leave a copy short of that. A register that takes such an
# output gets the shortfall as extra hold uncertainty for a second hold
# repair, and its scan input, which the extra would reach too, is left out of
# that repair. Both are taken back before the constraints go on to the later
# stages.
proc output_hold_budgets {sdc} {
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
      utl::error FLW 955 "cannot read the output budget target $target in $sdc"
    }
    foreach pattern $patterns {
      lappend budgets $pattern $value
    }
  }
  return $budgets
}

# earliest time, after the copy's mean clock arrival, by which the top needs
# the output held, on the trial routes at FF
# The routes put the top's registers and the slices' clock pins late by the
# balance's leads, and the allowance is corrected by their difference.
proc output_allow {pin mean} {
  set allow ""
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {![string is double -strict $early] || ![string is double -strict $slack] || abs($slack) > 1e6} continue
    set edge_allow [expr {$mean - ($early - $slack) + [lead registers fast] - [lead slices fast]}]
    if {$allow eq "" || $edge_allow < $allow} { set allow $edge_allow }
  }
  return $allow
}

estimate_parasitics -global_routing
set budgets [output_hold_budgets $::env(SLICE_SDC)]
set shortfall [dict create]
set group_allow [dict create]
foreach slice [get_cells u_slice*] {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/clk]
  set mean [expr {[get_property $clock_pin arrival_min_rise] + \
    [slice_insertion fast [get_property $clock_pin slew_min_rise]]}]
  foreach pin [get_pins -filter "direction == output" $name/*] {
    set port [get_property $pin lib_pin_name]
    set budget ""
    foreach {pattern value} $budgets {
      if {[string match $pattern $port]} { set budget $value }
    }
    if {$budget eq ""} {
      utl::error FLW 956 "$name/$port has no output budget in $::env(SLICE_SDC)"
    }
    set allow [output_allow $pin $mean]
    if {$allow eq ""} continue
    regexp {^[a-z]+_} $port group
    if {![dict exists $group_allow "$name $group"] || [lindex [dict get $group_allow "$name $group"] 0] > $allow} {
      dict set group_allow "$name $group" [list $allow $budget]
    }
    set short [expr {$budget + $::env(SLICE_BUDGET_RULE) + $::env(SLICE_BUDGET_LOSS) - $allow}]
    if {$short <= 0} continue
    foreach path [find_timing_paths -from $pin -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
      set register [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {![llength $register]} continue
      set clock [get_pins -quiet [get_full_name $register]/CLK]
      if {![llength $clock]} continue
      set key [get_full_name $clock]
      if {![dict exists $shortfall $key] || [dict get $shortfall $key] < $short} {
        dict set shortfall $key $short
      }
    }
  }
}
dict for {key entry} $group_allow {
  puts [format "slice output budget %s: the top allows %.1f ps against a -min of %s" $key {*}$entry]
}
puts "slice output budgets: [dict size $shortfall] registers short, by up to\
  [format %.1f [tcl::mathfunc::max 0 {*}[dict values $shortfall]]] ps"

if {[dict size $shortfall]} {
  regexp -line {^set_clock_uncertainty -hold (\S+) \[get_clocks} [read [set stream [open $::env(TOP_SDC)]]] -> base
  close $stream
  set scan_inputs {}
  dict for {pin short} $shortfall {
    set_clock_uncertainty -hold [expr {$base + $short}] [get_pins $pin]
    lappend scan_inputs {*}[get_pins -quiet [file dirname $pin]/SI]
  }
  if {[llength $scan_inputs]} {
    set_false_path -hold -to $scan_inputs
  }
  repair_timing_helper -hold
  unset_clock_uncertainty -hold [get_pins [dict keys $shortfall]]
  if {[llength $scan_inputs]} {
    unset_path_exceptions -hold -to $scan_inputs
  }
}

detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
