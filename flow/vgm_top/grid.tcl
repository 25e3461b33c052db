# ----------------------------------------------------------------------------
# grid.tcl: top level grid edits after it is built
# ----------------------------------------------------------------------------

# The channel pairs join the TopMetal2 straps only. Via stacks down to the
# rails of the south band and the north strip would take the width of the
# strap on every routing layer at each rail, and the strip overflowed
# beside them.
set feed_boxes {}
foreach centre $channel_centres {
  lappend feed_boxes [list [expr {$centre - $feed_width - $feed_spacing / 2.0}] \
    [expr {$centre + $feed_width + $feed_spacing / 2.0}]]
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getTopLayer] getName] eq "TopMetal2"} {
          continue
        }
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set x0 [microns [$box xMin]]
      set x1 [microns [$box xMax]]
      foreach feed $feed_boxes {
        if {$x0 >= [lindex $feed 0] - 0.01 && $x1 <= [lindex $feed 1] + 0.01} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "grid: $removed rail vias and their patches under the channel pairs removed"
