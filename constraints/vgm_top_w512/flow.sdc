# ----------------------------------------------------------------------------
# flow.sdc: vgm_top_w512 for synthesis, placement and repair
# ----------------------------------------------------------------------------

# The derivative has the ports and constraints of vgm_top at 133 MHz only.
set grade 133
source [file join [file dirname [info script]] .. vgm_top flow.sdc]
