# ----------------------------------------------------------------------------
# func_133.sdc: vgm_part func mode of the 133 MHz grade
# ----------------------------------------------------------------------------

set grade 133
source [file join [file dirname [info script]] func.sdc]
