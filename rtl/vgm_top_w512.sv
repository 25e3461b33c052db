// ----------------------------------------------------------------------------
// vgm_top_w512.sv: top level with the 512-word waveform memory
// ----------------------------------------------------------------------------
module vgm_top_w512 (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  // AXI4-Lite
  input  logic [16:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [16:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // trigger
  input  logic        trigger,

  // DAC interface
  output logic [15:0] dac0_data,
  output logic        dac0_gate,
  output logic        dac0_valid,
  output logic [15:0] dac1_data,
  output logic        dac1_gate,
  output logic        dac1_valid,
  output logic [15:0] dac2_data,
  output logic        dac2_gate,
  output logic        dac2_valid,
  output logic [15:0] dac3_data,
  output logic        dac3_gate,
  output logic        dac3_valid,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  vgm_top #(
    .WAVE_WORDS (512)
  ) u_top (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .trigger       (trigger),
    .dac0_data     (dac0_data),
    .dac0_gate     (dac0_gate),
    .dac0_valid    (dac0_valid),
    .dac1_data     (dac1_data),
    .dac1_gate     (dac1_gate),
    .dac1_valid    (dac1_valid),
    .dac2_data     (dac2_data),
    .dac2_gate     (dac2_gate),
    .dac2_valid    (dac2_valid),
    .dac3_data     (dac3_data),
    .dac3_gate     (dac3_gate),
    .dac3_valid    (dac3_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
