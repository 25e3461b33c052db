# ----------------------------------------------------------------------------
# vgm_top_w512.toml: sign-off of the derivative top, 133 MHz
# ----------------------------------------------------------------------------

include = ["signoff/vgm_top_w512.limits.toml", "signoff/vgm_top_w512.common.toml"]
design  = "designs/vgm_top_w512.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/vgm_top_w512/synth.v"
def   = "build/vgm_top_w512/final.def"
gds   = "build/vgm_top_w512/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints of vgm_top, which name no instance, at 133 MHz
[[mode]]
name = "func"
sdc  = ["constraints/vgm_top/func_133.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vgm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vgm_top/capture_133.sdc"]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The partition counts with the virus power of its own sign-off run at
# 133 MHz.
[[macro]]
name   = "vgm_part"
lef    = "$part_views/vgm_part.lef"
gds    = "build/vgm_part/final.gds"
report = "build/signoff/vgm_part_133/report.json"
lib    = { slow = "$part_views/vgm_part_slow.lib", typical = "$part_views/vgm_part_typ.lib", fast = "$part_views/vgm_part_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run of the bench, whose window is the power virus (the taps
# and the window stand in the common settings)
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

# Cell area and virus power stay at or below release 3.0's at this grade
# (run 033), whose flow repaired paths that no mode times.
[[goal]]
figure = "cell_area_um2"
max = 256101

[[goal]]
figure = "power_mw"
max = 104.95
