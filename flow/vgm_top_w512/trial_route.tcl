# ----------------------------------------------------------------------------
# trial_route.tcl: trial global route of the placed derivative
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

top_routing_setup
set report $flow_build/trial_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report

# ----------------------------------------------------------------------------
# Overflow by area
# ----------------------------------------------------------------------------

# Edges over the adjusted capacity, counted in the north strip, over and
# beside the SRAMs (below the top of the tallest), in the centre region
# above them, and elsewhere
set block [ord::get_db_block]
set sram_top 0
set centre_x0 1e12
set centre_x1 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $wave_master || $name eq $table_master} {
    set box [$inst getBBox]
    set sram_top [expr {max($sram_top, [ord::dbu_to_microns [$box yMax]])}]
    set centre_x0 [expr {min($centre_x0, [ord::dbu_to_microns [$box xMin]])}]
    set centre_x1 [expr {max($centre_x1, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set strip_y0 [expr {$die_height - $strip_height}]

set counts [dict create strip 0 sram_row 0 centre 0 other 0]
set channel [open $report]
set text [read $channel]
close $channel
foreach {match x0 y0 x1 y1} [regexp -all -inline \
    {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$y >= $strip_y0} {
    set area strip
  } elseif {$x < $centre_x0 || $x > $centre_x1} {
    set area other
  } elseif {$y <= $sram_top} {
    set area sram_row
  } else {
    set area centre
  }
  dict incr counts $area
}

set edges [flow_overflow_edges $report]
puts [format "trial route: %d gcell edges over the adjusted capacity" $edges]
dict for {area count} $counts {
  puts [format "trial route: %-9s %d edges" $area $count]
}

write_def $flow_build/trial_route.def
