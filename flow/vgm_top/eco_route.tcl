# ----------------------------------------------------------------------------
# eco_route.tcl: edits on the routed top, routed again in place
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl
source flow/vgm_top/clock_report.tcl

set block [ord::get_db_block]
top_routing_setup
flow_read_spef [file rootname $env(FLOW_INPUT)].spef

# Pins of every signal net with the cells and places of their instances
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set before [eco_net_pins $block]
global_route -start_incremental

# The first round makes the planned edits. The second sizes cells for setup
# on the layout that the first extracted, whose rerouted nets the first
# round could only estimate. The third puts diodes where the second left a
# net over an antenna ratio.
set eco_scripts {
  5_eco         flow/vgm_top/eco.tcl
  5_eco_setup   flow/vgm_top/eco_setup.tcl
  5_eco_antenna flow/vgm_top/eco_antenna.tcl
}
source [dict get $eco_scripts $stage]

regions_adopt $region_reach
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set touched 0
dict for {name terms} [eco_net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A round that changed no net leaves the routed layout as it was.
if {$touched > 0} {
  flow_detailed_route $stage $detail_layers $antenna_cell $antenna_margin $antenna_rounds
}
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
