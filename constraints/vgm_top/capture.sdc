# ----------------------------------------------------------------------------
# capture.sdc: vgm_top scan capture at speed
# ----------------------------------------------------------------------------

set mode capture
set here [file dirname [info script]]

source $here/clocks.sdc

# Capture bypasses the reset synchronizers, as shift does.
set_case_analysis 1 [get_ports test_mode]

# Capture takes the functional D inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]

source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc
