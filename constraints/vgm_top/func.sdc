# ----------------------------------------------------------------------------
# func.sdc: vgm_top functional mode
# ----------------------------------------------------------------------------

set mode func
set here [file dirname [info script]]

source $here/clocks.sdc

# The reset synchronizers stand in the reset paths in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Every scan flop takes its D input, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc
