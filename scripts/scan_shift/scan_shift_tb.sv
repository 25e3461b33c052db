// ----------------------------------------------------------------------------
// scan_shift_tb.sv: flush patterns through every scan chain
// ----------------------------------------------------------------------------
module scan_shift_tb;

  // chain table, top module and partition reset pins of the level
  `include "chains.svh"

  localparam real PERIOD_NS  = 40.0;
  localparam real AXI_LAG_NS = 0.25;

  function automatic int longest();
    int result = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > result) result = CHAIN_LENGTH[c];
    end
    return result;
  endfunction

  // Each pattern runs for a whole number of its periods and for more shifts
  // than the longest chain holds. 0101 then runs on until every chain has
  // shown all of it.
  localparam int PATTERN_SHIFTS = ((longest() + 8 + 3) / 4) * 4;
  localparam int SHIFTS         = 2 * PATTERN_SHIFTS + longest();

  // ----------------------------------------------------------------------------
  // Clocks and test inputs
  // ----------------------------------------------------------------------------

  // Both clocks start high, so the first edge is a falling one and no shift
  // happens before the first bit is driven.
  logic clk_core = 1'b1;
  logic axi_aclk = 1'b1;

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(AXI_LAG_NS);
    forever #(PERIOD_NS / 2) axi_aclk = ~axi_aclk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Bit j of the stream of chain c: 0011 first, then 0101. The phase moves
  // with the chain, so neighbouring chains of equal length carry different
  // bits and a swap between them shows.
  function automatic logic stream(int c, int j);
    if (j < PATTERN_SHIFTS) return ((j + c) % 4) >= 2;
    return ((j + c) % 2) == 1;
  endfunction

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  int reset_faults [4];
  logic shifting = 1'b0;

  generate
    if (TOP_LEVEL) begin : g_top
      `TOP_MODULE dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .axi_aclk      (axi_aclk),
        .axi_aresetn   (1'b1),
        .s_axi_awaddr  ('0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   ('0),
        .s_axi_wstrb   ('0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  ('0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .trigger       (1'b0),
        .dac0_data     (),
        .dac0_gate     (),
        .dac0_valid    (),
        .dac1_data     (),
        .dac1_gate     (),
        .dac1_valid    (),
        .dac2_data     (),
        .dac2_gate     (),
        .dac2_valid    (),
        .dac3_data     (),
        .dac3_gate     (),
        .dac3_valid    (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );

      // The reset pin of every partition must stay high for the whole shift.
      wire [PARTS-1:0] part_rst_n = `PART_RESETS;

      always @(negedge clk_core) begin
        if (shifting) begin
          for (int p = 0; p < PARTS; p++) begin
            if (part_rst_n[p] !== 1'b1) reset_faults[p]++;
          end
        end
      end
    end else begin : g_part
      vgm_part dut (
        .clk_core  (clk_core),
        .rst_n     (1'b1),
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
        .cfg_rdata (),
        .cfg_ready (),
        .out_data  (),
        .out_gate  (),
        .out_valid (),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
      );
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  int first_known [CHAINS];
  int wrong       [CHAINS];
  int unknown     [CHAINS];
  int seen_0011   [CHAINS];
  int seen_0101   [CHAINS];

  int failed = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) first_known[c] = -1;
    for (int p = 0; p < PARTS; p++) reset_faults[p] = 0;

    // Inputs change on the falling edge and scan_out is read on the next
    // falling edge, half a period after the shift.
    @(negedge clk_core);
    shifting = 1'b1;
    for (int k = 1; k <= SHIFTS; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stream(c, k - 1);
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        logic bit_out;
        bit_out = scan_out[c];
        if (first_known[c] < 0 && !$isunknown(bit_out)) first_known[c] = k;
        if (k < CHAIN_LENGTH[c]) continue;
        if ($isunknown(bit_out)) begin
          unknown[c]++;
        end else if (bit_out !== stream(c, k - CHAIN_LENGTH[c])) begin
          wrong[c]++;
        end else if (k - CHAIN_LENGTH[c] < PATTERN_SHIFTS) begin
          seen_0011[c]++;
        end else if (k - CHAIN_LENGTH[c] < 2 * PATTERN_SHIFTS) begin
          seen_0101[c]++;
        end
      end
    end
    shifting = 1'b0;

    // One line a chain
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      logic  good;
      good = first_known[c] == CHAIN_LENGTH[c] && wrong[c] == 0 && unknown[c] == 0
             && seen_0011[c] == PATTERN_SHIFTS && seen_0101[c] == PATTERN_SHIFTS;
      verdict = good ? "PASS" : "FAIL";
      $display("%s chain %0d %s length %0d: first known bit after %0d shifts, 0011 %0d/%0d, 0101 %0d/%0d, %0d wrong, %0d unknown",
               verdict, c, CHAIN_CLOCK[c], CHAIN_LENGTH[c], first_known[c],
               seen_0011[c], PATTERN_SHIFTS, seen_0101[c], PATTERN_SHIFTS, wrong[c], unknown[c]);
      if (!good) failed++;
    end

    for (int p = 0; p < PARTS; p++) begin
      $display("%s partition %0d reset high through %0d shifts (%0d cycles low or unknown)",
               reset_faults[p] == 0 ? "PASS" : "FAIL", p, SHIFTS, reset_faults[p]);
      if (reset_faults[p] != 0) failed++;
    end

    $display("SCAN SHIFT DONE %0d shifts at %0.1f ns", SHIFTS, PERIOD_NS);
    if (failed != 0) $error("%0d scan items failed", failed);
    $finish;
  end

endmodule
