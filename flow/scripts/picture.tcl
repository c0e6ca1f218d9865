# placement picture
# Macros and standard cells only: the supply nets and the upper layers would
# hide the cells.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names false
  Layers/M4 false
  Layers/M5 false
  Layers/M6 false
} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -width 420 {*}$options $::env(PNG)
