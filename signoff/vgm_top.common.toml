# ----------------------------------------------------------------------------
# vgm_top.common.toml: top level sign-off settings of both grades
# ----------------------------------------------------------------------------

# The divider of the chip's clock controller fixes the phase of axi_aclk.
related_clocks = [["clk_core", "axi_aclk"]]

# Views of the routed partition. An early run may point part_views at the
# views of a placed one (-D part_views=FOLDER).
[vars]
part_views = "build/vgm_part/views"

# The files of the layout stand in each configuration, since release 2.2's
# configurations take the ECO's.

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Shift keeps the functional budgets of the functional ports.
[[timing.port]]
name      = "dac*"
modes     = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name     = "trigger"
modes    = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Scan ports, test controls and, in the test modes, the resets.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name     = "test_mode"
modes    = ["func", "capture"]
input_ns = [0.0, 1.5]

[[timing.port]]
name     = "rst_core_n"
modes    = ["capture"]
input_ns = [0.0, 1.5]

[[timing.port]]
name     = "axi_aresetn"
modes    = ["capture"]
input_ns = [0.0, 1.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "rst_core_n"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "axi_aresetn"
modes    = ["shift"]
input_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bench's model of the 64-bit SRAM logs the reads, from which the
# workload run times the latency at the waveform SRAMs.
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's entry stands in each grade's configuration, with the
# sign-off run of that grade whose power it takes.

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The extra rules run on one core each and took over half of the deck time
# on this die. A release leaves them out at this size too.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Every access is one 32-bit word, and address bits 1 and 0 are ignored
# (interface specification, section 3.1).
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits 1 and 0 of a word access are ignored by the specification"

# The responses are OKAY (0) or SLVERR (2), so bit 0 is always 0 (interface
# specification, section 4.3).
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY and SLVERR, whose bit 0 is 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "axi_aresetn"]
modes  = ["func"]
reason = "outside pins, each synchronized on both edges into its own domain by plain flops, two for axi_aresetn and three for rst_core_n"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "axi_aresetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the synchronizers, and each port is then a timed synchronous clear of its own domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Five taps per rail on TopMetal2 along the long centre line, one near the
# middle of each region. Each point must lie on a strap of its own net, and
# the points move with the outline. They are numbers, because [vars] expand
# only inside strings.
[power]

# The window is the playback of the power virus, without the memory
# loading ahead of it.
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
sources.VDD = [
  ["TopMetal2",   534.00, 598.50],
  ["TopMetal2",  1591.44, 598.50],
  ["TopMetal2",  2954.88, 598.50],
  ["TopMetal2",  4318.32, 598.50],
  ["TopMetal2",  5375.76, 598.50],
]
sources.VSS = [
  ["TopMetal2",   534.00, 583.50],
  ["TopMetal2",  1591.44, 583.50],
  ["TopMetal2",  2954.88, 583.50],
  ["TopMetal2",  4318.32, 583.50],
  ["TopMetal2",  5375.76, 583.50],
]
