# ----------------------------------------------------------------------------
# resets.sdc: vgm_top reset ports
# ----------------------------------------------------------------------------

if {$mode eq "func"} {

  # rst_core_n is asynchronous in functional operation and reaches only the
  # first stage of its synchronizer. One core period bounds that wire.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]

  # rst_core_n has no clock in functional operation, so it has no hold check.
  set_false_path -hold -from [get_ports rst_core_n]

  # axi_aresetn is asynchronous in functional operation and reaches only the
  # first stage of its synchronizer. One AXI4-Lite period bounds that wire.
  set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_aresetn]

  # axi_aresetn has no clock in functional operation, so it has no hold check.
  set_false_path -hold -from [get_ports axi_aresetn]

} else {

  # In the test modes test_mode bypasses the synchronizers, so each reset
  # port reaches its registers as a synchronous clear and is timed like the
  # other test inputs.
  set_input_delay {*}$core_outside -max $test_budget [get_ports rst_core_n]
  set_input_delay {*}$core_outside -min 0.0          [get_ports rst_core_n]

  set_input_delay {*}$axi_outside  -max $test_budget [get_ports axi_aresetn]
  set_input_delay {*}$axi_outside  -min 0.0          [get_ports axi_aresetn]
}
