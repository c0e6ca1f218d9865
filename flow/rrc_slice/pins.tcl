# slice pins
# Every pin lies on the east edge, which faces the spine. Decoder-side groups
# take the lower half and detector-side groups the upper half; the clock sits at
# the middle of the edge with reset, weights and scan beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::pin_edge [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  lsort -dictionary -unique $names
}

# groups from south to north, as fractions of the edge
set groups [list \
  [list [ports {cmb_valid cmb_data*}] 0.02 0.17] \
  [list [ports {app_data*}] 0.17 0.34] \
  [list [ports {seq_*}] 0.34 0.38] \
  [list [ports {cnt_count*}] 0.38 0.47] \
  [list [ports {wgt_*}] 0.47 0.495] \
  [list [ports {rst_n scan_en scan_in* scan_out*}] 0.505 0.53] \
  [list [ports {cap_*}] 0.55 0.75] \
  [list [ports {pri_*}] 0.77 0.96] \
]

proc place_east {name y} {
  place_pin -pin_name $name -layer M4 -location [list $::pin_edge $y] -force_to_die_boundary
}

place_east clk [expr {$bottom + $height / 2}]
foreach group $groups {
  lassign $group names low high
  set step [expr {($high - $low) * $height / [llength $names]}]
  set y [expr {$bottom + $low * $height + $step / 2}]
  foreach name $names {
    place_east $name $y
    set y [expr {$y + $step}]
  }
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 903 "placed $placed of [llength [$block getBTerms]] pins"
}
