# Routed layout picture of a database, for openroad -gui under QT_QPA_PLATFORM=offscreen
read_db $::env(IMAGE_ODB)

# Cells, signal wiring and the M5 and M6 straps; fill and the rails stay dark
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# The whole die must be named, or the offscreen view saves nothing
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.35 $::env(IMAGE_PNG)
exit
