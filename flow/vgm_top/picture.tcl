# ----------------------------------------------------------------------------
# picture.tcl: PNG of the placed top level
# ----------------------------------------------------------------------------

foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Tracks/*" visible false

# The die is given as the area, because the view has no size of its own
# in an offscreen session and a fitted picture comes out empty.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $env(PICTURE_WIDTH) $env(PICTURE_PNG)
