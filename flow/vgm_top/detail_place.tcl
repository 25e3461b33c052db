# ----------------------------------------------------------------------------
# detail_place.tcl: legalization and placed reports
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

# The boxes that cap the density have served global placement. The
# legalizer takes them as hard blockages and moved every cell in them to
# their edges, so they are removed before it.
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr capped
  }
}
puts "detail place: $capped density boxes removed after global placement"

regions_adopt $region_reach
detailed_placement

# Legalization lengthens some wires, so slew and load are repaired once
# more on the legal placement.
estimate_parasitics -placement
repair_design
regions_adopt $region_reach
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The band of DAC port buffers below the partitions holds no group, but its
# cells are served from the groups above it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set part_bottom [$core yMax]
foreach name $part_instances {
  set part_bottom [expr {min($part_bottom, [[[$block findInst $name] getBBox] yMin])}]
}
set south_band [list [$core xMin] [$core yMin] [$core xMax] $part_bottom]
set keepouts [spares_macro_keepouts RM_IHPSG13_* $sram_halo_x $sram_halo_y]

# Sites that a top names for some of its groups may lie in the channels of
# the SRAM row, which only the SRAMs with their halos close to them.
set row_keepouts [concat [spares_macro_keepouts RM_IHPSG13_* $sram_halo_x $sram_halo_y 0] [list $south_band]]
set spare_sites [design_step spare_sites $row_keepouts]
set groups [spares_insert $spare_prefix $spare_targets $spare_mix $spare_tie_cell $spare_tie_pin \
  $keepouts $spare_bin $spare_max_density $flow_build/3_place_spares.txt $spare_sites [list $south_band]]
regions_adopt $region_reach
puts "detail place: $groups spare groups"
check_placement -verbose
flow_check_static_ports

estimate_parasitics -placement
flow_report_timing $stage
design_step place_report $stage
flow_hook place_report
flow_save $stage
