# ----------------------------------------------------------------------------
# layout_picture.tcl: PNG of a placed or routed DEF
# ----------------------------------------------------------------------------

foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Tracks/*" visible false
save_image -width 1600 $env(PICTURE_PNG)
