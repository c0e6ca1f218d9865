# M6 bands for the top
# The first third of every band period is blocked for the slice's own routing,
# so that the top can cross the slice there. The supply straps avoid it too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m6 [[ord::get_db_tech] findLayer M6]
set period [expr {round($::env(M6_BAND_PERIOD) * $dbu)}]
set free [expr {round($::env(M6_BAND_FREE) * $dbu)}]

# The first band reaches down to the die's edge, so that a third of the M6
# tracks over the whole die stays free, and not only over the core.
set bands 0
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $period} {
  set low [expr {$bands == 0 ? [$die yMin] : $y}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] [expr {min($y + $free, [$core yMax])}]
  incr bands
}
puts "$bands M6 bands of [expr {double($free) / $dbu}] um kept free for the top"
