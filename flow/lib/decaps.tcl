# ----------------------------------------------------------------------------
# decaps.tcl: decoupling cells by switching power density
# ----------------------------------------------------------------------------

# Occupied spans of each row, keyed by the row's lower edge, as sorted
# {x0 x1} pairs in dbu. Macros and hard blockages cover every row they
# cross.
proc decaps_row_spans {} {
  set block [ord::get_db_block]
  set spans [dict create]
  set covers {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach cover $covers {
      lassign $cover x0 y0 x1 y1
      if {$y0 < [$box yMax] && [$box yMin] < $y1} {
        dict lappend spans [$box yMin] [list $x0 $x1]
      }
    }
  }
  dict for {y list} $spans {
    dict set spans $y [lsort -integer -index 0 $list]
  }
  return $spans
}

# Free site-aligned gaps of a row between x0 and x1, as {start sites}
proc decaps_row_gaps {row spans x0 x1} {
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set origin [$box xMin]
  set from [expr {max($x0, $origin)}]
  set from [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}]
  set to   [expr {min($x1, [$box xMax])}]
  set gaps {}
  set cursor $from
  set occupied {}
  if {[dict exists $spans [$box yMin]]} {
    set occupied [dict get $spans [$box yMin]]
  }
  foreach span $occupied {
    lassign $span s0 s1
    if {$s1 <= $cursor} {
      continue
    }
    if {$s0 >= $to} {
      break
    }
    if {$s0 > $cursor} {
      set sites [expr {($s0 - $cursor) / $site}]
      if {$sites > 0} {
        lappend gaps [list $cursor $sites]
      }
    }
    set cursor [expr {max($cursor, $origin + (($s1 - $origin + $site - 1) / $site) * $site)}]
  }
  if {$to > $cursor} {
    set sites [expr {($to - $cursor) / $site}]
    if {$sites > 0} {
      lappend gaps [list $cursor $sites]
    }
  }
  return $gaps
}

# Inserts decap cells, largest first, in the free sites of the bins with
# the highest switching power, until area_um2 is placed. tiers holds lists
# of instance name patterns: the bins of the first tier come first, each
# tier ranked by the power of all logic in the bin. A bin takes at most
# share of its free area, so that diodes and later repairs still find
# room. Returns the count and area placed.
proc decaps_insert {prefix masters area_um2 tiers activity bin_um share keepouts table} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set corner [sta::cmd_corner]
  set bins   [spares_bins $bin_um $bin_um $keepouts]
  set core   [$block getCoreArea]
  set step   [ord::microns_to_dbu $bin_um]

  # Switching power of all logic by bin, with the activity propagated from
  # the inputs. Gates lose their module's name in synthesis and registers
  # keep it, so a bin belongs to the first tier that one of its registers
  # or named cells matches.
  set_power_activity -input -activity $activity
  set power [dict create]
  set tier_of [dict create]
  foreach inst [$block getInsts] {
    if {![spares_is_logic [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xCenter] - [$core xMin]) / $step}] \
                  [expr {([$box yCenter] - [$core yMin]) / $step}]]
    set watts [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $corner] 3]
    dict set power $key [expr {([dict exists $power $key] ? [dict get $power $key] : 0.0) + $watts}]
    set name [$inst getName]
    for {set index 0} {$index < [llength $tiers]} {incr index} {
      set member 0
      foreach pattern [lindex $tiers $index] {
        if {[string match $pattern $name]} {
          set member 1
          break
        }
      }
      if {$member} {
        if {![dict exists $tier_of $key] || [dict get $tier_of $key] > $index} {
          dict set tier_of $key $index
        }
        break
      }
    }
  }
  set ranked {}
  for {set index 0} {$index < [llength $tiers]} {incr index} {
    foreach {key watts} [lsort -real -decreasing -stride 2 -index 1 $power] {
      if {[dict exists $tier_of $key] && [dict get $tier_of $key] == $index} {
        lappend ranked $key $watts
      }
    }
  }
  set masters [lmap name $masters {$db findMaster $name}]
  set spans   [decaps_row_spans]
  set rows    [$block getRows]
  set dbu2    [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set budget  [expr {$area_um2 * $dbu2}]
  set placed_area 0.0
  set count 0
  set file [open $table w]
  puts $file [format "%-10s %10s %10s %12s %8s %12s" bin x_um y_um power_mw cells area_um2]
  foreach {key watts} $ranked {
    if {$placed_area >= $budget} {
      break
    }
    lassign [dict get $bins $key] x0 y0 x1 y1 row_area cell_area blocked
    if {$blocked} {
      continue
    }
    set bin_budget [expr {$share * ($row_area - $cell_area)}]
    set bin_area 0.0
    set bin_count 0
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMin] >= $y1} {
        continue
      }
      set site [[$row getSite] getWidth]
      foreach gap [decaps_row_gaps $row $spans $x0 $x1] {
        lassign $gap x sites
        foreach master $masters {
          set width [expr {[$master getWidth] / $site}]
          set area  [expr {double([$master getWidth]) * [$master getHeight]}]
          while {$sites >= $width && $bin_area + $area <= $bin_budget && $placed_area + $area <= $budget} {
            set inst [odb::dbInst_create $block $master [format "%s%d" $prefix $count]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            set sites [expr {$sites - $width}]
            set bin_area [expr {$bin_area + $area}]
            set placed_area [expr {$placed_area + $area}]
            incr bin_count
            incr count
          }
        }
      }
    }
    if {$bin_count > 0} {
      puts $file [format "%-10s %10.1f %10.1f %12.4f %8d %12.1f" [join $key ,] \
        [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] \
        [expr {$watts * 1e3}] $bin_count [expr {$bin_area / $dbu2}]]
    }
  }
  close $file
  return [list $count [expr {$placed_area / $dbu2}]]
}
