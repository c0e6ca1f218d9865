# scan order after the clock tree
# The chains that scan_stitch.tcl made before the tree are cut again and each
# is ordered along the tree, so that a scan flop and the next hang on one leaf
# or one branch wherever they can.
namespace eval scan_order {
  variable block [ord::get_db_block]

  # The constraints derate cells and wires by 5% either way, so the clock
  # path below the common net of two flops costs a tenth of its delay in hold.
  variable derate_spread 0.105

  # A picosecond of expected hold loss weighs as much as 20 um of chain wire.
  variable skew_weight 20.0

  # Chain wires longer than this are cut by buffers. The QN of an SDFHx1
  # reached 500 ps of slew at SS over 100 um of wire.
  variable longest_wire 60
  variable wire_buffer BUFx2_ASAP7_75t_R

  proc is_port {object} {
    expr {[$object getObjectType] == $::odb::dbBTermObj}
  }

  proc place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { lappend found $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend found $bterm }
    }
    return $found
  }

  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend found $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
  }

  proc repeater {inst} {
    expr {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] &&
      [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}
  }

  # the flop pin or port behind a scan input or output, through buffers and
  # inverters, and the number of inverters
  proc trace {sink} {
    set inversions 0
    while 1 {
      set net [$sink getNet]
      if {$net eq "NULL"} { return [list "" $inversions] }
      set from [drivers $net]
      if {[llength $from] != 1} { return [list "" $inversions] }
      if {[is_port $from]} { return [list $from $inversions] }
      set inst [$from getInst]
      if {![repeater $inst]} { return [list $from $inversions] }
      if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { incr inversions }
      set sink [$inst findITerm A]
    }
  }

  proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
  }

  # clock tree
  # Every net is known by its name. The list of a leaf runs up to the clock
  # port and ends in "", a root above all ports.
  proc clock_parent {net} {
    set from [drivers $net]
    if {[llength $from] != 1 || [is_port $from]} { return "" }
    set inst [$from getInst]
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return ""
  }

  proc ancestors {leaf} {
    variable block
    variable ancestry
    variable net_arrival
    if {[dict exists $ancestry $leaf]} { return [dict get $ancestry $leaf] }
    set names {}
    set net [$block findNet $leaf]
    while {$net ne "" && $net ne "NULL" && [llength $names] < 64} {
      set name [$net getName]
      lappend names $name
      if {![dict exists $net_arrival $name]} {
        set from [drivers $net]
        set arrival 0.0
        if {[llength $from] == 1 && ![is_port $from]} {
          set arrival [get_property [sta::db_to_sta_pin $from] arrival_min_rise]
        }
        dict set net_arrival $name $arrival
      }
      set net [clock_parent $net]
    }
    lappend names ""
    dict set ancestry $leaf $names
    return $names
  }

  # The charge of a step between two leaves is its expected loss of hold: the
  # capture leaf's mean arrival over the launch leaf's, plus the derate
  # spread on the capture path below their last common net.
  proc risk {from to} {
    variable leaf_arrival
    variable net_arrival
    variable derate_spread
    set launch [dict get $leaf_arrival $from]
    set capture [dict get $leaf_arrival $to]
    set common 0.0
    set above [ancestors $from]
    foreach name [ancestors $to] {
      if {$name in $above} {
        if {$name ne ""} { set common [dict get $net_arrival $name] }
        break
      }
    }
    expr {$capture - $launch + $derate_spread * ($capture - $common)}
  }

  # the flop of a flat {flop x y ...} list nearest a point
  proc nearest {members x y} {
    set best ""
    set best_distance -1
    foreach {flop fx fy} $members {
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $flop $fx $fy]
        set best_distance $distance
      }
    }
    lappend best $best_distance
  }

  # nearest neighbour walk over a flat list from a point
  proc sweep {members x y} {
    set order {}
    while {[llength $members]} {
      lassign [nearest $members $x $y] flop x y
      lappend order $flop $x $y
      set index [lsearch -exact $members $flop]
      set members [lreplace $members $index [expr {$index + 2}]]
    }
    return $order
  }

  # depth-first walk of the tree
  # The walk goes on at the leaf below the open nets whose nearest flop lies
  # closest to the last flop taken, with its charge of hold added, and
  # finishes each subtree it enters. The leaf kept for the end of the walk
  # goes last, and so do the subtrees above it.
  proc visit {node} {
    variable walk
    variable skew_weight
    set todo {}
    if {[dict exists $walk(leaves) $node]} { lappend todo [list leaf $node] }
    if {[dict exists $walk(children) $node]} {
      foreach child [dict get $walk(children) $node] { lappend todo [list tree $child] }
    }
    while {[llength $todo]} {
      if {$walk(entry) eq ""} {
        set best_cost -1
        foreach candidate $todo {
          lassign $candidate kind net
          if {[llength $todo] > 1 && (($kind eq "leaf" && $net eq $walk(last)) ||
              ($kind eq "tree" && $net in $walk(last_path)))} continue
          set leaves [expr {$kind eq "leaf" ? [list $net] : [dict get $walk(below) $net]}]
          foreach leaf $leaves {
            if {$leaf eq $walk(last) && [llength $leaves] > 1} continue
            lassign [nearest [dict get $walk(leaves) $leaf] $walk(x) $walk(y)] - - - cost
            if {$walk(leaf) ne ""} {
              set cost [expr {$cost + $skew_weight * max(0.0, [risk $walk(leaf) $leaf])}]
            }
            if {$best_cost < 0 || $cost < $best_cost} {
              set best_cost $cost
              set walk(entry) $leaf
            }
          }
        }
      }
      set index 0
      foreach candidate $todo {
        lassign $candidate kind net
        if {$kind eq "leaf" ? $net eq $walk(entry) : $net in [ancestors $walk(entry)]} break
        incr index
      }
      set todo [lreplace $todo $index $index]
      if {$kind eq "tree"} {
        visit $net
        continue
      }

      # a leaf, walked from the last flop, or back from the end of the walk
      set members [dict get $walk(leaves) $net]
      if {$net eq $walk(last)} {
        set order {}
        foreach {flop x y} [sweep $members {*}$walk(end)] {
          set order [linsert $order 0 $flop $x $y]
        }
      } else {
        set order [sweep $members $walk(x) $walk(y)]
      }
      lappend walk(order) {*}$order
      lassign [lrange $order end-2 end] - walk(x) walk(y)
      set walk(leaf) $net
      set walk(entry) ""
    }
  }

  # flops in chain order, from the flop start on; the leaf nearest the flop
  # end, if given, goes last
  proc walk {flops start {end ""}} {
    variable walk
    variable place_of
    variable leaf_of
    array unset walk
    set walk(leaves) [dict create]
    set walk(below) [dict create]
    set walk(children) [dict create]
    foreach flop $flops {
      set leaf [dict get $leaf_of $flop]
      if {![dict exists $walk(leaves) $leaf]} {
        set lower ""
        foreach name [ancestors $leaf] {
          dict lappend walk(below) $name $leaf
          if {$lower ne "" && (![dict exists $walk(children) $name] ||
              $lower ni [dict get $walk(children) $name])} {
            dict lappend walk(children) $name $lower
          }
          set lower $name
        }
      }
      dict lappend walk(leaves) $leaf $flop {*}[dict get $place_of $flop]
    }
    set walk(last) ""
    set walk(last_path) {}
    if {$end ne "" && [llength $flops]} {
      set walk(end) [dict get $place_of $end]
      set members {}
      foreach flop $flops { lappend members $flop {*}[dict get $place_of $flop] }
      set walk(last) [dict get $leaf_of [lindex [nearest $members {*}$walk(end)] 0]]
      set walk(last_path) [ancestors $walk(last)]
    }
    lassign [dict get $place_of $start] walk(x) walk(y)
    set walk(leaf) [dict get $leaf_of $start]
    set walk(entry) ""
    set walk(order) {}
    visit ""
    set order {}
    foreach {flop x y} $walk(order) { lappend order $flop }
    return $order
  }

  # the nearest point of the rows, and its distance
  proc on_rows {x y} {
    variable rows
    set best {}
    set best_distance -1
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      set row_x [expr {min(max($x, $x0), $x1)}]
      set row_y [expr {min(max($y, $y0), $y1)}]
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $row_x $row_y]
        set best_distance $distance
      }
    }
    lappend best $best_distance
  }

  # Buffers go on the rows along an L from the load back to its driver,
  # turning at the corner that lies nearer the rows, since the other may fall
  # in a slice.
  proc cut_wire {load driver} {
    variable block
    variable longest_wire
    variable wire_buffer
    variable added
    set dbu [$block getDbUnitsPerMicron]
    lassign [place $load] load_x load_y
    lassign [place $driver] driver_x driver_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {int(ceil($length / double($longest_wire * $dbu))) - 1}]
    if {$count < 1} return
    set corners {}
    foreach corner [list [list $driver_x $load_y] [list $load_x $driver_y]] {
      lappend corners [list {*}$corner [lindex [on_rows {*}$corner] 2]]
    }
    lassign [lindex [lsort -real -index 2 $corners] 0] corner_x corner_y
    set first [expr {abs($corner_x - $load_x) + abs($corner_y - $load_y)}]
    set pin $load
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$step * $length / ($count + 1.0)}]
      if {$along <= $first} {
        set share [expr {$along / $first}]
        set x [expr {$load_x + ($corner_x - $load_x) * $share}]
        set y [expr {$load_y + ($corner_y - $load_y) * $share}]
      } else {
        set share [expr {($along - $first) / ($length - $first)}]
        set x [expr {$corner_x + ($driver_x - $corner_x) * $share}]
        set y [expr {$corner_y + ($driver_y - $corner_y) * $share}]
      }
      lassign [on_rows $x $y] x y
      set buffer [insert_buffer -buffer_cell $wire_buffer -load_pins [sta::db_to_sta_pin $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_wire -net_name scan_wire]
      set pin [[sta::sta_to_db_inst $buffer] findITerm A]
      incr added
    }
  }

  proc leaf_steps {order} {
    variable leaf_of
    set steps 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      if {[dict get $leaf_of $from] ne [dict get $leaf_of $to]} { incr steps }
    }
    return $steps
  }

  proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
      set index [lsearch -exact $items $item]
      foreach rest [permutations [lreplace $items $index $index]] {
        lappend result [linsert $rest 0 $item]
      }
    }
    return $result
  }

  # The net is taken out with its driver where that is a buffer or inverter
  # that drives nothing else, and so on up the old chain wire.
  proc clear {net} {
    variable removed
    while {$net ne "NULL" && ![llength [sinks $net]] && ![llength [$net getBTerms]]} {
      set from [drivers $net]
      set above "NULL"
      if {[llength $from] == 1 && ![is_port $from]} {
        set inst [$from getInst]
        if {![repeater $inst] || [$inst isDoNotTouch]} {
          $from disconnect
        } else {
          set above [[$inst findITerm A] getNet]
          odb::dbInst_destroy $inst
          incr removed
        }
      }
      odb::dbNet_destroy $net
      set net $above
    }
  }
}

# The steps run in a proc of their own, so that none of their variables
# reaches the globals of the flow script that sources this one.
proc scan_order::order_chains {} {
  variable block
  variable ancestry [dict create]
  variable net_arrival [dict create]
  variable leaf_of [dict create]
  variable leaf_arrival [dict create]
  variable place_of [dict create]
  variable removed 0
  variable added 0
  variable rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # chains as they stand
  set successor [dict create]
  foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set source [lindex [trace $si] 0]
    if {$source eq ""} continue
    if {[is_port $source]} {
      dict set successor [$source getName] $inst
    } elseif {[[$source getMTerm] getName] eq "QN" && [scan_flop [$source getInst]]} {
      dict set successor [[$source getInst] getName] $inst
    }
  }

  set domains {}
  set steps_before 0
  foreach {clock count first} $::env(SCAN_DOMAINS) {
    set chains {}
    for {set index $first} {$index < $first + $count} {incr index} {
      set order {}
      set key "scan_in\[$index\]"
      while {[dict exists $successor $key] && [llength $order] <= [dict size $successor]} {
        set inst [dict get $successor $key]
        lappend order [$inst getName]
        set key [$inst getName]
      }
      if {![llength $order]} {
        utl::error FLW 1020 "no scan chain starts at scan_in\[$index\]"
      }
      set source [lindex [trace [$block findBTerm "scan_out\[$index\]"]] 0]
      if {$source eq "" || [is_port $source] || [[$source getInst] getName] ne [lindex $order end]} {
        utl::error FLW 1021 "the chain from scan_in\[$index\] does not end at scan_out\[$index\]"
      }
      lappend chains $order
    }

    # leaves and their mean arrivals
    set flops {}
    set arrivals [dict create]
    foreach order $chains {
      foreach name $order {
        set clock_pin [[$block findInst $name] findITerm CLK]
        set leaf [[$clock_pin getNet] getName]
        lappend flops $name
        dict set leaf_of $name $leaf
        dict set place_of $name [place $clock_pin]
        dict lappend arrivals $leaf [get_property [sta::db_to_sta_pin $clock_pin] arrival_min_rise]
      }
      incr steps_before [leaf_steps $order]
    }
    dict for {leaf values} $arrivals {
      dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
      utl::warn FLW 1022 "$clock is not propagated, so its leaves are ordered by place alone"
    }

    # pieces of equal length
    # Every chain keeps its first and last flops, and with them the buffers
    # between its ports and the chain. The domain's other flops are walked,
    # the walk is cut into pieces, and each piece goes to the chain whose
    # first and last flops lie nearest it.
    set ends {}
    foreach order $chains { lappend ends [lindex $order 0] [lindex $order end] }
    set inner [lmap flop $flops { expr {$flop in $ends ? [continue] : $flop} }]
    set order [walk $inner [lindex $chains 0 0]]
    set total [llength $order]
    set pieces {}
    set indices {}
    for {set piece 0} {$piece < $count} {incr piece} {
      lappend pieces [lrange $order [expr {$piece * $total / $count}] \
        [expr {($piece + 1) * $total / $count - 1}]]
      lappend indices $piece
    }
    set distance [dict create]
    foreach piece $indices {
      set members {}
      foreach flop [lindex $pieces $piece] { lappend members $flop {*}[dict get $place_of $flop] }
      foreach chain $indices {
        set cost 0
        foreach flop [lsort -unique [list [lindex $chains $chain 0] [lindex $chains $chain end]]] {
          incr cost [lindex [nearest $members {*}[dict get $place_of $flop]] 3]
        }
        dict set distance $piece $chain $cost
      }
    }
    set permutations [list $indices]
    if {$count <= 6} {
      set permutations [permutations $indices]
    }
    set choice {}
    foreach permutation $permutations {
      set cost 0
      foreach piece $permutation chain $indices { incr cost [dict get $distance $piece $chain] }
      if {![llength $choice] || $cost < [lindex $choice 0]} { set choice [list $cost $permutation] }
    }

    foreach order $chains piece [lindex $choice 1] index $indices {
      set head [lindex $order 0]
      set tail [lindex $order end]
      set walked [list $head {*}[walk [lindex $pieces $piece] $head $tail]]
      if {$tail ne $head} { lappend walked $tail }
      lappend domains [list [expr {$first + $index}] $clock $walked]
    }
  }

  # rewiring
  # Every scan input but the first comes off its old wire before any is
  # joined again, so that a flop's old output net is still there for its new
  # successor. Wires left without a load go last.
  set loose {}
  foreach domain $domains {
    foreach name [lrange [lindex $domain 2] 1 end] {
      set si [[$block findInst $name] findITerm SI]
      lappend loose [[$si getNet] getName]
      $si disconnect
    }
  }
  set wires {}
  foreach domain $domains {
    set order [lindex $domain 2]
    set qn [[$block findInst [lindex $order 0]] findITerm QN]
    foreach name [lrange $order 1 end] {
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set net_name "[[$qn getInst] getName]_scan"
        while {[$block findNet $net_name] ne "NULL"} { append net_name _ }
        set previous [odb::dbNet_create $block $net_name]
        $qn connect $previous
      }
      set si [[$block findInst $name] findITerm SI]
      $si connect $previous
      lappend wires $si $qn
      set qn [[$block findInst $name] findITerm QN]
    }
  }
  foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      clear $net
    }
  }
  foreach {load driver} $wires {
    cut_wire $load $driver
  }

  # check and record
  set steps_after 0
  set entries {}
  foreach domain [lsort -integer -index 0 $domains] {
    lassign $domain index clock order
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    lassign [trace [[$block findInst [lindex $order 0]] findITerm SI]] source inversions
    if {$source eq "" || ![is_port $source] || [$source getName] ne $scan_in} {
      utl::error FLW 1023 "the first flop of chain $index is not on $scan_in"
    }
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      lassign [trace [[$block findInst $to] findITerm SI]] source
      if {$source eq "" || [is_port $source] || [[$source getInst] getName] ne $from ||
          [[$source getMTerm] getName] ne "QN"} {
        utl::error FLW 1024 "$to on chain $index does not follow $from"
      }
    }
    lassign [trace [$block findBTerm $scan_out]] source extra
    if {$source eq "" || [is_port $source] || [[$source getInst] getName] ne [lindex $order end]} {
      utl::error FLW 1025 "$scan_out does not follow the last flop of chain $index"
    }
    set length [llength $order]
    set inversions [expr {$inversions + $extra + $length}]
    set steps [leaf_steps $order]
    incr steps_after $steps
    set leaves [llength [lsort -unique [lmap name $order { dict get $leaf_of $name }]]]
    puts "chain $index ($clock): $length flops on $leaves leaves, $steps leaf-to-leaf steps,\
      $inversions inversions from $scan_in to $scan_out"
    set flops [join [lmap name $order { format {"%s"} [string map {\\ \\\\ \" \\\"} $name] }] ", "]
    lappend entries [format {  {"chain": %d, "clock": "%s", "scan_in": "%s", "scan_out": "%s", "length": %d, "inversions": %d, "flops": [%s]}} \
      $index $clock $scan_in $scan_out $length $inversions $flops]
  }
  puts "scan order: $steps_before leaf-to-leaf steps before, $steps_after after,\
    $removed buffers and inverters of the old chain wires taken out, $added buffers on long new ones"

  set file [open $::env(SCAN_RECORD) w]
  puts $file "\{\"chains\": \[\n[join $entries ",\n"]\n\]\}"
  close $file
}

scan_order::order_chains
