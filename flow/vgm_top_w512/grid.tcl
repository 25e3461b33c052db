# ----------------------------------------------------------------------------
# grid.tcl: derivative grid edits after it is built
# ----------------------------------------------------------------------------

# The channel pairs join the TopMetal2 straps only, as in vgm_top.
source flow/vgm_top/grid.tcl
