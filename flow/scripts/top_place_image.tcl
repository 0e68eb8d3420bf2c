# Picture of the top, for openroad -gui under QT_QPA_PLATFORM=offscreen:
#   RXEQ_IMAGE_ODB=... RXEQ_IMAGE_PNG=runs/rxeq_place.png openroad -no_init -gui flow/scripts/top_place_image.tcl
# With RXEQ_IMAGE_ROUTED=1 the picture shows the signal wires on M2 to M7
# instead of the fences. RXEQ_IMAGE_RESOLUTION sets the um per pixel (0.3).
read_db $::env(RXEQ_IMAGE_ODB)

set routed [expr {[info exists ::env(RXEQ_IMAGE_ROUTED)] && $::env(RXEQ_IMAGE_ROUTED)}]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible [expr {!$routed}]
if {$routed} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# The offscreen view saves only an area that is named
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution 0.3
if {[info exists ::env(RXEQ_IMAGE_RESOLUTION)]} {
  set resolution $::env(RXEQ_IMAGE_RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(RXEQ_IMAGE_PNG)
exit
