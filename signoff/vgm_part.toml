# ----------------------------------------------------------------------------
# vgm_part.toml: sign-off of the partition, 133 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/vgm_part.limits.toml", "signoff/vgm_part.common.toml"]
design  = "designs/vgm_part_133.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vgm_part/func_133.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vgm_part/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vgm_part/capture_133.sdc"]
