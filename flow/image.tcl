foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Rows" visible false
set die [[ord::get_db_block] getDieArea]
set microns [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / $::env(IMAGE_WIDTH)}] $::env(IMAGE_PNG)
