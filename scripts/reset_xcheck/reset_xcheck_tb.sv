// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv: known control outputs after reset from X
// ----------------------------------------------------------------------------
module reset_xcheck_tb;

  // level under test, its top module and core period
  `include "level.svh"

  localparam real AXI_LAG_NS    = 0.25;
  localparam int  CORE_RESET    = 24;
  localparam int  AXI_RESET     = 12;
  localparam int  IDLE_CYCLES   = 400;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic clk_core = 1'b1;
  logic axi_aclk = 1'b1;
  logic rst_core_n = 1'b0;
  logic axi_aresetn = 1'b0;

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(AXI_LAG_NS);
    forever #(PERIOD_NS) axi_aclk = ~axi_aclk;
  end

  // Each reset is released on a falling edge after its minimum length.
  initial begin
    repeat (CORE_RESET) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (AXI_RESET) @(posedge axi_aclk);
    @(negedge axi_aclk);
    axi_aresetn = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Design and the outputs watched
  // ----------------------------------------------------------------------------

  localparam int WATCHED = TOP_LEVEL ? 17 : 3;
  localparam int GROUPS  = TOP_LEVEL ? 4 : 1;

  logic [WATCHED-1:0] control;
  string              control_name [WATCHED];
  logic [GROUPS-1:0]  group_valid;
  logic [31:0]        group_data [GROUPS];
  string              group_name [GROUPS];

  generate
    if (TOP_LEVEL) begin : g_top
      logic [1:0]  bresp;
      logic [1:0]  rresp;
      logic [15:0] dac_data [4];
      logic [3:0]  dac_gate;
      logic [3:0]  dac_valid;
      logic        awready;
      logic        wready;
      logic        arready;
      logic        bvalid;
      logic        rvalid;

      `TOP_MODULE dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .axi_aclk      (axi_aclk),
        .axi_aresetn   (axi_aresetn),
        .s_axi_awaddr  ('0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (awready),
        .s_axi_wdata   ('0),
        .s_axi_wstrb   ('0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  ('0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (arready),
        .s_axi_rdata   (),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (1'b0),
        .trigger       (1'b0),
        .dac0_data     (dac_data[0]),
        .dac0_gate     (dac_gate[0]),
        .dac0_valid    (dac_valid[0]),
        .dac1_data     (dac_data[1]),
        .dac1_gate     (dac_gate[1]),
        .dac1_valid    (dac_valid[1]),
        .dac2_data     (dac_data[2]),
        .dac2_gate     (dac_gate[2]),
        .dac2_valid    (dac_valid[2]),
        .dac3_data     (dac_data[3]),
        .dac3_gate     (dac_gate[3]),
        .dac3_valid    (dac_valid[3]),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      ()
      );

      assign control = {dac_gate, dac_valid, rresp, bresp, rvalid, bvalid, arready, wready, awready};
      assign group_valid = dac_valid;
      for (genvar p = 0; p < 4; p++) begin : g_dac
        assign group_data[p] = {16'b0, dac_data[p]};
      end

      initial begin
        control_name = '{"s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
                         "s_axi_rvalid", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]",
                         "s_axi_rresp[1]", "dac0_valid", "dac1_valid", "dac2_valid",
                         "dac3_valid", "dac0_gate", "dac1_gate", "dac2_gate",
                         "dac3_gate"};
        group_name = '{"dac0_data", "dac1_data", "dac2_data", "dac3_data"};
      end
    end else begin : g_part
      logic [31:0] cfg_rdata;
      logic        cfg_ready;
      logic        out_gate;
      logic        out_valid;

      vgm_part dut (
        .clk_core  (clk_core),
        .rst_n     (rst_core_n),
        .vec_data  ('0),
        .vec_valid (1'b0),
        .vec_swap  (1'b0),
        .set_index ('0),
        .set_load  (1'b0),
        .cfg_sel   (1'b0),
        .cfg_write (1'b0),
        .cfg_read  (1'b0),
        .cfg_addr  ('0),
        .cfg_wdata ('0),
        .cfg_wstrb ('0),
        .cfg_rdata (cfg_rdata),
        .cfg_ready (cfg_ready),
        .out_data  (),
        .out_gate  (out_gate),
        .out_valid (out_valid),
        .scan_en   (1'b0),
        .scan_in   ('0),
        .scan_out  ()
      );

      assign control = {out_gate, out_valid, cfg_ready};
      assign group_valid = cfg_ready;
      assign group_data[0] = cfg_rdata;

      initial begin
        control_name = '{"cfg_ready", "out_valid", "out_gate"};
        group_name = '{"cfg_rdata"};
      end
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Check after reset
  // ----------------------------------------------------------------------------

  int unknown    [WATCHED];
  int first_high [GROUPS];
  int nonzero    [GROUPS];
  int failed = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++) first_high[g] = -1;

    wait (rst_core_n === 1'b1 && axi_aresetn === 1'b1);

    // Outputs are read on the falling edge of clk_core, after every output
    // of either domain has settled.
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int w = 0; w < WATCHED; w++) begin
        if ($isunknown(control[w])) unknown[w]++;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (group_valid[g] === 1'b1 && first_high[g] < 0) first_high[g] = cycle;
        if (group_valid[g] !== 1'b1 && group_data[g] !== '0) nonzero[g]++;
      end
    end

    // One line an output
    for (int w = 0; w < WATCHED; w++) begin
      $display("%s %s known for %0d cycles after reset (%0d unknown)",
               unknown[w] == 0 ? "PASS" : "FAIL", control_name[w], IDLE_CYCLES, unknown[w]);
      if (unknown[w] != 0) failed++;
    end
    for (int g = 0; g < GROUPS; g++) begin
      string valid_from;
      valid_from = first_high[g] < 0 ? "never valid" : $sformatf("valid from cycle %0d", first_high[g]);
      $display("%s %s is 0 while not valid (%0d cycles otherwise, %s)",
               nonzero[g] == 0 ? "PASS" : "FAIL", group_name[g], nonzero[g], valid_from);
      if (nonzero[g] != 0) failed++;
    end

    $display("RESET XCHECK DONE %0d cycles of %0.3f ns after resets of %0d and %0d cycles",
             IDLE_CYCLES, PERIOD_NS, CORE_RESET, AXI_RESET);
    if (failed != 0) $error("%0d reset items failed", failed);
    $finish;
  end

endmodule
