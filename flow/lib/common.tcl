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

proc flow_hook {point args} {
  if {[llength [info procs ::flow_hook_$point]] == 1} {
    return [::flow_hook_$point {*}$args]
  }
  return {}
}

# Steps that one design adds to stage scripts shared with another, defined
# as design_step_<point> procs in that design's steps file
proc design_step {point args} {
  if {[llength [info procs ::design_step_$point]] == 1} {
    return [::design_step_$point {*}$args]
  }
  return {}
}

# Several corners in one session, each with its libraries in
# FLOW_LIBS_<CORNER>
proc flow_read_corners {corners} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  set ::flow_corners $corners
}

# Detailed route between two layers, then antenna repair and routing again
# for as many rounds as it takes, because long nets that were routed again
# can break the antenna rules anew
proc flow_detailed_route {stage layers antenna_cell antenna_margin rounds} {
  lassign $layers bottom top
  set options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::flow_build/${stage}_drc.rpt -verbose 1]
  detailed_route {*}$options
  set antennas [check_antennas -report_file $::flow_build/${stage}_antennas.rpt]
  for {set round 1} {$antennas > 0 && $round <= $rounds} {incr round} {
    puts "$stage: $antennas antenna violations, repair round $round"
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route {*}$options
    set antennas [check_antennas -report_file $::flow_build/${stage}_antennas.rpt]
  }
  puts "$stage: $antennas antenna violations"
  return $antennas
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

# Setup and hold of each corner, and the clock tree at each
proc flow_report_corners {stage} {
  set file $::flow_build/${stage}_corners.txt
  set channel [open $file w]
  puts $channel [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::flow_corners {
    set row [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $channel [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner {*}$row]
    puts [format "%s: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" $stage $corner {*}$row]
  }
  close $channel
  foreach corner $::flow_corners {
    report_clock_skew -setup -corner $corner -digits 3 >> $file
    report_clock_latency -corner $corner -digits 3 >> $file
  }
}

# Gcell edges over capacity in a congestion report
proc flow_overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $edges
}

# The incremental route that closes the repairs brings the overflow back
# only part of the way to that of the full route. Empty incremental
# sessions reroute the nets around the edges that stay over, for as long
# as their count falls.
proc flow_reroute_overflow {report passes} {
  set edges [flow_overflow_edges $report]
  for {set pass 1} {$pass <= $passes && $edges > 0} {incr pass} {
    global_route -start_incremental
    global_route -end_incremental
    set count [flow_overflow_edges $report]
    puts "reroute: pass $pass, $count gcell edges over capacity"
    if {$count >= $edges} {
      break
    }
    set edges $count
  }
  return $edges
}
