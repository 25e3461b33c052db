# ----------------------------------------------------------------------------
# global_place.tcl: first global placement, by wire length
# ----------------------------------------------------------------------------

source flow/vgm_top_w512/stage.tcl

# The chains are stitched from this placement, so it runs before they
# exist and without timing.
global_placement -density $place_density -skip_io

# Ties of the SRAM pins belong in the pin channels, where the placer does
# not always leave them.
regions_adopt_ties $region_reach
regions_adopt $region_reach

estimate_parasitics -placement
flow_report_timing $stage
flow_save $stage
