# macro clocks on the register tree
# Each macro is fed from a net of the ungated register tree above the leaf
# buffer nearest to it, through two buffers: a strong one beside that net's
# loads, which drives the long wire out to the macro, and one at the macro's
# clock pin. The 25 fF pin and the long wires so load no net of the tree.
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
set drivers {}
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
  set driver [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DRIVER) -load_pins [list [get_pins [get_full_name $near]/A]] \
    -location [list [expr {double($source_x) / $dbu}] [expr {double($source_y) / $dbu}]] \
    -buffer_name macro_clock_${index}_wire -net_name macro_clock_${index}_wire]
  lappend drivers [list $macro [sta::sta_to_db_inst $driver]]
  incr index
}

# macro clocks ahead of the registers
# A macro input needs 50 ps of hold, which costs buffers at every address and
# data pin. A macro whose clock comes later than MACRO_CLOCK_LEAD before the
# mean register arrival has its driver moved up one level of the tree, for a
# few rounds. Its paths keep some 400 ps of setup slack.
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[register_mean] - $::env(MACRO_CLOCK_LEAD)}]
  set moved 0
  foreach entry $drivers {
    lassign $entry macro driver
    if {[get_property [get_pins [$macro getName]/clk] arrival_max_rise] <= $target} continue
    set input [$driver findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
    set parent [[[$source getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    $driver setLocation {*}[[$source getInst] getLocation]
    incr moved
  }
  puts "round $round: [llength $drivers] macros aimed at [format %.1f $target] ps, $moved moved up a level"
  if {!$moved} break
  estimate_parasitics -placement
}
foreach entry $drivers {
  lassign $entry macro driver
  puts "[$macro getName] clocked from [[[$driver findITerm A] getNet] getName] at\
    [format %.1f [get_property [get_pins [$macro getName]/clk] arrival_max_rise]] ps"
}
global_connect

# constraints after the tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only now. SDC_FILE is unset at this stage, so the path comes under a
# name of its own.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_dont_use $::env(LOGIC_DONT_USE)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
