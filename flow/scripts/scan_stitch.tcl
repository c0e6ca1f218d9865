# scan stitch
# Chains are cut from the placed scan flops by location and ordered by a nearest
# neighbour walk from the chain's scan_in pin. SCAN_DOMAINS lists, for each
# clock, the number of chains and the index of the first chain's ports.
# Each level keeps its own copy. The top's cuts bands by y and walks one clock
# gate's flops at a time, while this one cuts by x and walks by distance alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first global placement
# With every pin fixed at the floorplan, the flow skips its placement without
# pins, so the chains get one of their own here.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# the output net of a flop, made if nothing reads it yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domains $::env(SCAN_DOMAINS)
set record {}
foreach {clock count first} $domains {
  if {[llength $domains] == 3} {
    set members $flops
  } else {
    set clocked {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] { dict set clocked [get_full_name $cell] 1 }
    set members [lmap inst $flops { expr {[dict exists $clocked [$inst getName]] ? $inst : [continue]} }]
  }

  # bands of equal size from west to east
  set sorted [lsort -integer -index 1 [lmap inst $members { list $inst {*}[centre $inst] }]]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr {$chain * $total / $count}]
    set high [expr {($chain + 1) * $total / $count - 1}]
    set left [lrange $sorted $low $high]
    set index [expr {$first + $chain}]
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    # nearest neighbour walk
    lassign [centre [lindex [[$block findBTerm $scan_in] getBPins] 0]] x y
    set order {}
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set position 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $left $best] inst x y
      lappend order $inst
      set left [lreplace $left $best $best]
    }

    # wiring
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
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne "" && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }

    # Every scan flop drives its successor from QN, so each one inverts the bit.
    lappend record [dict create chain $index scan_in $scan_in scan_out $scan_out \
      length [llength $order] inversions [llength $order] flops [lmap inst $order { $inst getName }]]
    puts "chain $index: [llength $order] flops from $scan_in to $scan_out"
  }
}

# chain record for the shift simulation
set file [open $::env(SCAN_RECORD) w]
puts $file "\{\"chains\": \["
set entries {}
foreach entry $record {
  set flops [join [lmap name [dict get $entry flops] { format {"%s"} [string map {\\ {}} $name] }] ", "]
  lappend entries [format {  {"chain": %d, "scan_in": "%s", "scan_out": "%s", "length": %d, "inversions": %d, "flops": [%s]}} \
    [dict get $entry chain] [dict get $entry scan_in] [dict get $entry scan_out] \
    [dict get $entry length] [dict get $entry inversions] $flops]
}
puts $file [join $entries ",\n"]
puts $file "\]\}"
close $file
