# Layout picture of a stage database, for openroad -gui with an offscreen display
read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
  -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}] $::env(IMAGE_PNG)
exit
