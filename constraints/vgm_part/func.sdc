# ----------------------------------------------------------------------------
# func.sdc: vgm_part functional mode
# ----------------------------------------------------------------------------

set mode func
set here [file dirname [info script]]

source $here/clocks.sdc

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source $here/boundary.sdc
source $here/broadcast.sdc
source $here/config.sdc
source $here/output.sdc
source $here/test.sdc
