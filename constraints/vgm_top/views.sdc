# ----------------------------------------------------------------------------
# views.sdc: vgm_top for its timing views
# ----------------------------------------------------------------------------

# The functional mode without the clock ports' driver, which the model writer
# would add to every arc. The clocks are those of clocks.sdc, which sets that
# driver in every mode.
set mode func
set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Core and AXI4-Lite clocks
# ----------------------------------------------------------------------------

if {![info exists grade]} {
  set grade 150
}
set core_period [dict get {150 6.666 133 7.518} $grade]
set axi_period  [expr {2 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name axi_aclk -period $axi_period  [get_ports axi_aclk]

# axi_aclk is clk_core divided by 2 in the chip's clock controller. Its edge
# reaches the ports 0 to 0.5 ns after the clk_core edge that it follows.
set_clock_latency -source -early 0.0 [get_clocks axi_aclk]
set_clock_latency -source -late  0.5 [get_clocks axi_aclk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Functional operation
# ----------------------------------------------------------------------------

# The reset synchronizers stand in the reset paths in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Every scan flop takes its D input, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc
