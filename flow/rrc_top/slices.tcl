# slice placement
# u_slice0 (upper left) and u_slice1 (lower left) stand as drawn, with their pin
# edge facing the spine in the east. u_slice2 (upper right) and u_slice3 (lower
# right) are mirrored about the spine, so their pin edges face west.
source [file join [file dirname [info script]] geometry.tcl]

set slices {}
foreach inst [$rrc_top::block getInsts] {
  if {[$inst getMaster] ne $rrc_top::master} continue
  if {![regexp {u_slice\\?\[?(\d)\\?\]?$} [$inst getName] -> index]} {
    utl::error FLW 931 "slice instance [$inst getName] has no slice number"
  }
  dict set slices $index $inst
}
if {[lsort [dict keys $slices]] ne {0 1 2 3}} {
  utl::error FLW 932 "expected slices 0 to 3, found [lsort [dict keys $slices]]"
}

set places [list \
  0 $rrc_top::left_x $rrc_top::upper_y R0 \
  1 $rrc_top::left_x $rrc_top::lower_y R0 \
  2 $rrc_top::right_x $rrc_top::upper_y MY \
  3 $rrc_top::right_x $rrc_top::lower_y MY]

foreach {index x y orientation} $places {
  set inst [dict get $slices $index]
  place_macro -macro_name [$inst getName] -location [list [rrc_top::microns $x] [rrc_top::microns $y]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM

  # The slice must keep its box after the snap to the tracks, or the channel and strips move.
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    utl::error FLW 933 "[$inst getName] went to ([rrc_top::microns [$box xMin]], [rrc_top::microns [$box yMin]]),\
      not ([rrc_top::microns $x], [rrc_top::microns $y])"
  }
  puts "[$inst getName] at ([rrc_top::microns $x], [rrc_top::microns $y]) $orientation"
}

# track check
# The slice's signal pins on M4 and its supply straps on M6 run east to west, so
# the height of each copy must put them on the top's tracks of their layer.
set tech [ord::get_db_tech]
foreach layer {M4 M6} {
  set grid [$rrc_top::block findTrackGrid [$tech findLayer $layer]]
  set origin [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  foreach mterm [$rrc_top::master getMTerms] {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[[$box getTechLayer] getName] ne $layer} continue
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach index {0 1 2 3} {
      set y [[[dict get $slices $index] getBBox] yMin]
      if {($y + $centre - $origin) % $pitch != 0} {
        utl::error FLW 937 "pin [$mterm getName] of u_slice$index lies off the $layer tracks"
      }
    }
    break
  }
}
puts "slice pins on the M4 and M6 tracks"
