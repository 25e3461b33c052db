# ----------------------------------------------------------------------------
# axi.sdc: vgm_top AXI4-Lite slave port
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {
  s_axi_awaddr* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready
  s_axi_araddr* s_axi_arvalid
  s_axi_rready
}]

set axi_outputs [get_ports {
  s_axi_awready
  s_axi_wready
  s_axi_bresp* s_axi_bvalid
  s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid
}]

set_input_delay  {*}$axi_outside -max 6.0 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs

set_output_delay {*}$axi_outside -max 6.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
