# ----------------------------------------------------------------------------
# picture.tcl: PNG of the top level layout
# ----------------------------------------------------------------------------

foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Tracks/*" visible false

# The TopMetal straps of the grid and the rails cover the whole die, so
# these layers and the supply nets are left out, and the signal and clock
# wires show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {Metal1 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Fill cells cover every row of the final layout, and the miscellaneous
# overlays wash the picture out at this size.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/*" visible false

# The die is given as the area, because the view has no size of its own
# in an offscreen session and a fitted picture comes out empty.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $env(PICTURE_WIDTH) $env(PICTURE_PNG)
