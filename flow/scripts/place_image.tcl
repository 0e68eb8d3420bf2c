# Placement picture of a database, for openroad -gui under QT_QPA_PLATFORM=offscreen
read_db $::env(IMAGE_ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# The whole die must be named, or the offscreen view saves nothing
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.12 $::env(IMAGE_PNG)
exit
