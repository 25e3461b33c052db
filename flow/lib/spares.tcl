# ----------------------------------------------------------------------------
# spares.tcl: spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

proc spares_is_logic {master} {
  return [expr {[$master getType] eq "CORE" && ![$master isBlock]}]
}

# Names of the instances on the nets of the ports that match a pattern
proc spares_port_insts {pattern} {
  set names [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  return $names
}

# Centres of logic cells, {x y} in dbu, of the instances whose names match
# one of the patterns. A pattern port:NAME takes the cells on the nets of
# the ports that match NAME.
proc spares_logic_points {patterns exclude_prefix} {
  set name_patterns {}
  set port_insts [dict create]
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      set port_insts [dict merge $port_insts [spares_port_insts [string range $pattern 5 end]]]
    } else {
      lappend name_patterns $pattern
    }
  }

  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spares_is_logic [$inst getMaster]] || ![$inst isPlaced]} {
      continue
    }
    set name [$inst getName]
    if {[string match ${exclude_prefix}* $name]} {
      continue
    }
    set served [dict exists $port_insts $name]
    foreach pattern $name_patterns {
      if {[string match $pattern $name]} {
        set served 1
        break
      }
    }
    if {$served} {
      set box [$inst getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}

proc spares_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Index of the nearest centre and its Manhattan distance
proc spares_nearest {point centres} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    set distance [spares_distance $point $centre]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spares_farthest {points centres} {
  set farthest 0
  foreach point $points {
    set distance [lindex [spares_nearest $point $centres] 1]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
  return $farthest
}

# Middles of the bins that can take a group: free of keep-outs, on rows,
# and with room below the given density
proc spares_candidates {bins max_density} {
  set candidates {}
  dict for {key entry} $bins {
    lassign $entry x0 y0 x1 y1 row_area cell_area blocked
    set bin_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {$blocked || $row_area < 0.99 * $bin_area || $cell_area > $max_density * $row_area} {
      continue
    }
    lappend candidates [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return $candidates
}

# The candidate nearest to a point that no other group has taken
proc spares_snap {point candidates taken} {
  set best {}
  set best_distance 1e30
  foreach candidate $candidates {
    if {[dict exists $taken $candidate]} {
      continue
    }
    set distance [spares_distance $point $candidate]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Sites of count groups among the candidates that keep the farthest cell
# close. The farthest point start gives a first set, then each group moves
# to the candidate nearest the Manhattan middle of its own cells, taken in
# coordinates turned by 45 degrees, where that distance is the larger of
# the two axis distances.
proc spares_centres {points count candidates taken} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set middle [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
  set own [dict create]
  set centres {}
  set next $middle
  while {[llength $centres] < $count} {
    set centre [spares_snap $next [concat $candidates] [dict merge $taken $own]]
    if {$centre eq ""} {
      error "spares: no free site left"
    }
    lappend centres $centre
    dict set own $centre 1
    set farthest -1
    foreach point $points {
      set distance [lindex [spares_nearest $point $centres] 1]
      if {$distance > $farthest} {
        set farthest $distance
        set next $point
      }
    }
  }

  set best $centres
  set best_farthest [spares_farthest $points $centres]
  for {set round 0} {$round < 12} {incr round} {
    set bounds [lrepeat $count {1e30 -1e30 1e30 -1e30}]
    foreach point $points {
      lassign $point x y
      set index [lindex [spares_nearest $point $centres] 0]
      lassign [lindex $bounds $index] u0 u1 v0 v1
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      lset bounds $index [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] \
                               [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
    }
    set own [dict create]
    set moved {}
    foreach bound $bounds centre $centres {
      lassign $bound u0 u1 v0 v1
      if {$u0 > $u1} {
        set target $centre
      } else {
        set u [expr {($u0 + $u1) / 2.0}]
        set v [expr {($v0 + $v1) / 2.0}]
        set target [list [expr {round(($u + $v) / 2.0)}] [expr {round(($u - $v) / 2.0)}]]
      }
      set site [spares_snap $target $candidates [dict merge $taken $own]]
      dict set own $site 1
      lappend moved $site
    }
    set centres $moved
    set farthest [spares_farthest $points $centres]
    if {$farthest < $best_farthest} {
      set best $centres
      set best_farthest $farthest
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

proc spares_boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Bins of the core with their row area, logic cell area and keep-out flag.
# Returns a dict from {column row} to {x0 y0 x1 y1 row_area cell_area blocked}.
proc spares_bins {bin_x_um bin_y_um keepouts} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set step_x [ord::microns_to_dbu $bin_x_um]
  set step_y [ord::microns_to_dbu $bin_y_um]
  set columns [expr {int(ceil(double([$core dx]) / $step_x))}]
  set levels  [expr {int(ceil(double([$core dy]) / $step_y))}]

  set bins [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    for {set level 0} {$level < $levels} {incr level} {
      set x0 [expr {[$core xMin] + $column * $step_x}]
      set y0 [expr {[$core yMin] + $level * $step_y}]
      set box [list $x0 $y0 [expr {min($x0 + $step_x, [$core xMax])}] [expr {min($y0 + $step_y, [$core yMax])}]]
      set blocked 0
      foreach keepout $keepouts {
        if {[spares_boxes_overlap $box $keepout]} {
          set blocked 1
          break
        }
      }
      dict set bins [list $column $level] [list {*}$box 0.0 0.0 $blocked]
    }
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    set c0 [expr {max(0, ([$box xMin] - [$core xMin]) / $step_x)}]
    set c1 [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $step_x)}]
    set l0 [expr {max(0, ([$box yMin] - [$core yMin]) / $step_y)}]
    set l1 [expr {min($levels - 1, ([$box yMax] - 1 - [$core yMin]) / $step_y)}]
    for {set column $c0} {$column <= $c1} {incr column} {
      for {set level $l0} {$level <= $l1} {incr level} {
        set entry [dict get $bins [list $column $level]]
        lassign $entry x0 y0 x1 y1 row_area cell_area blocked
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          lset entry 4 [expr {$row_area + double($dx) * $dy}]
          dict set bins [list $column $level] $entry
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xCenter] - [$core xMin]) / $step_x}] \
                  [expr {([$box yCenter] - [$core yMin]) / $step_y}]]
    if {[dict exists $bins $key]} {
      set entry [dict get $bins $key]
      lset entry 5 [expr {[lindex $entry 5] + double([$box dx]) * [$box dy]}]
      dict set bins $key $entry
    }
  }
  return $bins
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# targets holds, for each part of the logic, a label, the instance name
# patterns and a group count. mix holds pairs of a name and a master; every
# input of a group ties to the group's tie cell, and every output stays
# open. Gates and ties are kept from repair and removal. The flops are
# left free, because a dont_touch flop stops the tree builder; their clock
# input is tied, so neither the tree nor the scan stitch takes them. Every
# cell takes free sites of the legal placement near its group's site.
# sites maps a label to the sites of its groups, {x y} in dbu, which then
# replace the search. bands are boxes that hold no group either, but whose
# cells the groups serve like any outside the keep-outs.
proc spares_insert {prefix targets mix tie_cell tie_pin keepouts bin_um max_density table {sites {}} {bands {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set bins  [spares_bins $bin_um $bin_um [concat $keepouts $bands]]
  set candidates [spares_candidates $bins $max_density]
  set tie_master [$db findMaster $tie_cell]
  set spans [decaps_row_spans]

  set file [open $table w]
  puts $file [format "%-6s %-12s %10s %10s %10s" group part site_x site_y reach_um]
  set group 0
  set taken [dict create]
  foreach {label patterns count} $targets {
    if {$count == 0} {
      continue
    }
    set points [spares_logic_points $patterns $prefix]
    if {[llength $points] < $count} {
      error "spares: $label has [llength $points] logic cells for $count groups"
    }
    # Cells inside a keep-out are reached from its edge whatever the sites,
    # so only the others place the groups.
    set outside {}
    foreach point $points {
      lassign $point x y
      set inside 0
      foreach keepout $keepouts {
        if {[spares_boxes_overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepout]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend outside $point
      }
    }
    if {[dict exists $sites $label]} {
      set centres [dict get $sites $label]
      if {[llength $centres] != $count} {
        error "spares: $label has [llength $centres] sites for $count groups"
      }
    } else {
      set centres [spares_centres $outside $count $candidates $taken]
    }
    set reach [ord::dbu_to_microns [spares_farthest $points $centres]]
    foreach centre $centres {
      dict set taken $centre 1
      lassign $centre middle_x middle_y
      set name [format "%sg%02d" $prefix $group]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_tie_lo]
      [$tie findITerm $tie_pin] connect $tie_net
      set cells [list $tie]
      foreach {kind master_name} $mix {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
      }

      foreach inst [lsort -command spares_wider $cells] {
        set spans [spares_put $inst $middle_x $middle_y $spans]
        if {[$inst findITerm CLK] eq "NULL"} {
          $inst setDoNotTouch 1
        }
      }
      $tie_net setDoNotTouch 1

      puts $file [format "%-6d %-12s %10.1f %10.1f %10.1f" $group $label \
        [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y] $reach]
      incr group
    }
  }
  close $file
  return $group
}

proc spares_wider {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# Places a cell on the free sites nearest to a point, first within 40 um of
# it, and returns the row spans with the cell added
proc spares_put {inst x y spans} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e30
  foreach reach_um {40.0 80.0 160.0} {
    if {$best ne ""} {
      break
    }
    set reach [ord::microns_to_dbu $reach_um]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      set dy [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
      if {$dy > $reach} {
        continue
      }
      set site [[$row getSite] getWidth]
      foreach gap [decaps_row_gaps $row $spans [expr {$x - $reach}] [expr {$x + $reach}]] {
        lassign $gap start sites
        set end [expr {$start + $sites * $site}]
        if {$end - $start < $width} {
          continue
        }
        set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set left [expr {$start + (($left - $start) / $site) * $site}]
        set distance [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best [list $left [$box yMin] [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free sites for [$inst getName] within 160 um"
  }
  lassign $best left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  dict lappend spans $bottom [list $left [expr {$left + $width}]]
  dict set spans $bottom [lsort -integer -index 0 [dict get $spans $bottom]]
  return $spans
}

# Macro outlines of the given masters grown by a halo, as boxes in dbu. The
# box around all of them also closes the channels between them, unless
# enclose is 0.
proc spares_macro_keepouts {master_pattern halo_x_um halo_y_um {enclose 1}} {
  set boxes {}
  set halo_x [ord::microns_to_dbu $halo_x_um]
  set halo_y [ord::microns_to_dbu $halo_y_um]
  set all {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    lappend boxes $grown
    if {$all eq ""} {
      set all $grown
    } else {
      lassign $all x0 y0 x1 y1
      lassign $grown g0 h0 g1 h1
      set all [list [expr {min($x0, $g0)}] [expr {min($y0, $h0)}] [expr {max($x1, $g1)}] [expr {max($y1, $h1)}]]
    }
  }
  if {$enclose && $all ne ""} {
    lappend boxes $all
  }
  return $boxes
}

# Middles of the free bins nearest to the given points, {x y} in dbu, one
# bin each, by the rules of the search: off the keep-outs, on rows and
# below the density
proc spares_snap_sites {points keepouts bin_um max_density} {
  set candidates [spares_candidates [spares_bins $bin_um $bin_um $keepouts] $max_density]
  set taken [dict create]
  set sites {}
  foreach point $points {
    set site [spares_snap $point $candidates $taken]
    if {$site eq ""} {
      error "spares: no free site near [lmap value $point {ord::dbu_to_microns $value}] um"
    }
    dict set taken $site 1
    lappend sites $site
  }
  return $sites
}

# A check listing without the spare cells' pins: each heading line is kept
# only if one of its indented items names another cell.
proc spares_drop_from_listing {text prefix} {
  set kept {}
  set heading ""
  set items {}
  foreach line [concat [split $text \n] [list ""]] {
    if {[regexp {^\s+\S} $line]} {
      if {![string match "*${prefix}*" $line]} {
        lappend items $line
      }
      continue
    }
    if {$heading ne "" && [llength $items] > 0} {
      lappend kept $heading {*}$items
    }
    set heading [string trimright $line]
    set items {}
    if {$heading ne "" && ![string match "Warning*" $heading] && ![string match "Error*" $heading]} {
      lappend kept $heading
      set heading ""
    }
  }
  return [string trim [join $kept \n]]
}
