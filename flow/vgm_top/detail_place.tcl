# ----------------------------------------------------------------------------
# detail_place.tcl: legalization and placed reports
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

set block [ord::get_db_block]

# The legalizer moves every cell that is not a member out of a region, and
# repair leaves its buffers and resized gates with no region. Each such
# cell that lies in a region's box joins that region, so that it stays.
set joined 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set middle [$inst getBBox]
    set x [$middle xCenter]
    set y [$middle yCenter]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
}
puts "detail_place: $joined cells joined the region they lie in"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $stage
flow_hook place_report
flow_save $stage
