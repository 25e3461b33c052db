# ----------------------------------------------------------------------------
# detail_route.tcl: detailed route, antenna rounds and extracted timing
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl
source flow/vgm_top/clock_report.tcl

set block [ord::get_db_block]
top_routing_setup

# The guides of the global route are kept in the database. Without them the
# router would have nothing to follow, so they are made again.
set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
}
puts "detail route: $guides guides"
if {$guides == 0} {
  global_route -congestion_report_file $flow_build/5_route_congestion.rpt
}

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set part_bottom [$core yMax]
foreach name $part_instances {
  set part_bottom [expr {min($part_bottom, [[[$block findInst $name] getBBox] yMin])}]
}
set keepouts [concat [spares_macro_keepouts RM_IHPSG13_* $sram_halo_x $sram_halo_y] \
  [list [list [$core xMin] [$core yMin] [$core xMax] $part_bottom]]]
lassign [decaps_insert $decap_prefix $decap_cells $decap_area $decap_tiers $decap_activity \
  $decap_bin $decap_share $keepouts $flow_build/5_route_decaps.txt] count area
global_connect
check_placement -verbose
puts [format "detail route: %d decap cells, %.0f um2" $count $area]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

flow_detailed_route $stage $detail_layers $antenna_cell $antenna_margin $antenna_rounds

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
flow_save $stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_extract $stage
flow_report_timing $stage
flow_report_corners $stage
clock_report $stage
flow_hook stage_report $stage
design_step stage_report $stage
puts [format "detail route: utilization %.1f%%" [expr {100.0 * [flow_utilization]}]]
