# ----------------------------------------------------------------------------
# vgm_top_150.toml: sign-off of the top level, 150 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/vgm_top_150.limits.toml", "signoff/vgm_top.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vgm_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vgm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vgm_top/capture.sdc"]
