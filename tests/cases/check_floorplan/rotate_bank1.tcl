# ----------------------------------------------------------------------------
# rotate_bank1.tcl: placed DEF with coefficient bank 1 turned to R0
# ----------------------------------------------------------------------------

# Bank 1 then faces the datapath instead of the shared pin channel, which
# the floorplan check must report as a wrong orientation.
foreach lef $env(CASE_LEFS) {
  read_lef $lef
}
read_def $env(CASE_DEF)

set block [ord::get_db_block]
set bank  [$block findInst u_coef_store.u_sram1.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

write_def $env(CASE_OUT)
