# ----------------------------------------------------------------------------
# route.tcl: global route, repair, antennas and detailed route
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
read_db $flow_build/4_clock.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
flow_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage here, with the congestion report and the
# database kept for a look.
if {[catch {global_route -congestion_report_file $flow_build/5_1_congestion.rpt} message]} {
  write_db $flow_build/5_1_global_route_failed.odb
  write_def $flow_build/5_1_global_route_failed.def
  error "route: global route failed: $message"
}

# The port budgets take their reference register from the routed estimate
# of the tree, and the estimate is made again for the loads of the
# constraints.
estimate_parasitics -global_routing
read_sdc $flow_sdc
estimate_parasitics -global_routing
flow_report_corners 5_1_global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
flow_reroute_overflow $flow_build/5_1_congestion.rpt 5

estimate_parasitics -global_routing
flow_report_timing 5_1_global_route
flow_report_corners 5_1_global_route
flow_hook stage_report 5_1_global_route

# Detailed routing takes most of the run, so it starts only on a design
# that nearly meets setup at the global routes.
set setup_wns [worst_slack -max]
if {$setup_wns < $route_setup_floor} {
  write_db $flow_build/5_1_global_route_failed.odb
  error [format "route: setup wns %.3f ns at global route, below %.3f ns" $setup_wns $route_setup_floor]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set decap_area [expr {max(0.0, ($decap_utilization - [flow_utilization]) * $core_area)}]
set keepouts [spares_macro_keepouts $sram_master $halo_x $halo_y]
lassign [decaps_insert $decap_prefix $decap_cells $decap_area $decap_tiers $decap_activity \
  $decap_bin $decap_share $keepouts $flow_build/5_1_decaps.txt] count area
global_connect
puts [format "route: %d decap cells, %.0f um2, utilization %.2f%%" $count $area [expr {100.0 * [flow_utilization]}]]

check_placement -verbose
write_db $flow_build/5_1_global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

flow_detailed_route 5_route $detail_layers $antenna_cell $antenna_margin $antenna_rounds

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
flow_save 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_extract 5_route
flow_report_timing 5_route
flow_report_corners 5_route
flow_hook stage_report 5_route
puts [format "route: utilization %.1f%%" [expr {100.0 * [flow_utilization]}]]
