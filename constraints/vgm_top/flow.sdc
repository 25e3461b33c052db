# ----------------------------------------------------------------------------
# flow.sdc: vgm_top for synthesis, placement and repair
# ----------------------------------------------------------------------------

# Functional clocks with test_mode and scan_en left free, so that repair also
# sees the shift paths and the reset bypass. Sign-off holds both ports by
# case analysis.
set mode flow
set here [file dirname [info script]]

source $here/clocks.sdc
source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc
