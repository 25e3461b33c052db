# ----------------------------------------------------------------------------
# common.tcl: views, saving and hooks shared by the stages
# ----------------------------------------------------------------------------

set ::flow_block   $::env(FLOW_BLOCK)
set ::flow_build   $::env(FLOW_BUILD)
set ::flow_sdc     $::env(FLOW_SDC)
set ::flow_threads $::env(FLOW_THREADS)

set_thread_count $::flow_threads

# Technology first, then cells and macros.
proc flow_read_views {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# The router's and the placer's own extras are kept in one hook file, which
# defines flow_hook_<point> procs. A point without a proc does nothing.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc flow_hook {point} {
  if {[llength [info procs ::flow_hook_$point]] == 1} {
    ::flow_hook_$point
  }
}

# Database, DEF and netlist of one stage
proc flow_save {stage} {
  write_db      $::flow_build/$stage.odb
  write_def     $::flow_build/$stage.def
  write_verilog $::flow_build/$stage.v
}

proc flow_report_timing {stage} {
  set file $::flow_build/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [format "%s: wns %.3f ns, tns %.3f ns" $stage [worst_slack -max] [total_negative_slack -max]]
}

# Standard-cell and macro area over the core, as a share
proc flow_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  return [expr {$area / $core_area}]
}
