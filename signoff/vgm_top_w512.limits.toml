# Limits of the derivative top with the 512-word waveform memory, from the
# specification. It runs at 133 MHz only, since the 512-word SRAM's clock to
# output is 6.4 ns at slow. Uncertainty, port budgets, IR share, cell
# ceiling, layers, throughput and latency are those of the 256-word top. The
# IR-drop limit is the top grid's 0.8% share at 1.25 times power-virus
# power, given here at the virus power that the workload run produces
# (0.8 / 1.25).
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 0.64

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "axi_aclk"
modes = ["func", "capture"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dac*"
modes = ["func", "capture"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "trigger"
modes = ["func", "capture"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Throughput: each gate gets a sample every 2 core cycles.
[[goal]]
figure = "bench_sample_interval_cycles"
max = 2

# Latency: waveform SRAM read to partition output port.
[[goal]]
figure = "bench_latency_cycles"
max = 17

# Outline: the chip fixes the height, and the centre region widens by what
# the larger SRAMs need, to at most 6,300 um.
[[goal]]
figure = "die_height_um"
min = 1181.9
max = 1182.1

[[goal]]
figure = "die_area_um2"
max = 7446600
