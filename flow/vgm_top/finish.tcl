# ----------------------------------------------------------------------------
# finish.tcl: fill, supply connections, final views and parasitics
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl
source flow/vgm_top/clock_report.tcl

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

puts [format "finish: utilization %.1f%% before fill" [expr {100.0 * [flow_utilization]}]]
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "finish: $net has shapes or cells off the grid"
  }
}

# Written ahead of extraction, which drops the router's patches
flow_save final

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

flow_extract final
flow_report_timing final
flow_report_corners final
clock_report final
flow_hook stage_report final
design_step stage_report final
