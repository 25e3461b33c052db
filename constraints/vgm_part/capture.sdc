# ----------------------------------------------------------------------------
# capture.sdc: vgm_part scan capture at speed
# ----------------------------------------------------------------------------

set mode capture
set here [file dirname [info script]]

source $here/clocks.sdc

# Capture takes the functional D inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]

source $here/boundary.sdc
source $here/broadcast.sdc
source $here/config.sdc
source $here/output.sdc
source $here/test.sdc
