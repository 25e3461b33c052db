# Partition limits of the 150 MHz speed grade. Only the periods differ
# from the 133 MHz limits: uncertainty, IR share, cell ceiling, layers and
# outline are the specification's, unchanged. The IR-drop limit is the
# partition's own 1.2% share at 1.25 times power-virus power, given here
# at the virus power that the workload run produces at 150 MHz (1.2 / 1.25).
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.96

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 6.666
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

# Outline of release 1.2, kept so that the grade drops into the same place
# on the chip (1,027.68 x 1,020.00 um).
[[goal]]
figure = "die_area_um2"
max = 1048300
