# macro clocks on the register tree
# Each macro is fed from the tree net one level above the nearest ungated leaf
# buffer, through two buffers: a strong one beside that net's loads, which drives
# the long wire out to the macro, and one at the macro's clock pin. Their delay
# and the wire's take about the time of the two tree levels below, so that the
# macro is clocked with the registers, and the 25 fF pin and long wires load no
# net of the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# ungated tree: buffers reached from the clock net, clock gates excluded
set leaves {}
set nets [list [$block findNet [lindex $::macro_clock_pins 0 1]]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [output_net $inst]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} {
  utl::error FLW 951 "the clock tree has no ungated leaf buffer"
}

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry macro clock_name
  set pin [$macro findITerm clk]
  lassign [centre $pin] x y

  set nearest ""
  set best -1
  foreach leaf $leaves {
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # the leaf's driver, unless the leaf hangs on the clock net itself
  set feed [[$nearest findITerm A] getNet]
  set source [[$feed getFirstOutput] getInst]
  if {$source ne "NULL" && [string match BUF* [[$source getMaster] getName]]} {
    set feed [[$source findITerm A] getNet]
  } else {
    set source $nearest
  }
  lassign [centre $source] source_x source_y

  $pin connect $feed
  set near [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [list [get_pins [$macro getName]/clk]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_${index}_pin -net_name macro_clock_${index}_pin]
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_DRIVER) -load_pins [list [get_pins [get_full_name $near]/A]] \
    -location [list [expr {double($source_x) / $dbu}] [expr {double($source_y) / $dbu}]] \
    -buffer_name macro_clock_${index}_wire -net_name macro_clock_${index}_wire
  puts "[$macro getName] clocked from [$feed getName] beside [$source getName], \
    [expr {double(abs($source_x - $x) + abs($source_y - $y)) / $dbu}] um away"
  incr index
}
global_connect

# constraints after the tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only now. SDC_FILE is unset at this stage, so the path comes under a
# name of its own.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
