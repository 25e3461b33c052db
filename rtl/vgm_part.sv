// ----------------------------------------------------------------------------
// vgm_part.sv: partition forming two physical gates
// ----------------------------------------------------------------------------
module vgm_part
  import vgm_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,

  input  logic [VECTOR_WIDTH-1:0]   vec_data,
  input  logic                      vec_valid,
  input  logic                      vec_swap,

  input  logic [ADDR_WIDTH-1:0]     set_index,
  input  logic                      set_load,

  input  logic                      cfg_sel,
  input  logic                      cfg_write,
  input  logic                      cfg_read,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [31:0]               cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_ready,

  output logic [OUT_WIDTH-1:0]      out_data,
  output logic                      out_gate,
  output logic                      out_valid,

  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  logic [1:0][FIR_TAPS-1:0][TAP_WIDTH-1:0]  taps;
  logic                                     coef_request;
  logic                                     coef_write;
  logic [1:0]                               coef_bank;
  logic [ADDR_WIDTH-1:0]                    coef_set;
  logic                                     coef_half;
  logic [31:0]                              coef_wdata;
  logic [3:0]                               coef_wstrb;
  logic                                     coef_grant;
  logic                                     coef_read_valid;
  logic [2:0][63:0]                         coef_read_data;
  logic [1:0][CHANNELS-1:0][COEF_WIDTH-1:0] active_rows;
  logic [1:0][OFFSET_WIDTH-1:0]             active_offsets;
  logic [ADDR_WIDTH-1:0]                    active_set;
  logic [ADDR_WIDTH-1:0]                    shadow_set;
  logic [OUT_WIDTH-1:0]                     gate_value;
  logic                                     gate_tag;
  logic                                     gate_valid;
  logic [1:0]                               sum_clip;
  logic [1:0]                               out_clip;

  // configuration
  vgm_part_cfg u_cfg (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_rdata       (cfg_rdata),
    .cfg_ready       (cfg_ready),
    .taps            (taps),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_bank       (coef_bank),
    .coef_set        (coef_set),
    .coef_half       (coef_half),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .coef_grant      (coef_grant),
    .coef_read_valid (coef_read_valid),
    .coef_read_data  (coef_read_data),
    .active_set      (active_set),
    .shadow_set      (shadow_set),
    .clip_set        ({out_clip, sum_clip})
  );

  // coefficient sets
  vgm_coef_store u_coef_store (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .vec_swap        (vec_swap),
    .set_load        (set_load),
    .set_index       (set_index),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_bank       (coef_bank),
    .coef_set        (coef_set),
    .coef_half       (coef_half),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .coef_grant      (coef_grant),
    .coef_read_valid (coef_read_valid),
    .coef_read_data  (coef_read_data),
    .active_rows     (active_rows),
    .active_offsets  (active_offsets),
    .active_set      (active_set),
    .shadow_set      (shadow_set)
  );

  // sample pipeline
  vgm_dot_product u_dot_product (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .active_rows    (active_rows),
    .active_offsets (active_offsets),
    .gate_value     (gate_value),
    .gate_tag       (gate_tag),
    .gate_valid     (gate_valid),
    .sum_clip       (sum_clip)
  );

  vgm_fir u_fir (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .gate_value (gate_value),
    .gate_tag   (gate_tag),
    .gate_valid (gate_valid),
    .taps       (taps),
    .out_data   (out_data),
    .out_gate   (out_gate),
    .out_valid  (out_valid),
    .out_clip   (out_clip)
  );

  // The chains are stitched after placement, and scan_in joins them there.
  assign scan_out = '0;

endmodule
