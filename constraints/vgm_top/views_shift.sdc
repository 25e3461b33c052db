# ----------------------------------------------------------------------------
# views_shift.sdc: vgm_top scan shift for its timing views
# ----------------------------------------------------------------------------

# The shift mode of shift.sdc without the clock ports' driver, which the model
# writer would add to every arc, and with scan_en left free.
set mode shift
set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Core and AXI4-Lite clocks
# ----------------------------------------------------------------------------

set core_period 40.0
set axi_period  40.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name axi_aclk -period $axi_period  [get_ports axi_aclk]

# axi_aclk reaches the ports 0 to 0.5 ns after the clk_core edge that it
# follows, as in functional operation.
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
# Scan shift
# ----------------------------------------------------------------------------

# The reset synchronizers are bypassed, so that no shifted value can reset a
# register.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, unlike in shift.sdc, so that the model carries its
# setup and hold. Holding it at 1 would remove only those arcs.

source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc
