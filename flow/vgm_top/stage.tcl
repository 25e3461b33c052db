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
