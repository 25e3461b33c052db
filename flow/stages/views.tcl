# ----------------------------------------------------------------------------
# views.tcl: abstract, netlist or one corner's timing view of a block
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/$flow_block/setup.tcl

set view  $env(FLOW_VIEW)
set views $flow_build/views

read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $flow_build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$flow_block.lef
  write_verilog -remove_cells $fill_cells $views/$flow_block.v
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view would get
# the slow corner's clock-to-output. The views constraints leave out the
# clock port's driver, which the model would add to every arc. The
# parasitics are the signed-off ones of this corner.
foreach lib $env(FLOW_LIBS_[string toupper $view]) {
  read_liberty $lib
}
read_db $flow_build/final.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_VIEWS_SDC)
read_spef $env(FLOW_VIEWS_SPEF)

write_timing_model -library_name ${flow_block}_$view $views/${flow_block}_$view.lib
puts [format "views: %s setup wns %.3f ns, hold wns %.3f ns" $view [worst_slack -max] [worst_slack -min]]
