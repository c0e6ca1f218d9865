# taps
# The halo keeps rows clear of the macro edges. The row pieces in the pin
# channels are short, so every row is checked for a tap of its own.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
}
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} continue
  foreach piece [dict get $rows_at [$box yMin]] {
    lassign $piece low high name
    if {[$box xMin] >= $low && [$box xMax] <= $high} { dict set tapped $name 1 }
  }
}
set rows [llength [$block getRows]]
if {[dict size $tapped] != $rows} {
  utl::error FLW 904 "[expr {$rows - [dict size $tapped]}] of $rows rows have no tap"
}
puts "every one of $rows rows has a tap"
