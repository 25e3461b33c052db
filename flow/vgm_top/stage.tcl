# ----------------------------------------------------------------------------
# stage.tcl: design of the previous stage, with views and constraints
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/vgm_top/setup.tcl

set stage $env(FLOW_STAGE)

flow_read_views
read_db $env(FLOW_INPUT)
read_sdc $flow_sdc
flow_hook read_sdc
source $env(FLOW_RC)
set_dont_use $dont_use_cells
source flow/vgm_top/regions.tcl
