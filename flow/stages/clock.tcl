# ----------------------------------------------------------------------------
# clock.tcl: clock tree, repair at both corners and legalization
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
read_db $flow_build/3_place.odb
read_sdc $flow_sdc
flow_wire_rc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock gates stay as synthesis placed them, and the tree runs through
# them to their registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[flow_hook clock_tree_options $clock_max_skew]
report_cts -out_file $flow_build/4_clock_tree.txt

# Port budgets count from the mean arrival at the registers, which the
# constraints can only measure once the tree stands and its wires are
# estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# SRAMs clocked ahead of the registers
if {[info exists macro_clock_lead]} {
  flow_early_macro_clocks $macro_clock_masters $macro_clock_pin clk_core slow \
    $macro_clock_lead $macro_clock_buffer $macro_clock_buffer_delay
  estimate_parasitics -placement
}
flow_report_corners 4_clock_tree

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_timing 4_clock
if {[info exists macro_clock_lead]} {
  flow_report_macro_clocks $macro_clock_masters $macro_clock_pin clk_core slow \
    $flow_build/4_clock_macro_clocks.txt
}
flow_report_corners 4_clock
flow_hook stage_report 4_clock
puts [format "clock: utilization %.1f%%" [expr {100.0 * [flow_utilization]}]]
flow_save 4_clock
