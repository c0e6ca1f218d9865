# placement picture
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::fit
save_image -width 600 $::env(PNG)
