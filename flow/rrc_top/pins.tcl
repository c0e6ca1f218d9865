# top pins
# Detector ports sit on the north edge and decoder ports on the south edge, both
# centred on the spine, inputs west of it and outputs east. The AXI4-Lite port
# and cfg_clk enter on the west edge beside the south strip, whose west end holds
# the register file. clk, rst_n and scan enter on the east edge at the right
# channel, which leads them to the spine centre.
source [file join [file dirname [info script]] geometry.tcl]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$rrc_top::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  lsort -dictionary -unique $names
}

# Places names in order from start along the edge, one pitch apart, going in
# direction +1 or -1, on the layers in turn.
proc place_row {names edge start direction pitch layers} {
  set die $rrc_top::die
  set position $start
  set turn 0
  foreach name $names {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    switch $edge {
      north { set location [list [rrc_top::microns $position] [rrc_top::microns [$die yMax]]] }
      south { set location [list [rrc_top::microns $position] [rrc_top::microns [$die yMin]]] }
      west { set location [list [rrc_top::microns [$die xMin]] [rrc_top::microns $position]] }
      east { set location [list [rrc_top::microns [$die xMax]] [rrc_top::microns $position]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $direction * $pitch}]
    incr turn
  }
}

set pitch [rrc_top::dbu 0.192]
set gap [rrc_top::dbu 0.96]
set west_of_spine [expr {$rrc_top::spine_centre - $gap / 2}]
set east_of_spine [expr {$rrc_top::spine_centre + $gap / 2}]

# detector, north
place_row [ports {det_llr_valid det_llr_ready det_llr_data*}] north $west_of_spine -1 $pitch M5
place_row [ports {det_prior_valid det_prior_ready det_prior_data*}] north $east_of_spine 1 $pitch M5

# decoder, south
place_row [ports {dec_app_valid dec_app_ready dec_app_data*}] south $west_of_spine -1 $pitch M5
place_row [ports {dec_llr_valid dec_llr_ready dec_llr_data*}] south $east_of_spine 1 $pitch M5

# AXI4-Lite and its clock, west
set axi [concat [ports {cfg_clk cfg_rst_n}] [ports {axi_aw*}] [ports {axi_w*}] [ports {axi_b*}] \
  [ports {axi_ar*}] [ports {axi_r*}]]
set axi_start [expr {$rrc_top::south_centre - ([llength $axi] - 1) * $pitch / 2}]
place_row $axi west $axi_start 1 $pitch M4

# clock, reset and scan, east
# clk takes the middle of the right channel with a free track on either side.
# The other 44 pins alternate between M4 and M6 to fit beside the channel.
set half_pitch [expr {$pitch / 2}]
place_row clk east $rrc_top::channel_centre 1 $pitch M4
set below [concat rst_n scan_en [ports {scan_in*}]]
set above [ports {scan_out*}]
place_row $below east [expr {$rrc_top::channel_centre - $pitch}] -1 $half_pitch {M4 M6}
place_row $above east [expr {$rrc_top::channel_centre + $pitch}] 1 $half_pitch {M4 M6}

set placed 0
foreach bterm [$rrc_top::block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$rrc_top::block getBTerms]]} {
  utl::error FLW 934 "placed $placed of [llength [$rrc_top::block getBTerms]] pins"
}
