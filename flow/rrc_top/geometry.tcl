# top floorplan geometry
# The core holds two columns of slices around the spine, and two rows of slices
# between the south and north strips with the channel between them. Every hook
# derives its boxes from the core, the slice master and these sizes, in dbu.
namespace eval rrc_top {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable die [$block getDieArea]
  variable core [$block getCoreArea]

  proc dbu {microns} {
    variable dbu
    expr {round($microns * $dbu)}
  }

  proc microns {value} {
    variable dbu
    expr {double($value) / $dbu}
  }

  variable master [[ord::get_db] findMaster rrc_slice]
  if {$master eq "NULL"} {
    utl::error FLW 930 "no master rrc_slice: read the slice abstract"
  }
  variable slice_width [$master getWidth]
  variable slice_height [$master getHeight]

  # slice corners
  variable left_x [$core xMin]
  variable right_x [expr {[$core xMax] - $slice_width}]
  variable lower_y [expr {[$core yMin] + [dbu $::env(SOUTH_STRIP)]}]
  variable upper_y [expr {$lower_y + $slice_height + [dbu $::env(SLICE_CHANNEL)]}]

  # spine, channel and strips
  variable spine_left [expr {$left_x + $slice_width}]
  variable spine_right $right_x
  variable spine_centre [expr {($spine_left + $spine_right) / 2}]
  variable channel_bottom [expr {$lower_y + $slice_height}]
  variable channel_top $upper_y
  variable channel_centre [expr {($channel_bottom + $channel_top) / 2}]
  variable south_top $lower_y
  variable south_centre [expr {([$core yMin] + $south_top) / 2}]
  variable north_bottom [expr {$upper_y + $slice_height}]
}
