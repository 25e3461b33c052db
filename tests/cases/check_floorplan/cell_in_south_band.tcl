# ----------------------------------------------------------------------------
# cell_in_south_band.tcl: placed top DEF with a sequencer cell in the south band
# ----------------------------------------------------------------------------

# The band below the partitions is kept for the DAC port buffers, so the
# floorplan check must report a cell of the sequencer there. The pattern
# takes the sequencer of either top.
foreach lef $env(CASE_LEFS) {
  read_lef $lef
}
read_def $env(CASE_DEF)

set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match *u_sequencer.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "cell_in_south_band: no sequencer cell"
}
set row [lindex [$block getRows] 0]
$moved setLocation [ord::microns_to_dbu 300.0] [[$row getBBox] yMin]

write_def $env(CASE_OUT)
