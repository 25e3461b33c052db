# ----------------------------------------------------------------------------
# views.tcl: abstract and netlist, or one corner's timing model
# ----------------------------------------------------------------------------

set block $env(FLOW_BLOCK)
set view  $env(FLOW_VIEW)
set out   $env(HANDOFF_DIR)

set_thread_count $env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $env(FLOW_INPUT)
  write_abstract_lef -bloat_occupied_layers $out/$block.lef

  # Fill cells
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $out/$block.v
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every model would get
# the slow corner's clock-to-output.
foreach lib $env(FLOW_LIBS_[string toupper $view]) {
  read_liberty $lib
}
read_db $env(FLOW_INPUT)

# The port reference is measured on the extracted tree. The parasitics are
# read again after the constraints, because a net keeps the load it had when
# they were read.
set spef $env(HANDOFF_SPEF_[string toupper $view])
read_spef $spef
set ::clock_tree_built 1
read_sdc $env(FLOW_VIEWS_SDC)
read_spef $spef
report_parasitic_annotation

# Model name, the level and corner unless a mode is named
set name ${block}_$view
if {[info exists env(HANDOFF_VIEW_NAME)]} {
  set name $env(HANDOFF_VIEW_NAME)
}

write_timing_model -library_name $name $out/$name.lib
puts [format "views: %s setup wns %.3f ns, hold wns %.3f ns" $name [worst_slack -max] [worst_slack -min]]
