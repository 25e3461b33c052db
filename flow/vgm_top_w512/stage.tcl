# ----------------------------------------------------------------------------
# stage.tcl: design of the previous stage, with views and constraints
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/vgm_top_w512/setup.tcl
source flow/vgm_top_w512/clock.tcl
source flow/vgm_top_w512/read_path.tcl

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

# In the placement stages the SRAM clock pins take the lead that the tree
# stage gives them. Without it the read paths from the 512x64 SRAMs missed
# by 0.06 ns with ideal clocks, and repair went on buffering them.
if {![info exists env(FLOW_LIBS_FAST)]} {
  foreach master $macro_clock_masters {
    foreach name [read_path_macros $master] {
      set_clock_latency [expr {-$macro_clock_lead}] [get_pins $name/$macro_clock_pin]
    }
  }
}
flow_wire_rc
set_dont_use $dont_use_cells
source flow/vgm_top/regions.tcl
