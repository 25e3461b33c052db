# ----------------------------------------------------------------------------
# vgm_top.tcl: functional ECO of the routed top
# ----------------------------------------------------------------------------

# The stage script reads the release's database, both corners with the
# partition's views and the constraints.
source flow/vgm_top/stage.tcl
source flow/vgm_top/clock_report.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set eco_scan_twins   {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set eco_antenna_cell $antenna_cell
set eco_max_fanout   8
set eco_max_wire_um  300
source eco/stage.tcl

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set before [eco_net_pins]
global_route -start_incremental

source $env(ECO_PATCH)
set empty_nets [eco_remove_empty_nets]
puts "eco: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added,\
  [llength $eco_reconnected] pins moved, [llength $eco_removed] cells and $empty_nets nets removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

eco_estimate_places 8 1
set retaken [eco_take_nearest_twins]
set split [eco_split_fanout sg13g2_buf_2]
eco_estimate_places 8 0
puts "eco: $retaken inputs of new cells take a nearer equal net, $split released nets split at their fanout limit"
set clocks [eco_connect_clocks]
set chain [eco_stitch_scan]
set cleared [eco_clear_fill sg13g2_fill_* $eco_new_cells]
eco_place_new_cells

# Repair may rebuild a cone of the patch, so the new cells are counted again.
# test_mode is constant in every sign-off mode, so no timed path starts at it;
# the repair holds it at its functional value. Rebuilt cones of the read-back
# select came out worse once timed in full, and the repair then took every
# step back, so it keeps the patch's logic and only sizes and buffers it.
set repair_cells [eco_repair_new_logic 15 0.60 {test_mode 0} -skip_pin_swap]
set eco_new_cells [lmap name $eco_new_cells {
  if {[$eco_block findInst $name] eq "NULL"} continue
  set name
}]
lappend eco_new_cells {*}$repair_cells
lappend cleared {*}[eco_clear_fill sg13g2_fill_* $repair_cells]
puts "eco: [llength $repair_cells] repair cells, [llength $cleared] fill cells give way"
regions_adopt $region_reach
eco_place_new_cells

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set touched [eco_release_wires $before]
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental

set antennas [flow_detailed_route 6_eco $detail_layers $antenna_cell $antenna_margin $antenna_rounds]
flow_save 6_eco

# ----------------------------------------------------------------------------
# Record and reports
# ----------------------------------------------------------------------------

set lines {}
foreach name $eco_new_cells {
  set inst [$eco_block findInst $name]
  lappend lines "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $eco_removed {
  lappend lines "removed $name"
}
foreach name $cleared {
  lappend lines "fill $name"
}
foreach pin $eco_reconnected {
  lappend lines "moved $pin"
}
foreach line $clocks {
  lappend lines "clock $line"
}
foreach link $chain {
  lappend lines "chain [join $link { }]"
}
foreach name $touched {
  lappend lines "rerouted $name"
}
eco_write_record $flow_build/6_eco_changes.txt $lines

extract_parasitics -ext_model_file $env(FLOW_RCX)
write_spef $flow_build/6_eco.spef
read_spef $flow_build/6_eco.spef
flow_report_timing 6_eco
flow_report_corners 6_eco
clock_report 6_eco
flow_hook stage_report 6_eco
