# clock insertion delay and skew of clk across the top and its four slices, at one corner
# Figures are nominal: the derates of the constraints are taken off after they
# are read, so that the limits compare with the tree as built.
set corner $::env(CORNER_NAME)
set report $::env(REPORT)
set block_limit $::env(BLOCK_LIMIT)
set slice_limit $::env(SLICE_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set fanout_limit $::env(FANOUT_LIMIT)
set balance_limit $::env(BALANCE_LIMIT)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rrc_top

set slices {}
foreach index {0 1 2 3} {
  if {![llength [get_cells -quiet u_slice$index/*]]} {
    utl::error FLW 981 "u_slice$index has no cells from the slice netlist"
  }
  lappend slices u_slice$index
}

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate

set file [open $report w]
puts $file "clock tree of clk in rrc_top, corner $corner"
puts $file "netlists $::env(TOP_NETLIST) $::env(SLICE_NETLIST)"
puts $file "parasitics $::env(TOP_SPEF) $::env(SLICE_SPEF)"
set failures {}

# sinks
# Clock gates pass the clock on and are no sinks. Every other clock pin of the
# clk domain is a register or a macro.
set registers {}
set macros {}
set crowded {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate} continue
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    lappend failures "[get_full_name $pin] has no clock arrival"
    continue
  }
  set name [get_full_name $pin]
  if {[get_property $cell is_memory]} {
    lappend macros [list $late $name]
  } else {
    lappend registers [list $late $name]
  }

  # A net that drives this many clock pins has had no tree built.
  set net [get_nets -of_objects $pin]
  set loads [llength [get_pins -quiet -of_objects $net]]
  if {$loads > $fanout_limit} {
    dict set crowded [get_full_name $net] $loads
  }
}
if {[dict size $crowded]} {
  foreach {net loads} [lsort -stride 2 -index 1 -integer -decreasing $crowded] {
    puts $file "clock net $net drives $loads pins"
  }
  puts $file "FAIL: no clock tree: [dict size $crowded] clock nets drive more than $fanout_limit pins each"
  puts $file "CLOCK TREE FAIL"
  close $file
  exit 1
}
if {![llength $registers] || ![llength $macros]} {
  lappend failures "found [llength $registers] registers and [llength $macros] macros on clk"
}

proc spread {entries} {
  set delays [lmap entry $entries { lindex $entry 0 }]
  set sorted [lsort -real -index 0 $entries]
  list [lindex $sorted 0 0] [lindex $sorted end 0] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
    [llength $delays] [lindex $sorted end 1]
}

# insertion from the block pin
set source [get_property [get_ports clk] arrival_max_rise]
puts $file [format "block pin clk arrival %.1f ps" $source]
set sinks [concat $registers $macros]
foreach level [concat top $slices] {
  foreach {kind entries} [list registers $registers macros $macros] {
    set chosen [lsearch -all -inline -regexp -index 1 $entries [expr {$level eq "top" ? {^(?!u_slice\d/)} : "^$level/"}]]
    if {![llength $chosen]} continue
    lassign [spread $chosen] low high mean count
    puts $file [format "insertion %-8s %-9s %7.1f to %7.1f ps, mean %7.1f, %5d pins" \
      $level $kind [expr {$low - $source}] [expr {$high - $source}] [expr {$mean - $source}] $count]
  }
}
if {[llength $sinks]} {
  lassign [spread $sinks] low high mean count latest
  set insertion [expr {$high - $source}]
  puts $file [format "insertion from the block pin %.1f ps at %s, limit %s ps" $insertion $latest $block_limit]
  if {$insertion > $block_limit} {
    lappend failures [format "insertion from the block pin %.1f ps over %s ps" $insertion $block_limit]
  }
}

# top share and insertion inside each slice
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set chosen [lsearch -all -inline -regexp -index 1 $sinks "^$slice/"]
  if {![llength $chosen]} {
    lappend failures "$slice has no clock sinks"
    continue
  }
  lassign [spread $chosen] low high mean count latest
  set inside [expr {$high - $arrival}]
  puts $file [format "%s clock pin: top share %.1f ps, slew %.1f ps, inside %.1f to %.1f ps, limit %s ps" \
    $slice [expr {$arrival - $source}] $slew [expr {$low - $arrival}] $inside $slice_limit]
  if {$inside > $slice_limit} {
    lappend failures [format "insertion inside %s %.1f ps over %s ps, at %s" $slice $inside $slice_limit $latest]
  }
}

# each slice copy's registers against the top's own
set own [lsearch -all -inline -regexp -index 1 $registers {^(?!u_slice\d/)}]
if {![llength $own]} {
  lappend failures "the top has no registers of its own on clk"
} else {
  set own_mean [lindex [spread $own] 2]
  foreach slice $slices {
    set chosen [lsearch -all -inline -regexp -index 1 $registers "^$slice/"]
    if {![llength $chosen]} continue
    set offset [expr {[lindex [spread $chosen] 2] - $own_mean}]
    puts $file [format "%s registers' mean %+.1f ps from the top's own, limit %s ps" $slice $offset $balance_limit]
    if {abs($offset) > $balance_limit} {
      lappend failures [format "%s registers' mean %+.1f ps from the top's own, over %s ps" $slice $offset $balance_limit]
    }
  }
}

# skew of the registers across both levels
if {[llength $registers]} {
  lassign [spread $registers] low high mean count latest
  set earliest [lindex [lsort -real -index 0 $registers] 0 1]
  set skew [expr {$high - $low}]
  puts $file [format "skew of %d registers %.1f ps (%s at %.1f, %s at %.1f), limit %s ps" \
    $count $skew $earliest [expr {$low - $source}] $latest [expr {$high - $source}] $skew_limit]
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
  }
}

# cfg_clk registers against the clk registers, for the record
set config {}
foreach pin [all_registers -clock cfg_clk -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $late]} { lappend config [list $late [get_full_name $pin]] }
}
if {[llength $config] && [llength $registers]} {
  set core_mean [lindex [spread $registers] 2]
  lassign [spread $config] low high mean count
  puts $file [format "cfg_clk registers %.1f to %.1f ps, mean %.1f against %.1f of the clk registers, %d pins" \
    [expr {$low - $source}] [expr {$high - $source}] [expr {$mean - $source}] [expr {$core_mean - $source}] $count]
}

foreach failure $failures {
  puts $file "FAIL: $failure"
}
puts $file [expr {[llength $failures] ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
close $file
exit [expr {[llength $failures] > 0}]
