# ----------------------------------------------------------------------------
# place.tcl: placement, scan stitch, repair and legalization
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/$flow_block/setup.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

flow_read_views
read_db $flow_build/2_floorplan.odb
read_sdc $flow_sdc
flow_wire_rc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density -skip_io

set chains [scan_stitch $scan_chains $scan_in_bus $scan_out_bus $scan_buffer_cell $scan_band]
set file [open $flow_build/3_place_scan.txt w]
puts $file [format "%-6s %-10s %7s  %s" chain clock length "first / last"]
foreach chain $chains {
  lassign $chain index clock length first last
  puts $file [format "%-6d %-10s %7d  %s / %s" $index $clock $length $first $last]
}
close $file
puts "place: [llength $chains] scan chains stitched"

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# Routability is judged on the capacity that the router will have.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The placer keeps cells that it adds out of the regions at the SRAM pins,
# so it adds none here. Repair then buffers with the read registers in place.
global_placement -density $place_density -timing_driven -routability_driven -incremental \
  -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each port gets a buffer of its own, as the electrical check asks.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

# Timing repair can leave slow edges on the long nets that it rebuilds.
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

puts "place: [macros_release_regions] cells released from the regions at the SRAM pins"
detailed_placement

# Cells that the placer left over the SRAMs move to the nearest rows, which
# stretches the nets that cross the band, so repair runs once more on the
# legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set keepouts [spares_macro_keepouts $sram_master $halo_x $halo_y]
set groups [spares_insert $spare_prefix $spare_targets $spare_mix $spare_tie_cell $spare_tie_pin \
  $keepouts $spare_bin $spare_max_density $flow_build/3_place_spares.txt]
puts "place: $groups spare groups"
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Unconstrained endpoints and open supplies stop the flow. The spare flops
# have their clock input tied, so their pins are left out of the listing.
sta::redirect_string_begin
check_setup -verbose
set setup_report [spares_drop_from_listing [sta::redirect_string_end] $spare_prefix]
if {$setup_report ne ""} {
  puts $setup_report
  error "place: the constraints leave logic unconstrained or unclocked"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net has shapes or cells off the grid"
  }
}

estimate_parasitics -placement
flow_report_timing 3_place
flow_hook place_report
puts [format "place: utilization %.1f%%" [expr {100.0 * [flow_utilization]}]]
flow_save 3_place
