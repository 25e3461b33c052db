# ----------------------------------------------------------------------------
# boundary.sdc: vgm_top port drivers, loads and reference
# ----------------------------------------------------------------------------

# Drivers and loads
set clock_ports [get_ports {clk_core axi_aclk}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] $clock_ports]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, so this
# must follow the clocks, the case analysis and the loads.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside  [at_mean_arrival axi_aclk]
