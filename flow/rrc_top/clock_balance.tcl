# clock balance
# The slices' registers follow their clock pins by the slice's own insertion
# delay. The slice branch and the cfg_clk tree are delayed, a buffer at a time,
# until the mean arrival of their registers meets that of the top's own clk
# registers. Arrivals are read at the slow corner without the derates, as the
# clock tree report reads them, on the wires of a trial global route. Against
# the extraction of the routed top, those routes put the top's register tree
# 30 ps later, relative to the slice branch and the small cfg_clk tree (31 and
# 30 ps in two builds), and placement estimates 15 ps earlier. Both therefore
# aim at the routes' mean less CLOCK_ROUTE_LEAD.
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
set block $rrc_top::block
unset_timing_derate
global_route -allow_congestion
estimate_parasitics -global_routing

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc slice_mean {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins $name/clk] arrival_max_rise]}]
  }
  expr {$total / [llength $names] + $::env(SLICE_CLOCK_INSERTION)}
}

# Puts buffers in front of the loads, each new one next to them, until the
# measure lies within half a buffer's delay of the target. A buffer that
# overshoots the target by more than it stood short is taken out again.
proc delay_until {loads location measure target} {
  set added 0
  set now [{*}$measure]
  while {$now < $target} {
    if {$added == $::env(CLOCK_DELAY_MOST)} {
      utl::warn FLW 952 "[llength $loads] clock loads still [format %.1f [expr {$target - $now}]] ps early after $added buffers"
      break
    }
    global_route -start_incremental
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $loads \
      -location $location -buffer_name clk_delay -net_name clk_delay]]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set before $now
    set now [{*}$measure]
    if {$now - $target > $target - $before} {
      global_route -start_incremental
      take_out $buffer
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      set now [{*}$measure]
      break
    }
    incr added
  }
  return $added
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

set target [expr {[register_mean clk] - $::env(CLOCK_ROUTE_LEAD)}]

# slice branch
foreach {pair names} {upper {u_slice0 u_slice2} lower {u_slice1 u_slice3}} {
  set driver [get_cells [lindex [lsearch -inline -all $::clock_slice_buffers *$pair*] 0]]
  set box [[sta::sta_to_db_inst $driver] getBBox]
  set location [list [rrc_top::microns [$box xMin]] [rrc_top::microns [$box yMin]]]
  set before [slice_mean $names]
  set added [delay_until [get_pins [get_full_name $driver]/A] $location [list slice_mean $names] $target]
  puts [format "slices %s: registers at %.1f ps, %d buffers, now %.1f for a target of %.1f" \
    [join $names {, }] $before $added [slice_mean $names] $target]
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
set before [register_mean cfg_clk]
set added [delay_until $loads $location {register_mean cfg_clk} $target]
puts [format "cfg_clk: registers at %.1f ps, %d buffers, now %.1f for a target of %.1f" $before $added \
  [register_mean cfg_clk] $target]
