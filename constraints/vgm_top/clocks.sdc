# ----------------------------------------------------------------------------
# clocks.sdc: vgm_top clocks, phase window and derates
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core and AXI4-Lite clocks
# ----------------------------------------------------------------------------

# The layout is built for the 150 MHz grade. A mode file of the 133 MHz
# grade sets grade to 133 before it sources this one.
if {![info exists grade]} {
  set grade 150
}

if {$mode eq "shift"} {
  set core_period 40.0
  set axi_period  40.0
} else {
  set core_period [dict get {150 6.666 133 7.518} $grade]
  set axi_period  [expr {2 * $core_period}]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name axi_aclk -period $axi_period  [get_ports axi_aclk]

# axi_aclk is clk_core divided by 2 in the chip's clock controller, so the two
# are timed together. Its edge reaches the ports 0 to 0.5 ns after the
# clk_core edge that it follows.
set_clock_latency -source -early 0.0 [get_clocks axi_aclk]
set_clock_latency -source -late  0.5 [get_clocks axi_aclk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core axi_aclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
