# ----------------------------------------------------------------------------
# vgm_part.common.toml: partition sign-off settings of both grades
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/vgm_part/synth.v"
def   = "build/vgm_part/final.def"
gds   = "build/vgm_part/final.gds"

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

# The bench's model of the 64-bit SRAM logs the reads, from which the
# workload run times the latency at the waveform SRAMs.
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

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
workload = "test=workload"

# The window is the playback of the power virus, without the memory
# loading ahead of it.
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
