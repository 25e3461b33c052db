# ----------------------------------------------------------------------------
# vgm_part_150.toml: sign-off of the partition, 150 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/vgm_part_150.limits.toml", "signoff/vgm_part.common.toml"]
design  = "designs/vgm_part.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vgm_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vgm_part/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vgm_part/capture.sdc"]
