# ----------------------------------------------------------------------------
# floorplan.tcl: floorplan, scan flop swap and power grid
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/$flow_block/setup.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

flow_read_views
read_verilog $flow_build/synth.v
link_design $flow_block
read_sdc $flow_sdc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Swapped ahead of sizing, so that the core is sized on the scan netlist.
scan_swap $scan_mapping [scan_read_excluded $flow_build/reset_sync.txt] $scan_enable_port

# ----------------------------------------------------------------------------
# Outline, macros, pins and grid definitions
# ----------------------------------------------------------------------------

source flow/$flow_block/floorplan.tcl

# One tie cell for each load, beside it
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

global_connect
if {[catch {pdngen} message]} {
  write_def $flow_build/2_floorplan_failed.def
  error $message
}
if {[file exists flow/$flow_block/grid.tcl]} {
  source flow/$flow_block/grid.tcl
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts [format "floorplan: utilization %.1f%%" [expr {100.0 * [flow_utilization]}]]
pins_write $flow_build/2_floorplan_pins.txt
flow_save 2_floorplan
