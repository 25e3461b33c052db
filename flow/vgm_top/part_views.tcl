# ----------------------------------------------------------------------------
# part_views.tcl: abstract, netlist or one corner's view of the partition
# ----------------------------------------------------------------------------

set view  $env(VIEWS_VIEW)
set views $env(VIEWS_DIR)

set_thread_count $env(FLOW_THREADS)

read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $env(VIEWS_DB)
  write_abstract_lef -bloat_occupied_layers $views/vgm_part.lef
  write_verilog $views/vgm_part.v
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view would get
# the slow corner's clock-to-output. The views constraints leave out the
# clock port's driver, which the model would add to every arc. The placed
# partition has no clock tree yet, so its clock is ideal.
foreach lib $env(FLOW_LIBS_[string toupper $view]) {
  read_liberty $lib
}
read_db $env(VIEWS_DB)
read_sdc $env(VIEWS_SDC)
source $env(FLOW_RC)
estimate_parasitics -placement

write_timing_model -library_name vgm_part_$view $views/vgm_part_$view.lib
