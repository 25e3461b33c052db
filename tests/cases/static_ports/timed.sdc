# ----------------------------------------------------------------------------
# timed.sdc: vgm_top flow constraints without the static-port exception
# ----------------------------------------------------------------------------

# Bad input of the static-port check: test_mode and scan_en are named as
# static but stay timed, so the check must stop.
set mode flow
set here constraints/vgm_top

source $here/clocks.sdc
source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc

set static_ports {test_mode scan_en}
