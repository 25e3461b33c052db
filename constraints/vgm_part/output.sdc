# ----------------------------------------------------------------------------
# output.sdc: vgm_part sample output bus
# ----------------------------------------------------------------------------

set sample_outputs [get_ports {out_data* out_gate out_valid}]

set_output_delay {*}$core_outside -max 4.2 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs
