# macro columns
# One column per bank along the west (outer) edge and one row per store, from
# the south: slots 0 to 2, then the extrinsic store beside the prior pins.
# Every macro is mirrored so that its pin edge faces the spine in the east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MACRO_COLUMN_CHANNEL) * $dbu)}]

# grids
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set m4_ys [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_ys 0]
set m4_pitch [expr {[lindex $m4_ys 1] - $m4_origin}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {![regexp {g_store\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} [$inst getName] -> store bank]} {
    utl::error FLW 901 "macro [$inst getName] belongs to no store and bank"
  }
  lappend macros [list $inst $store $bank]
}
if {[llength $macros] != 12} {
  utl::error FLW 902 "expected 12 macros, found [llength $macros]"
}

# master geometry and the lowest signal pin, whose centre goes on an M4 track
set master [[lindex $macros 0 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pin_y {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_y eq "" || $centre < $pin_y} { set pin_y $centre }
}

# columns: flush with the west core edge, a pin channel east of each
set column_pitch [expr {int(ceil(double($width + $channel) / $site_width)) * $site_width}]

# rows: the first row position whose pins lie on M4 tracks, then steps that keep
# both the row grid and the track grid
set y0 [$core yMin]
while {($y0 + $pin_y - $m4_origin) % $m4_pitch != 0} {
  incr y0 $row_height
}
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set y_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set top_y [expr {(([$core yMax] - $height - $y0) / $y_step) * $y_step + $y0}]
set row_pitch [expr {(($top_y - $y0) / 3 / $y_step) * $y_step}]

foreach entry $macros {
  lassign $entry inst store bank
  set x [expr {[$core xMin] + $bank * $column_pitch}]
  set y [expr {$y0 + $store * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation MY -exact
  $inst setPlacementStatus FIRM
}

puts "macro columns at a pitch of [expr {double($column_pitch) / $dbu}] um, rows at [expr {double($row_pitch) / $dbu}] um"
