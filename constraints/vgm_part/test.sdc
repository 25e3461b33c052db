# ----------------------------------------------------------------------------
# test.sdc: vgm_part scan ports
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set scan_budget 20.0
} else {
  set scan_budget 4.0
}

set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $scan_inputs

set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0          [get_ports scan_out*]
