# ----------------------------------------------------------------------------
# worst_paths.tcl: worst setup and hold paths of one level
# ----------------------------------------------------------------------------

set level  $env(WORST_LEVEL)
set mode   $env(WORST_MODE)
set corner $env(WORST_CORNER)
set count  $env(WORST_COUNT)
set_thread_count 1

set missing {}
foreach file [list {*}$env(WORST_LEFS) {*}$env(WORST_LIBS) $env(WORST_NETLIST) $env(WORST_SPEF) {*}$env(WORST_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {![llength $env(WORST_SDC)]} {
  lappend missing "constraints of mode $mode"
}
if {[llength $missing]} {
  puts "FAIL worst paths $level: missing [join $missing {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

foreach lef $env(WORST_LEFS) {
  read_lef $lef
}
foreach library $env(WORST_LIBS) {
  read_liberty $library
}
read_verilog $env(WORST_NETLIST)
link_design $level
read_spef $env(WORST_SPEF)

set ::clock_tree_built 1
foreach sdc $env(WORST_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# On-chip variation as sign-off applies it
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
read_spef $env(WORST_SPEF)

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One path an endpoint, the worst endpoints over every group
set report [open $env(WORST_REPORT) w]
puts $report "Worst paths of $level, mode $mode, corner $corner"
foreach {side title} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1]
  set ends [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]]
  if {[llength $ends] < $count} {
    puts "FAIL worst paths $level: [llength $ends] $title paths found, $count asked"
    exit 1
  }
  puts $report ""
  puts $report [format "%-6s %9s  %-44s %s" $title "slack ns" startpoint endpoint]
  foreach end $ends {
    set line [format "%-6s %+9.3f  %-44s %s" $title [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts $report $line
    puts "worst paths: $level $mode $corner $line"
  }
  foreach end $ends {
    set pin [get_property $end endpoint]
    with_output_to_variable dump {
      report_checks -path_delay $side -to $pin -format full_clock_expanded -digits 3
    }
    puts $report ""
    puts $report [string trimright $dump]
  }
}
close $report
puts "worst paths: done"
