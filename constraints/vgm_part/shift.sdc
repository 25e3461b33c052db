# ----------------------------------------------------------------------------
# shift.sdc: vgm_part scan shift at 25 MHz
# ----------------------------------------------------------------------------

set mode shift
set here [file dirname [info script]]

source $here/clocks.sdc

# Shift takes the scan inputs of the scan flops and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source $here/boundary.sdc
source $here/broadcast.sdc
source $here/config.sdc
source $here/output.sdc
source $here/test.sdc
