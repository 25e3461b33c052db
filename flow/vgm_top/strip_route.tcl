# ----------------------------------------------------------------------------
# strip_route.tcl: trial global route and track use of the north strip
# ----------------------------------------------------------------------------

set env(FLOW_STAGE) strip_route
source flow/vgm_top/stage.tcl

top_routing_setup
global_route -allow_congestion -congestion_report_file $flow_build/strip_route_congestion.rpt

# ----------------------------------------------------------------------------
# Track use
# ----------------------------------------------------------------------------

# A horizontal guide on a layer of the strip that crosses a vertical cut
# line is one track taken there. Guides of a single gcell only join layers
# and are left out, and a guide counts between the middles of its end
# gcells. Cuts run every 10 um along the strip, and each is set against the
# tracks that the strip has on that layer after the adjustment.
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

# The gcell is the narrowest guide.
set gcell [$die dx]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set gcell [expr {min($gcell, [[$guide getBox] dx])}]
  }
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
    if {[$box dx] <= $gcell || [$box yMax] <= $strip_y0 || [$box yMin] >= $strip_y1} {
      continue
    }
    set name [dict get $layer_ids $level]
    set first [expr {int(ceil(([$box xMin] + $gcell / 2.0) / $step))}]
    set last  [expr {min($cuts - 1, int(floor(([$box xMax] - $gcell / 2.0) / $step)))}]
    for {set cut $first} {$cut <= $last} {incr cut} {
      incr use($name,$cut)
    }
  }
}

# Stretches of the strip: above each partition and above the centre region
set stretches {}
set parts [lmap name $part_instances {[$block findInst $name] getBBox}]
foreach name $part_instances box $parts {
  lappend stretches [list $name [$box xMin] [$box xMax]]
}
lappend stretches [list centre [[lindex $parts 1] xMax] [[lindex $parts 2] xMin]]
lappend stretches [list strip 0 [$die xMax]]

foreach name $strip_layers {
  set layer [$tech findLayer $name]
  set tracks($name) [expr {int(($strip_y1 - $strip_y0) / [$layer getPitch])}]
  set usable($name) [expr {int($tracks($name) * (1.0 - [dict get $route_adjustments $name]))}]
}
set both [join $strip_layers +]
set tracks($both) 0
set usable($both) 0
for {set cut 0} {$cut < $cuts} {incr cut} {
  set use($both,$cut) 0
}
foreach name $strip_layers {
  incr tracks($both) $tracks($name)
  incr usable($both) $usable($name)
  for {set cut 0} {$cut < $cuts} {incr cut} {
    incr use($both,$cut) $use($name,$cut)
  }
}

set file [open $flow_build/strip_tracks.txt w]
puts $file [format "%-14s %-8s %7s %9s %6s %8s %6s %7s %7s" \
  layer stretch tracks after_adj mean mean_pct worst at_x_um worst_pct]
foreach name [concat $strip_layers [list $both]] {
  foreach stretch $stretches {
    lassign $stretch label x0 x1
    set worst 0
    set worst_x 0
    set sum 0
    set count 0
    for {set cut 0} {$cut < $cuts} {incr cut} {
      set x [expr {$cut * $step}]
      if {$x < $x0 || $x >= $x1} {
        continue
      }
      set value $use($name,$cut)
      incr sum $value
      incr count
      if {$value > $worst} {
        set worst $value
        set worst_x [expr {$cut * 10}]
      }
    }
    set mean [expr {double($sum) / $count}]
    puts $file [format "%-14s %-8s %7d %9d %6.1f %7.1f%% %6d %7d %8.1f%%" $name $label $tracks($name) \
      $usable($name) $mean [expr {100.0 * $mean / $usable($name)}] $worst $worst_x \
      [expr {100.0 * $worst / $usable($name)}]]
  }
}
close $file

puts "strip_route: track use in $flow_build/strip_tracks.txt"
