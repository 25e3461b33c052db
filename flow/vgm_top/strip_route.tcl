# ----------------------------------------------------------------------------
# strip_route.tcl: trial global route and track use of the north strip
# ----------------------------------------------------------------------------

set env(FLOW_STAGE) strip_route
source flow/vgm_top/stage.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -allow_congestion -congestion_report_file $flow_build/strip_route_congestion.rpt

# ----------------------------------------------------------------------------
# Track use
# ----------------------------------------------------------------------------

# A guide on a layer of the strip that crosses a vertical cut line is one
# track taken there. Cuts run every 10 um along the strip, above the
# partition rows, and each is set against the tracks that the strip has on
# that layer after the adjustment.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$tech getDbUnitsPerMicron]

set strip_y0 [expr {[$die yMax] - round($strip_height * $dbu)}]
set strip_y1 [$die yMax]
set step     [expr {10 * $dbu}]
set cuts     [expr {[$die xMax] / $step}]

set layer_ids {}
foreach name $strip_layers {
  dict set layer_ids [[$tech findLayer $name] getRoutingLevel] $name
}

foreach name $strip_layers {
  for {set cut 0} {$cut < $cuts} {incr cut} {
    set use($name,$cut) 0
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {![dict exists $layer_ids $level]} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMax] <= $strip_y0 || [$box yMin] >= $strip_y1} {
      continue
    }
    set name [dict get $layer_ids $level]
    set first [expr {int(ceil(double([$box xMin]) / $step))}]
    set last  [expr {min($cuts - 1, int(floor(double([$box xMax] - 1) / $step)))}]
    for {set cut $first} {$cut <= $last} {incr cut} {
      incr use($name,$cut)
    }
  }
}

set file [open $flow_build/strip_tracks.txt w]
puts $file [format "%-8s %8s %10s %10s %8s %8s %10s" layer tracks after_adj worst_use at_x_um mean_use worst_pct]
foreach name $strip_layers {
  set layer [$tech findLayer $name]
  set tracks [expr {int(($strip_y1 - $strip_y0) / [$layer getPitch])}]
  set adjustment [dict get $route_adjustments $name]
  set usable [expr {int($tracks * (1.0 - $adjustment))}]
  set worst 0
  set worst_x 0
  set sum 0
  for {set cut 0} {$cut < $cuts} {incr cut} {
    set value $use($name,$cut)
    incr sum $value
    if {$value > $worst} {
      set worst $value
      set worst_x [expr {$cut * 10}]
    }
  }
  puts $file [format "%-8s %8d %10d %10d %8d %8.1f %9.1f%%" $name $tracks $usable $worst $worst_x \
    [expr {double($sum) / $cuts}] [expr {100.0 * $worst / $usable}]]
}
close $file

# Overflow of the whole route, from the router's own summary
puts "strip_route: track use in $flow_build/strip_tracks.txt"
