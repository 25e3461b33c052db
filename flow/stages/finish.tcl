# ----------------------------------------------------------------------------
# finish.tcl: fill, supply connections, final views and parasitics
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/$flow_block/setup.tcl
source flow/$flow_block/clock.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

flow_read_corners $flow_corners
read_db $env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $flow_sdc
flow_wire_rc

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
flow_hook stage_report final
