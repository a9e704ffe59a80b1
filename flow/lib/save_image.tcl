# PLACEMENT PICTURE
# Cells, macros and pins without the supply grid
read_db $::env(ODB)
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# The top's cells are too small to be drawn at this width, so it shows their
# density instead.
if { [info exists ::env(IMAGE_DENSITY)] } {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -width 600 -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(IMAGE)
exit
