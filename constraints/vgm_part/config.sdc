# ----------------------------------------------------------------------------
# config.sdc: vgm_part configuration bus
# ----------------------------------------------------------------------------

set config_inputs  [get_ports {cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* cfg_wstrb*}]
set config_outputs [get_ports {cfg_rdata* cfg_ready}]

set_input_delay  {*}$core_outside -max 3.0 $config_inputs
set_input_delay  {*}$core_outside -min 0.0 $config_inputs

set_output_delay {*}$core_outside -max 3.0 $config_outputs
set_output_delay {*}$core_outside -min 0.0 $config_outputs
