# ----------------------------------------------------------------------------
# flow.sdc: partition flow constraints with one name that matches nothing
# ----------------------------------------------------------------------------

source constraints/vgm_part/flow.sdc

# Deliberately wrong: no such port, so the floorplan stage must stop.
set_input_delay 1.0 -clock clk_core [get_ports vec_dat]
