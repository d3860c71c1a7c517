read_db $::env(TOP_ODB)

# Signal wiring of the spine's west end, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M8 M9 V8 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}

set bottom [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_part_2] getBBox] yMax]]
set top [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_part_0] getBBox] yMin]]
save_image -area [list 0 [expr { $bottom - 10 }] 300 [expr { $top + 10 }]] -width 3000 $::env(TOP_IMAGE)
