# ----------------------------------------------------------------------------
# shift.sdc: vgm_top scan shift at 25 MHz
# ----------------------------------------------------------------------------

set mode shift
set here [file dirname [info script]]

source $here/clocks.sdc

# Shift bypasses the reset synchronizers, so that no shifted value can reset
# a register.
set_case_analysis 1 [get_ports test_mode]

# Shift takes the scan inputs of the scan flops and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc
