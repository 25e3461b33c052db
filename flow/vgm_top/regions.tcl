# ----------------------------------------------------------------------------
# regions.tcl: cells without a region join the one they lie in
# ----------------------------------------------------------------------------

proc box_distance {box x y} {
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

# The legalizer moves every cell that is not a member out of a region, and
# ties, repair buffers and rebuilt gates come with no region. Such a cell
# joins the region that it lies in. One that lies on no row, over a macro
# or its halo, joins the nearest region within reach, so that it is not
# carried far away.
proc regions_adopt {reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set middle [$inst getBBox]
    set x [$middle xCenter]
    set y [$middle yCenter]
    set nearest ""
    set nearest_distance $reach
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set distance [box_distance $box $x $y]
        if {$distance < $nearest_distance} {
          set nearest $region
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {$nearest_distance > 0} {
      set on_row 0
      foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set on_row 1
          break
        }
      }
      if {$on_row} {
        continue
      }
    }
    $nearest addInst $inst
    incr joined
  }
  puts "regions: $joined cells joined a region"
}

# A tie that holds a macro pin joins the region nearest to that pin, if it
# is within reach, and starts at the nearest point of the region.
proc regions_adopt_ties {reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]

  set joined 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set pin [$load getBBox]
          }
        }
      }
    }
    if {$pin eq ""} {
      continue
    }
    set x [$pin xCenter]
    set y [$pin yCenter]
    set nearest ""
    set nearest_distance $reach
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set distance [box_distance $box $x $y]
        if {$distance < $nearest_distance} {
          set nearest $region
          set nearest_box $box
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {[$inst getRegion] ne "NULL"} {
      [$inst getRegion] removeInst $inst
    }
    $nearest addInst $inst
    set x [expr {min(max($x, [$nearest_box xMin]), [$nearest_box xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$nearest_box yMin]), [$nearest_box yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr joined
  }
  puts "regions: $joined ties joined the region beside their macro pin"
}
