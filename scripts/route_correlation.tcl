# per-net wire of the trial global routes against the detailed routes
# The trial routes are made again on the database of the last repair, as the
# repair and make hold-margin make them, and their estimate is written as a
# SPEF. LAYER_RC may name further files of layer values, sourced after the
# routing layers. The detailed routes are read from the final database.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(GRT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ROUTE_LAYERS)
set rc_files [list $::env(PLATFORM_DIR)/setRC.tcl $::env(ROUTE_LAYERS)]
if {[info exists ::env(LAYER_RC)]} {
  foreach file $::env(LAYER_RC) {
    source $file
    lappend rc_files $file
  }
}
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing -spef_file $::env(OUT)/estimate.spef

proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

proc list_or_dash {items} {
  expr {[llength $items] ? [join $items ,] : "-"}
}

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set nets [routed_nets $block]
if {![llength $nets]} {
  utl::error FLW 986 "no routed net in $::env(GRT_ODB)"
}
report_wire_length -net [get_nets *] -global_route -verbose -file $::env(OUT)/global.txt

# layer values of the estimate, slice boxes and die
# The values are read from the files that set them, in kohm and fF (per um for
# wires), and held against the three digits that the session reports.
set layer_rc [dict create]
set via_rc [dict create]
foreach file $rc_files {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+(.*)$} $line -> options]} continue
    set values [dict create {*}$options]
    if {[dict exists $values -layer]} {
      set name [dict get $values -layer]
      set old [expr {[dict exists $layer_rc $name] ? [dict get $layer_rc $name] : {-resistance 0 -capacitance 0}}]
      dict set layer_rc $name [dict merge $old [dict filter $values key -resistance -capacitance]]
    } elseif {[dict exists $values -via]} {
      dict set via_rc [dict get $values -via] [dict get $values -resistance]
    }
  }
  close $stream
}
sta::redirect_string_begin
report_layer_rc
set report [sta::redirect_string_end]
foreach {-> name ohms farads} [regexp -all -inline -line {^\s*(M\d+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$} $report] {
  set given_rc [expr {[dict exists $layer_rc $name] ? [dict get $layer_rc $name] : {-resistance 0 -capacitance 0}}]
  foreach {option value} [list -resistance $ohms -capacitance $farads] {
    set given [dict get $given_rc $option]
    if {abs($given - $value) > 0.006 * max(abs($given), abs($value))} {
      utl::error FLW 984 "$name $option is $value in the session but $given in $rc_files"
    }
  }
}

set out [open $::env(OUT)/nets.txt w]
puts $out "gcell [expr {double($gcell) / $dbu}]"
puts $out "die [lmap value [[$block getDieArea] ll] {expr {double($value) / $dbu}}]\
  [lmap value [[$block getDieArea] ur] {expr {double($value) / $dbu}}]"
dict for {name values} $layer_rc {
  puts $out "layer $name [dict get $values -resistance] [dict get $values -capacitance]"
}
dict for {name ohms} $via_rc {
  puts $out "via $name $ohms"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]"
}

# trial routes of each net
# A guide longer than one gcell is a wire, and its length is taken less one
# gcell, from gcell centre to gcell centre, since the router's own per-net
# report adds one gcell to every wire. A one-gcell guide is a via or a pin's
# access.
foreach net $nets {
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" || $rule eq "" ? "-" : [$rule getName]}]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set driver [expr {[llength [$net getBTerms]] ? "port" : "-"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      break
    }
  }
  set wires [dict create]
  set stops 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy])}]
    if {$span <= $gcell} {
      incr stops
      continue
    }
    dict incr wires [[$guide getLayer] getName] [expr {$span - $gcell}]
    dict incr wires "[[$guide getLayer] getName]#"
  }
  set layers {}
  dict for {name length} $wires {
    if {[string index $name end] eq "#"} continue
    lappend layers "$name=[expr {double($length) / $dbu}]/[dict get $wires $name#]"
  }
  puts $out [format "net %s %s %s %s %d %.3f %.3f %.3f %.3f %d %s" [$net getName] $kind $rule $driver \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}] \
    $stops [list_or_dash $layers]]
}
close $out
puts "[llength $nets] nets of the trial routes written"

# detailed routes
# Wire lengths run between the ends of each centre line, as the router reports
# them, and vias are counted by their lower layer.
ord::clear
read_db $::env(ROUTED_ODB)
set routed [routed_nets [ord::get_db_block]]
if {[llength $routed] != [llength $nets]} {
  utl::warn FLW 982 "[llength $routed] nets in $::env(ROUTED_ODB) against [llength $nets] in $::env(GRT_ODB)"
}
set out [open $::env(OUT)/detailed.txt w]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set wired 0
foreach net $routed {
  set wire [$net getWire]
  set lengths [dict create]
  set vias [dict create]
  if {$wire ne "NULL" && $wire ne ""} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
        dict incr vias $layer
      } else {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
    incr wired
  }
  set layers [lmap {name length} $lengths {string cat $name = [expr {double($length) / $dbu}]}]
  set cuts [lmap {name count} $vias {string cat $name = $count}]
  puts $out "net [$net getName] [list_or_dash $layers] [list_or_dash $cuts]"
}
close $out
if {!$wired} {
  utl::error FLW 985 "no net of $::env(ROUTED_ODB) has a detailed route"
}
puts "$wired nets of the detailed routes written"
