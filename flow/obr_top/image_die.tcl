read_db $::env(TOP_ODB)

# The whole die with its signal wiring, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M8 M9 V8 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}

set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value }] -width 1800 $::env(TOP_IMAGE)
