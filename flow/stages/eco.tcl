# ----------------------------------------------------------------------------
# eco.tcl: block edits on the routed database, routed again in place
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
read_db $flow_build/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
flow_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
flow_read_spef $flow_build/5_route.spef

set block [ord::get_db_block]

# Pins of every signal net with the places of their cells
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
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

source flow/$flow_block/eco.tcl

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

flow_detailed_route 5_eco $detail_layers $antenna_cell $antenna_margin $antenna_rounds
flow_save 5_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_extract 5_eco
flow_report_timing 5_eco
flow_report_corners 5_eco
flow_hook stage_report 5_eco
