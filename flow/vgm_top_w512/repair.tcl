# ----------------------------------------------------------------------------
# repair.tcl: input buffers, design rules and setup repair
# ----------------------------------------------------------------------------

source flow/vgm_top_w512/stage.tcl

# Every port gets a buffer. Those of the DAC pins land in the south band,
# straight below the partition pins that drive them.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

estimate_parasitics -placement
flow_report_timing $stage
flow_save $stage
