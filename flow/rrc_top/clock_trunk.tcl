# clock trunk
# clk enters on the east edge at the right channel and is buffered along the
# channel to the die centre. There the trunk splits into the slice branch, one
# buffer beside each pair of slice clock pins, and the register tap, under which
# the tree builder makes the tree of the top's own registers and clock gates.
source [file join [file dirname [info script]] geometry.tcl]
set block $rrc_top::block
set buffer $::env(CLOCK_TRUNK_BUFFER)

proc place_at {x y} {
  list [rrc_top::microns $x] [rrc_top::microns $y]
}

# clock gates
# Every gate becomes CLOCK_GATE_CELL, an LVT gate with an enable setup of about
# 45 ps against 57 for the synthesized one, strong enough to drive the first
# level of its own tree. A gate whose registers spread over more than
# CLOCK_GATE_SPAN um along either axis gets a copy for each further stretch,
# placed among its share of the registers. The copies take the same clock,
# enable and scan enable, so every register keeps its gated clock. Behind a
# single gate, the 288 registers of a skid entry, which span the die, had a
# tree of 160 ps, and the enable from dec_llr_ready lost as much.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set span_limit [rrc_top::dbu $::env(CLOCK_GATE_SPAN)]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  if {max($width, $height) <= $span_limit} continue

  # stretches of at most the span, cut where the registers run past it
  set shares {}
  set share {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $share] && [lindex $sink $axis] - [lindex $share 0 $axis] > $span_limit} {
      lappend shares $share
      set share {}
    }
    lappend share $sink
  }
  lappend shares $share
  for {set part 0} {$part < [llength $shares]} {incr part} {
    set share [lindex $shares $part]
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$part"]
      [$copy findITerm GCLK] connect $net
      foreach sink $share {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $share { lindex $sink 1 }]] / [llength $share]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $share { lindex $sink 2 }]] / [llength $share]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "$copies copies of clock gates"

# clock pins
# The slices leave the clock net here. Left on it, they would be balanced as
# sinks of the register tree.
set loads {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq $rrc_top::master} {
    $iterm disconnect
    lappend ::clock_slices [$inst getName]
  } else {
    lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}

# east edge to the die centre
# One buffer every CLOCK_TRUNK_STEP um along the channel. Each new buffer takes
# over every load, so the last one, at the centre, drives them all.
set start [expr {[$rrc_top::core xMax] - [rrc_top::dbu 2]}]
set span [expr {$start - $rrc_top::spine_centre}]
set steps [expr {max(1, int(ceil(double($span) / [rrc_top::dbu $::env(CLOCK_TRUNK_STEP)])))}]
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$start - $step * $span / $steps}]
  set name [expr {$step == $steps ? "clk_centre" : "clk_trunk_$step"}]
  set inst [insert_buffer -buffer_cell $buffer -load_pins $loads -location [place_at $x $rrc_top::channel_centre] \
    -buffer_name $name -net_name $name]
}
set centre [sta::sta_to_db_inst $inst]

# register tap
set inst [insert_buffer -buffer_cell $buffer -load_pins $loads \
  -location [place_at $rrc_top::spine_centre $rrc_top::channel_centre] -buffer_name clk_registers -net_name clk_registers]
set register_net [[[sta::sta_to_db_inst $inst] findITerm Y] getNet]

# slice branch
# Each pair of slice clock pins, one each side of the spine, is driven by a
# buffer on the spine centre line at their height.
set centre_net [[$centre findITerm Y] getNet]
foreach {pair names} {upper {u_slice0 u_slice2} lower {u_slice1 u_slice3}} {
  set pins {}
  foreach name $names {
    set iterm [[$block findInst $name] findITerm clk]
    $iterm connect $centre_net
    lappend pins [get_pins $name/clk]
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  }
  set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location [place_at $rrc_top::spine_centre $y] \
    -buffer_name clk_slices_$pair -net_name clk_slices_$pair]
  lappend ::clock_slice_buffers [get_full_name $inst]
}

# trees behind the clock gates
# These are built first, on their own, so that the tree on the register tap
# sees their delays and balances the gated registers against the free ones. The
# flow's own call then builds the trees on the tap and on cfg_clk.
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated [[[$inst findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $gated {*}$::env(CTS_ARGS)
set ::env(CTS_ARGS) [concat -clk_nets [list [list [$register_net getName] cfg_clk]] $::env(CTS_ARGS)]
puts "clock trunk of $steps steps to the centre, slices [join $::clock_slices {, }] on their branch,\
  trees behind [llength $gated] clock gates"
