# spare cells
# Clusters of spare cells are placed after global placement, so that every
# logic cell lies within SPARE_REACH (um) of a cluster, with at least
# SPARE_CLUSTERS clusters. Cells are
# named spare_<cluster>_<n>. Each cluster ties every input to its own tie
# cell and leaves every output open.
namespace eval spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]

  proc microns {value} {
    variable dbu
    format %.1f [expr {double($value) / $dbu}]
  }

  # cluster contents
  variable mix {}
  foreach entry [concat $::env(SPARE_CELLS) $::env(SPARE_TIES)] {
    lassign [split $entry :] cell count
    set master [$db findMaster $cell$::env(SPARE_CELL_SUFFIX)]
    if {$master eq "NULL"} {
      utl::error FLW 940 "no spare cell master $cell$::env(SPARE_CELL_SUFFIX)"
    }
    lappend mix {*}[lrepeat $count $master]
  }
  variable tie_master [$db findMaster [lindex [split [lindex $::env(SPARE_TIES) 0] :] 0]$::env(SPARE_CELL_SUFFIX)]

  # rows of a cluster
  # Cells go widest first to the least filled row, and keep the order of the
  # list within a row.
  variable row_count $::env(SPARE_ROWS)
  variable row_width [lrepeat $row_count 0]
  variable row_cells [lrepeat $row_count {}]
  set order {}
  for {set index 0} {$index < [llength $mix]} {incr index} {
    lappend order [list $index [[lindex $mix $index] getWidth]]
  }
  foreach pair [lsort -integer -decreasing -index 1 $order] {
    lassign $pair index width
    set row 0
    for {set r 1} {$r < $row_count} {incr r} {
      if {[lindex $row_width $r] < [lindex $row_width $row]} { set row $r }
    }
    lset row_width $row [expr {[lindex $row_width $row] + $width}]
    lset row_cells $row end+1 $index
  }
  set row_cells [lmap cells $row_cells { lsort -integer $cells }]
  variable widest [tcl::mathfunc::max {*}$row_width]

  # free row space
  # Rows are cut around macros and their halos already. Fixed cells, hard
  # blockages and the keep-out boxes below are taken out of them, while logic
  # cells are not, since detailed placement moves them off the clusters.
  variable free {}
  variable orient {}
  variable origin {}
  variable row_height 0
  variable site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient [$box yMin] [$row getOrient]
    dict set origin [$box yMin] [lindex [$row getOrigin] 0]
  }

  proc take {x0 y0 x1 y1} {
    variable free
    variable row_height
    dict for {y intervals} $free {
      if {$y1 <= $y || $y0 >= $y + $row_height} continue
      set left {}
      foreach interval $intervals {
        lassign $interval a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend left $interval
          continue
        }
        if {$a < $x0} { lappend left [list $a $x0] }
        if {$x1 < $b} { lappend left [list $x1 $b] }
      }
      dict set free $y $left
    }
  }

  proc take_box {box} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  variable blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        take_box $box
      } else {
        take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
      }
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      take_box [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { take_box [$blockage getBBox] }
  }

  # keep-out beside the named blocks
  # No cluster goes between two blocks of SPARE_KEEP_OUT_MASTER stacked in one
  # column, nor between such a block and the core edge beside it. Logic cells
  # there are left out of the reach, since no cluster can come near them.
  variable keep_out {}
  if {[info exists ::env(SPARE_KEEP_OUT_MASTER)] && $::env(SPARE_KEEP_OUT_MASTER) ne ""} {
    set named [lmap inst $blocks {
      if {[[$inst getMaster] getName] ne $::env(SPARE_KEEP_OUT_MASTER)} continue
      set inst
    }]
    if {[llength $named] == 0} {
      utl::error FLW 941 "no block of master $::env(SPARE_KEEP_OUT_MASTER) for the spare keep-out"
    }
    foreach inst $named {
      set box [$inst getBBox]
      if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
        lappend keep_out [list [$core xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend keep_out [list [$box xMin] [$box yMin] [$core xMax] [$box yMax]]
      }
      foreach other $named {
        set above [$other getBBox]
        if {[$above yMin] < [$box yMax]} continue
        if {[$above xMax] <= [$box xMin] || [$above xMin] >= [$box xMax]} continue
        lappend keep_out [list [expr {max([$box xMin], [$above xMin])}] [$box yMax] \
          [expr {min([$box xMax], [$above xMax])}] [$above yMin]]
      }
    }
    foreach box $keep_out { take {*}$box }
    utl::info FLW 945 "spare keep-out beside [llength $named] blocks of $::env(SPARE_KEEP_OUT_MASTER)"
  }

  # logic cells
  variable points {}
  set remote 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach area $keep_out {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 1 }
    }
    if {$inside} {
      incr remote
      continue
    }
    lappend points [list $x $y]
  }
  if {[llength $points] == 0} {
    utl::error FLW 942 "no logic cells to place the spare clusters by"
  }

  # room for one cluster
  # Each row of the cluster needs a free interval in consecutive rows, all
  # from one start site. The start nearest to the target wins.
  proc find_room {target_x target_y} {
    variable free
    variable row_height
    variable row_count
    variable row_width
    variable widest
    variable origin
    variable site_width
    variable dbu
    set best {}
    set best_cost inf
    foreach y [lsort -integer [dict keys $free]] {
      set centre_y [expr {$y + $row_count * $row_height / 2}]
      if {abs($centre_y - $target_y) > 60 * $dbu} continue
      set starts {{-inf inf}}
      for {set r 0} {$r < $row_count && [llength $starts] > 0} {incr r} {
        set level [expr {$y + $r * $row_height}]
        if {![dict exists $free $level]} {
          set starts {}
          break
        }
        set width [lindex $row_width $r]
        set merged {}
        foreach interval [dict get $free $level] {
          lassign $interval a b
          foreach start $starts {
            set low [expr {max([lindex $start 0], $a)}]
            set high [expr {min([lindex $start 1], $b - $width)}]
            if {$low <= $high} { lappend merged [list $low $high] }
          }
        }
        set starts $merged
      }
      set first [dict get $origin $y]
      foreach start $starts {
        lassign $start low high
        set x [expr {min(max($target_x - $widest / 2, $low), $high)}]
        set x [expr {$first + int(ceil(double($x - $first) / $site_width)) * $site_width}]
        if {$x > $high} continue
        set cost [expr {abs($x + $widest / 2 - $target_x) + abs($centre_y - $target_y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y]
        }
      }
    }
    return $best
  }

  proc distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    expr {hypot($dx, $dy)}
  }

  # cluster sites
  # Logic cells are counted in bins of 2 um. Each cluster goes to the bin from
  # which it reaches the most logic cells that no cluster reaches yet. Once
  # every logic cell is reached, any further cluster goes to the logic cell
  # farthest from all of them.
  set reach [expr {$::env(SPARE_REACH) * $dbu}]
  set bin [expr {2 * $dbu}]
  set bins {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $index
    incr index
  }
  set gaps [lrepeat [llength $points] inf]
  variable clusters {}
  while {1} {
    set open {}
    dict for {key members} $bins {
      set count 0
      foreach member $members {
        if {[lindex $gaps $member] > $reach} { incr count }
      }
      if {$count > 0} { dict set open $key $count }
    }
    if {[dict size $open] == 0 && [llength $clusters] >= $::env(SPARE_CLUSTERS)} break
    if {[llength $clusters] > 4 * $::env(SPARE_CLUSTERS)} {
      utl::error FLW 946 "[dict size $open] bins of logic cells stay out of reach of [llength $clusters] spare clusters"
    }

    if {[dict size $open] > 0} {
      set best -1
      dict for {key count} $open {
        lassign $key bx by
        set gain 0
        dict for {other weight} $open {
          lassign $other ox oy
          if {hypot($ox - $bx, $oy - $by) * $bin <= $reach} { incr gain $weight }
        }
        if {$gain > $best} {
          set best $gain
          set target [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
        }
      }
    } else {
      set farthest -1
      set index 0
      foreach point $points {
        if {[lindex $gaps $index] > $farthest} {
          set farthest [lindex $gaps $index]
          set target $point
        }
        incr index
      }
    }

    lassign $target target_x target_y
    set room [find_room $target_x $target_y]
    if {$room eq ""} {
      utl::error FLW 943 "no room for a spare cluster near ([microns $target_x], [microns $target_y]) um"
    }
    lassign $room x y
    set cluster [format %02d [llength $clusters]]

    # cells, placed fixed
    set insts {}
    for {set r 0} {$r < $row_count} {incr r} {
      set level [expr {$y + $r * $row_height}]
      set cursor $x
      foreach index [lindex $row_cells $r] {
        set master [lindex $mix $index]
        set inst [odb::dbInst_create $block $master [format spare_%s_%02d $cluster $index]]
        $inst setOrient [dict get $orient $level]
        $inst setLocation $cursor $level
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend insts $inst
      }
      take $x $level $cursor [expr {$level + $row_height}]
    }

    # ties
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
    foreach inst $insts {
      if {[$inst getMaster] ne $tie_master} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
      }
      break
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
    }

    # Flops stay without the do-not-touch mark, which stops the clock tree
    # builder. Nothing times or repairs them, since their clock is a constant.
    $tie_net setDoNotTouch 1
    foreach inst $insts {
      if {![string match *DF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    set box [list $x $y [expr {$x + $widest}] [expr {$y + $row_count * $row_height}]]
    lappend clusters $box

    set index 0
    foreach point $points {
      lassign $point px py
      lset gaps $index [expr {min([lindex $gaps $index], [distance $px $py $box])}]
      incr index
    }
  }
  set farthest [tcl::mathfunc::max {*}$gaps]

  global_connect
  utl::info FLW 944 "[llength $clusters] spare clusters of [llength $mix] cells,\
    farthest logic cell [microns $farthest] um from a cluster, $remote logic cells in the keep-out"
}

write_db $::env(RESULTS_DIR)/3_3_place_spares.odb
