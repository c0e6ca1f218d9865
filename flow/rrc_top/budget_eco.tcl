# slice output budgets: hold repair on the routed top
# The repair after the tree holds the slice copies' output budgets on trial
# routes, and the routed top can still come out short of them. This stage takes
# the paths that flat timing finds short on the routed top's extraction
# (budget_measure.tcl, one file a corner) and pads them with a hold repair on
# that extraction, in the slice views' timing. A clock uncertainty holds for
# both corners at once, so each short register gets the extra hold uncertainty
# that asks at FF for the path's present slack plus its shortfall, an SS
# shortfall taken at FF_SS_DELAY_RATIO of itself, since a hold cell's FF delay
# is at least that share of its SS delay. The repair pads nothing else: it has
# no margin, and sign-off's hold passes. The new cells are placed with every
# other cell locked, their nets routed again, and the rows filled again.
#
# It runs in the flow's environment (its make target 'run'), which gives the
# corners, libraries, barred cells and wire values of the other stages, and
# reads BUDGET_IN from the results folder and writes BUDGET_OUT there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BUDGET_IN) 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# HB1xp67 to HB4xp67 and BUFx2, RVT and LVT: FF delay 0.45 to 0.57 of SS at a
# mid slew and load of the platform's tables
set ratio $::env(FF_SS_DELAY_RATIO)

# shortfall of each path, endpoint and slice output, at each corner
set short [dict create]
foreach file $::env(BUDGET_MEASURES) {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^short (slow|fast) (\S+) (\S+) (\S+)$} $line -> corner endpoint pin missing]} {
      dict set short [list $endpoint $pin] $corner $missing
    }
  }
  close $stream
}
puts "slice output budgets: [dict size $short] paths short on the extraction"
if {![dict size $short]} {
  write_db $::env(RESULTS_DIR)/$::env(BUDGET_OUT)
  exit
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUDGET_SPEF)
}
# the port budgets count from the mean clock arrival on the extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# extra hold uncertainty of each register
set extra [dict create]
dict for {key corners} $short {
  lassign $key endpoint pin
  set missing 0.0
  if {[dict exists $corners fast]} { set missing [dict get $corners fast] }
  if {[dict exists $corners slow]} { set missing [expr {max($missing, $ratio * [dict get $corners slow])}] }
  set clock [get_pins -quiet [file dirname $endpoint]/CLK]
  if {![llength $clock]} {
    utl::error FLW 976 "$endpoint takes $pin and is not a register's data pin"
  }
  set paths [find_timing_paths -through [get_pins $pin] -to [get_pins $endpoint] -path_delay min -corner fast]
  if {![llength $paths]} {
    utl::error FLW 977 "no hold path from $pin to $endpoint at fast"
  }
  set need [expr {[get_property [lindex $paths 0] slack] + $missing + 1}]
  set name [get_full_name $clock]
  if {![dict exists $extra $name] || [dict get $extra $name] < $need} {
    dict set extra $name $need
  }
  puts [format "slice output budgets: %s from %s short by %s, extra %.1f" $endpoint $pin $corners $need]
}

regexp -line {^set_clock_uncertainty -hold (\S+) \[get_clocks} [read [set stream [open $::env(TOP_SDC)]]] -> base
close $stream
set scan_inputs {}
dict for {pin need} $extra {
  set_clock_uncertainty -hold [expr {$base + $need}] [get_pins $pin]
  lappend scan_inputs {*}[get_pins -quiet [file dirname $pin]/SI]
}
if {[llength $scan_inputs]} {
  set_false_path -hold -to $scan_inputs
}
report_worst_slack -min
report_worst_slack -max

# fill out, every placed cell locked
set block [ord::get_db_block]
set fill_patterns $::env(FILL_CELLS)
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_patterns {
    if {[string match $pattern $master]} {
      odb::dbInst_destroy $inst
      incr fill
      break
    }
  }
}
set held {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "slice output budgets: $fill fill cells taken out, [llength $held] cells locked"

global_route -start_incremental
repair_timing -hold -hold_margin -1 -verbose
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the new and changed cells, and their nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "slice output budgets: [llength $changed] cells added or changed, [dict size $nets] nets routed again"
global_route -end_incremental
set report $::env(REPORTS_DIR)/[file rootname $::env(BUDGET_OUT)]_drc.rpt
detailed_route -output_drc $report -verbose 1
if {![file exists $report] || [file size $report] > 0} {
  utl::error FLW 978 "the router left violations or wrote no report: $report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(BUDGET_OUT)
