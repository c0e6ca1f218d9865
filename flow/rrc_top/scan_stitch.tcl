# scan stitch
# SCAN_DOMAINS lists, for each clock, its number of chains and the port index of
# its first chain. A domain's scan flops are cut into bands of equal size from
# south to north, and each band is ordered by a nearest neighbour walk from its
# scan_in pin. Registers are matched to their clock through the timer's own
# objects, since the timer and the database spell bus names apart.
# Each level keeps its own copy. The slice's cuts bands by x and walks by distance
# alone, while this one cuts by y and walks one clock gate's flops at a time.
set block [ord::get_db_block]

# first global placement
# Every pin is fixed at the floorplan, so the flow skips its placement without
# pins, and the chains get one of their own here.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 936 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the QN net of a flop, made where nothing reads it yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set record {}
foreach {clock count first} $::env(SCAN_DOMAINS) {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend members [list $inst {*}[centre [$inst getBBox]] [[[$inst findITerm CLK] getNet] getName]]
    }
  }
  set members [lsort -integer -index 2 $members]
  set total [llength $members]

  for {set chain 0} {$chain < $count} {incr chain} {
    set left [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set index [expr {$first + $chain}]
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    # nearest neighbour walk
    # The walk finishes the flops behind one clock gate before it moves to
    # another. A step between two gates' trees crosses their skew and would
    # need hold buffers.
    lassign [centre [[[$block findBTerm $scan_in] getBPins] getBBox]] x y
    set gate ""
    set away [expr {[[$block getDieArea] dx] + [[$block getDieArea] dy]}]
    set order {}
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set position 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {[lindex $entry 3] ne $gate} { incr distance $away }
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $left $best] inst x y gate
      lappend order $inst
      set left [lreplace $left $best $best]
    }

    # wiring, and the tie cell that held scan_out low taken away
    set previous [port_net $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set bterm [$block findBTerm $scan_out]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }

    # Every scan flop drives its successor from QN, so each one inverts the bit.
    lappend record [list $index $clock $scan_in $scan_out [lmap inst $order { $inst getName }]]
    puts "chain $index ($clock): [llength $order] flops from $scan_in to $scan_out"
  }
}

# chain record for the shift simulation
set entries {}
foreach entry $record {
  lassign $entry index clock scan_in scan_out names
  set flops [join [lmap name $names { format {"%s"} [string map {\\ \\\\ \" \\\"} $name] }] ", "]
  lappend entries [format {  {"chain": %d, "clock": "%s", "scan_in": "%s", "scan_out": "%s", "length": %d, "inversions": %d, "flops": [%s]}} \
    $index $clock $scan_in $scan_out [llength $names] [llength $names] $flops]
}
set file [open $::env(SCAN_RECORD) w]
puts $file "\{\"chains\": \[\n[join $entries ",\n"]\n\]\}"
close $file
