# ----------------------------------------------------------------------------
# clocks.sdc: vgm_part core clock, uncertainty and derates
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The layout is built for the 150 MHz grade. A mode file of the 133 MHz
# grade sets grade to 133 before it sources this one.
if {![info exists grade]} {
  set grade 150
}

if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period [dict get {150 6.666 133 7.518} $grade]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# The timing views leave out the clock port's driver, because the model
# writer would add its delay to every arc.
if {$mode ne "views"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
