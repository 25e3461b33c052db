# ----------------------------------------------------------------------------
# flow.sdc: vgm_part for synthesis, placement and repair
# ----------------------------------------------------------------------------

# Functional clocks with scan_en left free, so that repair also sees the
# shift paths and fixes their hold. Sign-off holds scan_en by case analysis.
set mode flow
set here [file dirname [info script]]

source $here/clocks.sdc
source $here/boundary.sdc
source $here/broadcast.sdc
source $here/config.sdc
source $here/output.sdc
source $here/test.sdc
