# ----------------------------------------------------------------------------
# test.sdc: vgm_top scan and test ports
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set test_budget 16.0
} else {
  set test_budget 1.5
}

# Controls
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside -max $test_budget $test_controls
set_input_delay {*}$core_outside -min 0.0          $test_controls

# Chains 0 to 18 on clk_core
set core_scan_inputs  [delete_from_list [get_ports scan_in*]  [get_ports {scan_in[19]}]]
set core_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]

set_input_delay  {*}$core_outside -max $test_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_scan_inputs
set_output_delay {*}$core_outside -max $test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0          $core_scan_outputs

# Chain 19 on axi_aclk
set_input_delay  {*}$axi_outside -max $test_budget [get_ports {scan_in[19]}]
set_input_delay  {*}$axi_outside -min 0.0          [get_ports {scan_in[19]}]
set_output_delay {*}$axi_outside -max $test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$axi_outside -min 0.0          [get_ports {scan_out[19]}]
