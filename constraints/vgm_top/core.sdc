# ----------------------------------------------------------------------------
# core.sdc: vgm_top trigger input
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 3.8 [get_ports trigger]
set_input_delay {*}$core_outside -min 0.0 [get_ports trigger]
