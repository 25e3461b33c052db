# ----------------------------------------------------------------------------
# repair.tcl: input buffers, design rules and setup repair
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

# Outputs get no port buffer here. The DAC pins are driven straight by the
# partitions 20 um above the south edge, where there are no rows.
buffer_ports -inputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

estimate_parasitics -placement
flow_report_timing $stage
flow_save $stage
