# ----------------------------------------------------------------------------
# stage.tcl: design of the previous stage, with views and constraints
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/$flow_block/setup.tcl
source flow/$flow_block/clock.tcl

# A top's own steps, as design_step_<point> procs
if {[file exists flow/$flow_block/steps.tcl]} {
  source flow/$flow_block/steps.tcl
}

set stage $env(FLOW_STAGE)

# Stages from the clock tree on time the slow and the fast corner together.
if {[info exists env(FLOW_LIBS_FAST)]} {
  flow_read_corners $flow_corners
} else {
  flow_read_views
}
read_db $env(FLOW_INPUT)
if {[info exists env(FLOW_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
flow_hook read_sdc
design_step read_sdc
flow_wire_rc
set_dont_use $dont_use_cells
source flow/vgm_top/regions.tcl

# Routing layers and the global router's reserves, those of the rows over
# the rows only. Rows that stand in a stack of equal width form one box.
proc top_routing_setup {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set stacks [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend stacks [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set boxes {}
  dict for {span heights} $stacks {
    lassign $span x0 x1
    set y0 ""
    foreach height [lsort -integer -index 0 $heights] {
      lassign $height bottom top
      if {$y0 ne "" && $bottom > $y1} {
        lappend boxes [list $x0 $y0 $x1 $y1]
        set y0 ""
      }
      if {$y0 eq ""} {
        set y0 $bottom
      }
      set y1 $top
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach box $boxes {
    set microns [lmap value $box {ord::dbu_to_microns $value}]
    foreach {layer adjustment} $::row_adjustments {
      set_global_routing_region_adjustment $microns -layer $layer -adjustment $adjustment
    }
  }
  puts "routing: [llength $boxes] row boxes with $::row_adjustments"
}
