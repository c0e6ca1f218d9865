# layout picture
# Macros and standard cells only: the supply nets and the upper layers would
# hide the cells. With WIRES set, the signal wires of every layer are drawn too.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set options {}
set controls {
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names false
}
if {![info exists ::env(WIRES)]} {
  lappend controls Layers/M4 false Layers/M5 false Layers/M6 false
}
foreach {control value} $controls {
  lappend options -display_option [list $control $value]
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 420}]
save_image -area $area -width $width {*}$options $::env(PNG)
