# ----------------------------------------------------------------------------
# vgm_part_eco.toml: sign-off of the partition's release 1.2 ECO
# ----------------------------------------------------------------------------

include = "signoff/vgm_part.limits.toml"
name    = "vgm_part-eco"
design  = "eco/vgm_part.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/vgm_part/synth.v"
def   = "build/eco/vgm_part/final.def"
gds   = "build/eco/vgm_part/final.gds"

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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top's budgets in the specification, section 6.
[[timing.port]]
name     = "vec_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name     = "set_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 4.2]

[[timing.port]]
name     = "rst_n"
modes    = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench runs the partition inside the top, whose segment table is this
# SRAM, so its model must be known here too.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The partition is fed over its TopMetal1 supply pins, where the top's grid
# joins it.
[power]
workload = "test=workload,cases=cases"

# The window is the playback of the power virus, without the memory
# loading ahead of it.
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO is a patch on the routed release 1.1. Signals use Metal1 to Metal5,
# so the layers above hold only the power grid. The cells that the patch
# removes are listed by name.
[frozen]
start  = "build/vgm_part/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["_13883_", "_13896_", "_13922_", "_13923_", "_13924_", "_13930_",
          "_13936_", "_13937_", "_13938_", "_13946_", "_13951_", "_13952_",
          "_13953_", "_13959_", "_13965_", "_13966_", "_13968_",
          "rebuffer14188", "rebuffer14916", "rebuffer14917", "u_cfg.clip*"]
reason = "the patch sweeps the gates of the old read-back and decode terms, which it leaves without loads, and the four new flops join the clock tree as sinks"

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
