# ----------------------------------------------------------------------------
# views.sdc: vgm_top_w512 for its timing views
# ----------------------------------------------------------------------------

# The functional views of vgm_top at 133 MHz only
set grade 133
source [file join [file dirname [info script]] .. vgm_top views.sdc]
