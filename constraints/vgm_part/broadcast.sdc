# ----------------------------------------------------------------------------
# broadcast.sdc: vgm_part vector, set preload and reset
# ----------------------------------------------------------------------------

# Vector and set preload
set broadcast_inputs [get_ports {vec_data* vec_valid vec_swap set_index* set_load}]

set_input_delay {*}$core_outside -max 3.0 $broadcast_inputs
set_input_delay {*}$core_outside -min 0.0 $broadcast_inputs

# Reset
# rst_n gets the test inputs' budget, because in the test modes the top
# passes its reset port straight through to this pin.
if {$mode eq "shift"} {
  set reset_budget 20.0
} else {
  set reset_budget 4.0
}

set_input_delay {*}$core_outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0           [get_ports rst_n]
