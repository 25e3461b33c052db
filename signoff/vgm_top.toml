# ----------------------------------------------------------------------------
# vgm_top.toml: sign-off of the top level, 133 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/vgm_top.limits.toml", "signoff/vgm_top.common.toml"]
design  = "designs/vgm_top_133.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vgm_top/func_133.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vgm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vgm_top/capture_133.sdc"]
