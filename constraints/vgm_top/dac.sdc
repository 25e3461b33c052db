# ----------------------------------------------------------------------------
# dac.sdc: vgm_top sample outputs to the DAC interface
# ----------------------------------------------------------------------------

set dac_outputs [get_ports dac*]

set_output_delay {*}$core_outside -max 3.4 $dac_outputs
set_output_delay {*}$core_outside -min 0.0 $dac_outputs
