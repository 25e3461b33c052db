// ----------------------------------------------------------------------------
// vgm_broadcast.sv: partition input stage in the north strip
// ----------------------------------------------------------------------------
module vgm_broadcast
  import vgm_pkg::*;
#(
  parameter bit MERGE_RETURN = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  // from the center region
  input  logic [VECTOR_WIDTH-1:0]   vec_data_in,
  input  logic                      vec_valid_in,
  input  logic                      vec_swap_in,
  input  logic [7:0]                set_index_in,
  input  logic                      set_load_in,
  input  logic                      cfg_sel_in,
  input  logic                      cfg_write_in,
  input  logic                      cfg_read_in,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr_in,
  input  logic [31:0]               cfg_wdata_in,
  input  logic [3:0]                cfg_wstrb_in,

  // to the partition
  output logic                      part_rst_n,
  output logic [VECTOR_WIDTH-1:0]   vec_data,
  output logic                      vec_valid,
  output logic                      vec_swap,
  output logic [7:0]                set_index,
  output logic                      set_load,
  output logic                      cfg_sel,
  output logic                      cfg_write,
  output logic                      cfg_read,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [31:0]               cfg_wdata,
  output logic [3:0]                cfg_wstrb,

  // configuration return of two partitions
  input  logic [31:0]               return_rdata_a,
  input  logic                      return_ready_a,
  input  logic [31:0]               return_rdata_b,
  input  logic                      return_ready_b,
  output logic [31:0]               return_rdata,
  output logic                      return_ready
);

  // --- partition reset ------------------------------------------------------

  vgm_reset_sync #(
    .STAGES (1)
  ) u_part_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n)
  );

  // --- vector ---------------------------------------------------------------

  logic vector_clk;

  vgm_clock_gate u_vector_gate (
    .clk     (clk),
    .enable  (vec_valid_in | ~rst_n),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (!rst_n) begin
      vec_data <= '0;
    end else begin
      vec_data <= vec_data_in;
    end
  end

  // --- flags and set preload ------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      vec_swap  <= 1'b0;
      set_load  <= 1'b0;
      set_index <= '0;
      cfg_sel   <= 1'b0;
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
    end else begin
      vec_valid <= vec_valid_in;
      vec_swap  <= vec_swap_in;
      set_load  <= set_load_in;
      cfg_sel   <= cfg_sel_in;
      cfg_write <= cfg_sel_in & cfg_write_in;
      cfg_read  <= cfg_sel_in & cfg_read_in;

      if (set_load_in) begin
        set_index <= set_index_in;
      end
    end
  end

  // --- configuration access -------------------------------------------------

  logic cfg_clk;

  vgm_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_sel_in | ~rst_n),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      cfg_wstrb <= '0;
    end else begin
      cfg_addr  <= cfg_addr_in;
      cfg_wdata <= cfg_wdata_in;
      cfg_wstrb <= cfg_wstrb_in;
    end
  end

  // --- configuration return -------------------------------------------------

  // Each partition drives 0 unless it answers, so the two returns are merged
  // with an OR and registered here, near the partitions.
  if (MERGE_RETURN) begin : g_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_rdata <= '0;
        return_ready <= 1'b0;
      end else begin
        return_rdata <= return_rdata_a | return_rdata_b;
        return_ready <= return_ready_a | return_ready_b;
      end
    end
  end else begin : g_no_return
    logic unused_return;

    assign unused_return = ^{return_rdata_a, return_ready_a, return_rdata_b, return_ready_b};
    assign return_rdata  = '0;
    assign return_ready  = 1'b0;
  end

endmodule
