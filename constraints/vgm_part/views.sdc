# ----------------------------------------------------------------------------
# views.sdc: vgm_part for its timing views
# ----------------------------------------------------------------------------

# The flow's constraints without the clock port's driver.
set mode views
set here [file dirname [info script]]

source $here/clocks.sdc
source $here/boundary.sdc
source $here/broadcast.sdc
source $here/config.sdc
source $here/output.sdc
source $here/test.sdc
