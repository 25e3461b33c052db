# ----------------------------------------------------------------------------
# capture_133.sdc: vgm_part capture mode of the 133 MHz grade
# ----------------------------------------------------------------------------

set grade 133
source [file join [file dirname [info script]] capture.sdc]
