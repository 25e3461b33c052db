# Top limits of the 150 MHz speed grade. Only the periods differ from the
# 133 MHz limits: uncertainty, port budgets in ns, IR share, cell ceiling,
# layers, throughput, latency and outline are the specification's,
# unchanged. The IR-drop limit is the top grid's 0.8% share at 1.25 times
# power-virus power, given here at the virus power that the workload run
# produces at 150 MHz (0.8 / 1.25).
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
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "axi_aclk"
modes = ["func", "capture"]
period_ns = 13.332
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

# Throughput: each gate gets a sample every 2 core cycles (75 MS/s).
[[goal]]
figure = "bench_sample_interval_cycles"
max = 2

# Latency: waveform SRAM read to partition output port.
[[goal]]
figure = "bench_latency_cycles"
max = 17

# Outline of release 1.2, kept so that the grade drops into the same place
# on the chip (5,910 x 1,182 um).
[[goal]]
figure = "die_area_um2"
max = 6985700
