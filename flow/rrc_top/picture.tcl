# placement picture
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The viewer learns of a design read from DEF only when told, and draws nothing
# without a given area.
gui::design_created
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 500 $::env(PNG)
