# ----------------------------------------------------------------------------
# part_views.tcl: partition abstract, slow timing view and netlist
# ----------------------------------------------------------------------------

set views $env(VIEWS_DIR)

set_thread_count $env(FLOW_THREADS)

read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_LEFS) {
  read_lef $lef
}

# The slow corner alone, because a session with several corners writes the
# slow clock-to-output into every view.
foreach lib $env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/vgm_part.lef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The views file has no driver on the clock port, whose delay would
# otherwise be counted into every arc.
read_sdc $env(VIEWS_SDC)
source $env(FLOW_RC)
estimate_parasitics -placement
write_timing_model -library_name vgm_part_slow $views/vgm_part_slow.lib

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog $views/vgm_part.v
