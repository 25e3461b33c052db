# ----------------------------------------------------------------------------
# views_shift.sdc: vgm_top_w512 scan shift for its timing views
# ----------------------------------------------------------------------------

# The shift views of vgm_top, whose ports and clocks the derivative shares
source [file join [file dirname [info script]] .. vgm_top views_shift.sdc]
