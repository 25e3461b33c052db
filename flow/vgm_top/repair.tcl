# ----------------------------------------------------------------------------
# repair.tcl: port buffers, design rules and setup repair
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0.0

estimate_parasitics -placement
flow_report_timing $stage
flow_save $stage
