# ----------------------------------------------------------------------------
# global_route.tcl: partition pin diodes, global route and repair on it
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl
source flow/vgm_top/clock_report.tcl

set block [ord::get_db_block]
top_routing_setup

# ----------------------------------------------------------------------------
# Diodes at the partition pins
# ----------------------------------------------------------------------------

# The partition's abstract states the gates behind its own pins, but a net
# that crosses its edge can still break the antenna rule inside the
# partition's layout, which the router never sees. Each partition input gets
# a diode beside its pin, and each gate that a partition output drives gets
# one beside its input pin, all placed before the global route.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_pin    [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]

proc add_diode {block master pin net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm $pin] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

set diodes 0
foreach part_name $part_instances {
  set part [$block findInst $part_name]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $block $diode_master $diode_pin $net [$box xCenter] [$box yMax] part_diode_$diodes
      incr diodes
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set pin_box [$load getBBox]
      add_diode $block $diode_master $diode_pin $net [$pin_box xCenter] [$pin_box yMin] part_diode_$diodes
      incr diodes
    }
  }
}
puts "global route: $diodes diodes at the partition pins"

global_connect
regions_adopt $region_reach
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage here, with the congestion report and the
# database kept for a look.
if {[catch {global_route -congestion_report_file $flow_build/5_1_congestion.rpt} message]} {
  write_db $flow_build/5_1_global_route_failed.odb
  write_def $flow_build/5_1_global_route_failed.def
  error "global route: $message"
}

# The port budgets take their reference register from the routed estimate
# of the tree, and the estimate is made again for the loads of the
# constraints.
estimate_parasitics -global_routing
read_sdc $flow_sdc
flow_hook read_sdc
estimate_parasitics -global_routing
flow_report_corners 5_1_global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin
flow_input_hold_lead
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
regions_adopt $region_reach
detailed_placement
global_route -end_incremental
flow_reroute_overflow $flow_build/5_1_congestion.rpt 5

estimate_parasitics -global_routing
flow_report_timing $stage
flow_report_corners $stage
clock_report $stage
flow_hook stage_report $stage
design_step stage_report $stage

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
puts [format "global route: utilization %.1f%%" [expr {100.0 * [flow_utilization]}]]
flow_save $stage
