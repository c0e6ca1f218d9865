# clock balance
# The slices' registers follow their clock pins by the slice's own insertion
# delay, which the slice's build measures (SLICE_CLOCK_FILE) at SS and FF for
# two pin slews. The slice branch and the cfg_clk tree get a chain of delay
# cells, chosen so that the mean arrival of their registers meets that of the
# top's own clk registers at both corners.
#
# Arrivals are read without derates on the wires of a trial global route, at
# the slow corner as the late and at the fast corner as the early arrival.
# Those routes put each tree later than the extraction of the routed top does,
# by a lead of its own at each corner, and every mean is taken less its lead.
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
set block $rrc_top::block
unset_timing_derate
global_route -allow_congestion
estimate_parasitics -global_routing

proc lead {tree corner} {
  set name CLOCK_ROUTE_LEAD_[string toupper $tree]
  lindex $::env($name) [expr {$corner eq "fast"}]
}

# slice insertion: corner -> {slew mean ...}
set ::slice_insertion [dict create]
set stream [open $::env(SLICE_CLOCK_FILE)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(slow|fast)\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+\d+$} $line -> corner slew mean]} {
    utl::error FLW 953 "cannot read '$line' in $::env(SLICE_CLOCK_FILE)"
  }
  dict lappend ::slice_insertion $corner [list $slew $mean]
}
close $stream
foreach corner {slow fast} {
  if {![dict exists $::slice_insertion $corner] || [llength [dict get $::slice_insertion $corner]] < 2} {
    utl::error FLW 954 "$::env(SLICE_CLOCK_FILE) has no two slews at $corner"
  }
}

# linear in the pin slew between the two slews measured, and beyond them
proc slice_insertion {corner slew} {
  lassign [lsort -real -index 0 [dict get $::slice_insertion $corner]] low high
  lassign $low slew_low mean_low
  lassign $high slew_high mean_high
  expr {$mean_low + ($slew - $slew_low) * ($mean_high - $mean_low) / ($slew_high - $slew_low)}
}

# mean register arrival, slow and fast
proc register_mean {clock tree} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    if {[regexp {^spare_\d\d_\d\d$} [get_full_name $cell]]} continue
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  list [expr {$late / $count - [lead $tree slow]}] [expr {$early / $count - [lead $tree fast]}]
}

proc slice_mean {names} {
  set late 0.0
  set early 0.0
  foreach name $names {
    set pin [get_pins $name/clk]
    set late [expr {$late + [get_property $pin arrival_max_rise] \
      + [slice_insertion slow [get_property $pin slew_max_rise]]}]
    set early [expr {$early + [get_property $pin arrival_min_rise] \
      + [slice_insertion fast [get_property $pin slew_min_rise]]}]
  }
  set count [llength $names]
  list [expr {$late / $count - [lead slices slow]}] [expr {$early / $count - [lead slices fast]}]
}

proc worst_gap {means target} {
  expr {max(abs([lindex $means 0] - [lindex $target 0]), abs([lindex $means 1] - [lindex $target 1]))}
}

proc reroute {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# the buffer's loads back on its input net, the buffer and its own net gone
proc take_out {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc add_cell {master loads location} {
  global_route -start_incremental
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $loads \
    -location $location -buffer_name clk_delay -net_name clk_delay]]
  reroute
  return $buffer
}

# delay chain
# Each candidate is tried once as the chain's tail, driving the loads, and
# once at the head of a chain, driving another cell's input, for its delay at
# both corners. The chain is the tail and the set of heads, at most
# CLOCK_DELAY_MOST cells, whose summed delays bring the worse corner nearest
# the target, fewest cells first.
proc step_delays {loads location measure} {
  set before [{*}$measure]
  set steps {}
  foreach master $::env(CLOCK_DELAY_CELLS) {
    set buffer [add_cell $master $loads $location]
    set after [{*}$measure]
    lappend steps [list $master [expr {[lindex $after 0] - [lindex $before 0]}] \
      [expr {[lindex $after 1] - [lindex $before 1]}]]
    global_route -start_incremental
    take_out $buffer
    reroute
  }
  return $steps
}

# another master for a cell in place, its nets routed again
proc swap_measure {buffer name measure} {
  global_route -start_incremental
  $buffer swapMaster [[ord::get_db] findMaster $name]
  reroute
  if {[llength $measure]} {
    return [{*}$measure]
  }
}

proc balance {label loads location measure target} {
  set before [{*}$measure]
  set tails [step_delays $loads $location $measure]
  set probe [add_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] $loads $location]
  set heads [step_delays [get_pins [$probe getName]/A] $location $measure]
  global_route -start_incremental
  take_out $probe
  reroute
  puts "$label tails: [join [lmap step $tails {format {%s %+.1f %+.1f} {*}$step}] {, }] ps"
  puts "$label heads: [join [lmap step $heads {format {%s %+.1f %+.1f} {*}$step}] {, }] ps"

  # every tail with every multiset of heads
  set best [list {} [worst_gap $before $target]]
  set sets [list [list {} 0.0 0.0]]
  for {set count 0} {$count < $::env(CLOCK_DELAY_MOST)} {incr count} {
    set longer {}
    foreach entry $sets {
      lassign $entry cells late early
      for {set tail 0} {$tail < [llength $tails]} {incr tail} {
        set sum_late [expr {[lindex $before 0] + $late + [lindex $tails $tail 1]}]
        set sum_early [expr {[lindex $before 1] + $early + [lindex $tails $tail 2]}]
        set gap [worst_gap [list $sum_late $sum_early] $target]
        if {$gap < [lindex $best 1] - 0.05} {
          set best [list [concat $tail $cells] $gap]
        }
      }
      set first [expr {[llength $cells] ? [lindex $cells end] : 0}]
      for {set head $first} {$head < [llength $heads]} {incr head} {
        lappend longer [list [concat $cells $head] [expr {$late + [lindex $heads $head 1]}] \
          [expr {$early + [lindex $heads $head 2]}]]
      }
    }
    set sets $longer
  }

  set inserted {}
  set chosen [lindex $best 0]
  if {[llength $chosen]} {
    lappend inserted [add_cell [lindex $tails [lindex $chosen 0] 0] $loads $location]
    foreach head [lrange $chosen 1 end] {
      lappend inserted [add_cell [lindex $heads $head 0] [get_pins [[lindex $inserted end] getName]/A] $location]
    }
  }

  # measured changes on the inserted chain
  # The summed delays miss the chain's own by a few ps. Each cell is tried as
  # every other candidate and taken out, and each candidate is tried at the
  # head, on measured arrivals, and the best change is kept until none helps.
  set now [{*}$measure]
  for {set round 0} {$round < $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
    set best_gap [worst_gap $now $target]
    set best_move {}
    for {set index 0} {$index < [llength $inserted]} {incr index} {
      set buffer [lindex $inserted $index]
      set kept [$buffer getMaster]
      foreach name $::env(CLOCK_DELAY_CELLS) {
        if {$name eq [$kept getName]} continue
        set tried [swap_measure $buffer $name $measure]
        swap_measure $buffer [$kept getName] {}
        if {[worst_gap $tried $target] < $best_gap - 0.05} {
          set best_gap [worst_gap $tried $target]
          set best_move [list swap $index $name]
        }
      }
    }
    if {[llength $inserted] > 1} {
      set tail [lindex $inserted 0]
      set tail_master [[$tail getMaster] getName]
      global_route -start_incremental
      take_out $tail
      reroute
      set tried [{*}$measure]
      set inserted [lrange $inserted 1 end]
      set tail [add_cell $tail_master $loads $location]
      set inserted [linsert $inserted 0 $tail]
      if {[worst_gap $tried $target] < $best_gap - 0.05} {
        set best_gap [worst_gap $tried $target]
        set best_move [list remove]
      }
    }
    if {[llength $inserted] < $::env(CLOCK_DELAY_MOST)} {
      set head [expr {[llength $inserted] ? [get_pins [[lindex $inserted end] getName]/A] : $loads}]
      foreach name $::env(CLOCK_DELAY_CELLS) {
        set buffer [add_cell $name $head $location]
        set tried [{*}$measure]
        global_route -start_incremental
        take_out $buffer
        reroute
        if {[worst_gap $tried $target] < $best_gap - 0.05} {
          set best_gap [worst_gap $tried $target]
          set best_move [list add $name]
        }
      }
    }
    if {![llength $best_move]} break
    switch [lindex $best_move 0] {
      swap { swap_measure [lindex $inserted [lindex $best_move 1]] [lindex $best_move 2] {} }
      remove {
        global_route -start_incremental
        take_out [lindex $inserted 0]
        reroute
        set inserted [lrange $inserted 1 end]
      }
      add {
        set head [expr {[llength $inserted] ? [get_pins [[lindex $inserted end] getName]/A] : $loads}]
        lappend inserted [add_cell [lindex $best_move 1] $head $location]
      }
    }
    set now [{*}$measure]
  }
  set now [{*}$measure]
  puts [format "%s: registers at %.1f and %.1f ps (SS, FF), %d cells (%s), now %.1f and %.1f for %.1f and %.1f" \
    $label {*}$before [llength $inserted] [join [lmap buffer $inserted {[$buffer getMaster] getName}] {, }] \
    {*}$now {*}$target]
  return $inserted
}

set target [register_mean clk registers]
puts [format "clk registers at %.1f and %.1f ps (SS, FF) less their leads" {*}$target]

# slice branch
set ::clock_balance_cells {}
foreach {pair names} {upper {u_slice0 u_slice2} lower {u_slice1 u_slice3}} {
  set driver [get_cells [lindex [lsearch -inline -all $::clock_slice_buffers *$pair*] 0]]
  set box [[sta::sta_to_db_inst $driver] getBBox]
  set location [list [rrc_top::microns [$box xMin]] [rrc_top::microns [$box yMin]]]
  lappend ::clock_balance_cells {*}[balance "slices [join $names {, }]" [get_pins [get_full_name $driver]/A] \
    $location [list slice_mean $names] $target]
}

# cfg_clk tree
set port_net [[$block findBTerm cfg_clk] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set location [list [rrc_top::microns [expr {[$rrc_top::core xMin] + [rrc_top::dbu 1]}]] \
  [rrc_top::microns [$port_box yMin]]]
lappend ::clock_balance_cells {*}[balance cfg_clk $loads $location {register_mean cfg_clk cfg} $target]

# the assumption for the check after routing
set record [open $::env(RESULTS_DIR)/clock_balance.txt w]
puts $record "# corner, pin slew, slice insertion (ps) as the balance assumed it, from $::env(SLICE_CLOCK_FILE)"
foreach corner {slow fast} {
  foreach entry [dict get $::slice_insertion $corner] {
    puts $record "$corner [join $entry { }]"
  }
}
close $record
