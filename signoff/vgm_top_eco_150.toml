# ----------------------------------------------------------------------------
# vgm_top_eco_150.toml: sign-off of release 2.2's top, 150 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/vgm_top_150.limits.toml", "signoff/vgm_top.common.toml"]
design  = "eco/vgm_top.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/vgm_top/synth.v"
def   = "build/eco/vgm_top/final.def"
gds   = "build/eco/vgm_top/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Release 2.1's base layers are taken as taped out: only spare cells take
# new connections, so cells, places, fill, ports, pins and outline stay. The
# patch routes on Metal1 to Metal5, and the supply straps on the top metals
# stay too.
[frozen]
start  = "build/vgm_top/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "release 2.2 changes the metal and via masks of release 2.1's top alone, from its spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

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

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Release 2.1's partition, with the power of its own sign-off run of the
# same grade
[[macro]]
name   = "vgm_part"
lef    = "$part_views/vgm_part.lef"
gds    = "build/vgm_part/final.gds"
report = "build/signoff/vgm_part/report.json"
lib    = { slow = "$part_views/vgm_part_slow.lib", typical = "$part_views/vgm_part_typ.lib", fast = "$part_views/vgm_part_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run of the bench, whose window is the power virus (the taps
# and the window stand in the common settings)
[power]
workload = "test=workload,cases=cases"
