# ----------------------------------------------------------------------------
# detail_place.tcl: legalization and placed reports
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

regions_adopt $region_reach
detailed_placement

# Legalization lengthens some wires, so slew and load are repaired once
# more on the legal placement.
estimate_parasitics -placement
repair_design
regions_adopt $region_reach
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $stage
flow_hook place_report
flow_save $stage
