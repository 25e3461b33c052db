// ----------------------------------------------------------------------------
// vgm_top.sv: virtual-gate matrix synthesizer top level
// ----------------------------------------------------------------------------
module vgm_top
  import vgm_pkg::*;
#(
  parameter int WAVE_WORDS = 256  // 256 or 512
) (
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

  localparam int PARTS       = 4;
  localparam int WORD_BITS   = $clog2(WAVE_WORDS);
  localparam int ENTRY_WIDTH = 32 + 2 * (WORD_BITS - 8);

  // --- resets ---------------------------------------------------------------

  logic core_rst_early_n;
  logic core_rst_n;
  logic slave_core_rst_n;
  logic axi_rst_n;

  vgm_reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_early_n)
  );

  // The core registers take the reset one stage after the AXI4-Lite slave
  // sees it, so the slave stops accepting at least one core edge before the
  // reset acts. On release the slave waits for the later stage.
  vgm_reset_sync #(
    .STAGES (1)
  ) u_core_reset_late (
    .clk       (clk_core),
    .rst_in_n  (core_rst_early_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  assign slave_core_rst_n = core_rst_early_n & core_rst_n;

  vgm_reset_sync #(
    .STAGES (2)
  ) u_axi_reset (
    .clk       (axi_aclk),
    .rst_in_n  (axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // --- AXI4-Lite domain -----------------------------------------------------

  logic        request;
  logic        request_write;
  logic [14:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        response_busy;
  logic        response_done;
  logic        response_error;
  logic [31:0] response_rdata;

  vgm_axi_slave u_axi_slave (
    .clk             (axi_aclk),
    .rst_n           (axi_rst_n),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .core_rst_n      (slave_core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_busy   (response_busy),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // --- registers and arbitration --------------------------------------------

  logic                      arm;
  logic                      falling;
  logic                      start;
  logic                      stop;
  logic [7:0]                program_first;
  logic [7:0]                program_last;
  logic [7:0]                program_loops;
  logic                      running;
  logic [7:0]                entry;
  logic [1:0]                ignored;
  logic                      word_read;
  logic [WORD_BITS-1:0]      word_address;
  logic                      word_first;
  logic [5:0]                wave_enable;
  logic                      wave_write;
  logic [WORD_BITS-1:0]      wave_address;
  logic [31:0]               wave_wdata;
  logic [7:0]                wave_byte_mask;
  logic [WORD_WIDTH-1:0]     wave_rdata;
  logic                      table_read;
  logic [ADDR_WIDTH-1:0]     table_read_address;
  logic                      table_enable;
  logic                      table_write;
  logic [ADDR_WIDTH-1:0]     table_address;
  logic [ENTRY_WIDTH-1:0]    table_wdata;
  logic [3:0]                table_byte_mask;
  logic [ENTRY_WIDTH-1:0]    table_rdata;
  logic [PARTS-1:0]          cfg_sel;
  logic                      cfg_write;
  logic                      cfg_read;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [31:0]               cfg_wdata;
  logic [3:0]                cfg_wstrb;
  logic                      cfg_ready_west;
  logic [31:0]               cfg_rdata_west;
  logic                      cfg_ready_east;
  logic [31:0]               cfg_rdata_east;

  vgm_regs #(
    .WAVE_WORDS (WAVE_WORDS)
  ) u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .axi_rst_n          (axi_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .response_busy      (response_busy),
    .response_done      (response_done),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .arm                (arm),
    .falling            (falling),
    .start              (start),
    .stop               (stop),
    .program_first      (program_first),
    .program_last       (program_last),
    .program_loops      (program_loops),
    .running            (running),
    .entry              (entry),
    .ignored            (ignored),
    .word_read          (word_read),
    .word_address       (word_address),
    .wave_enable        (wave_enable),
    .wave_write         (wave_write),
    .wave_address       (wave_address),
    .wave_wdata         (wave_wdata),
    .wave_byte_mask     (wave_byte_mask),
    .wave_rdata         (wave_rdata),
    .table_read         (table_read),
    .table_read_address (table_read_address),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_byte_mask    (table_byte_mask),
    .table_rdata        (table_rdata),
    .cfg_sel            (cfg_sel),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_ready_west     (cfg_ready_west),
    .cfg_rdata_west     (cfg_rdata_west),
    .cfg_ready_east     (cfg_ready_east),
    .cfg_rdata_east     (cfg_rdata_east)
  );

  // --- sequencer and reader -------------------------------------------------

  logic                    set_load;
  logic [7:0]              set_index;
  logic [VECTOR_WIDTH-1:0] vec_data;
  logic                    vec_valid;
  logic                    vec_swap;

  vgm_sequencer #(
    .WAVE_WORDS (WAVE_WORDS)
  ) u_sequencer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .trigger            (trigger),
    .arm                (arm),
    .falling            (falling),
    .start              (start),
    .stop               (stop),
    .program_first      (program_first),
    .program_last       (program_last),
    .program_loops      (program_loops),
    .running            (running),
    .entry              (entry),
    .ignored            (ignored),
    .vec_valid          (vec_valid),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_byte_mask    (table_byte_mask),
    .table_rdata        (table_rdata),
    .table_read         (table_read),
    .table_read_address (table_read_address),
    .word_read          (word_read),
    .word_address       (word_address),
    .word_first         (word_first),
    .set_load           (set_load),
    .set_index          (set_index)
  );

  vgm_wave_reader #(
    .WAVE_WORDS (WAVE_WORDS)
  ) u_wave_reader (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wave_enable    (wave_enable),
    .wave_write     (wave_write),
    .wave_address   (wave_address),
    .wave_wdata     (wave_wdata),
    .wave_byte_mask (wave_byte_mask),
    .wave_rdata     (wave_rdata),
    .word_read      (word_read),
    .word_first     (word_first),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_swap       (vec_swap)
  );

  // --- broadcast stages and partitions --------------------------------------

  logic [PARTS-1:0]                     part_rst_n;
  logic [PARTS-1:0][VECTOR_WIDTH-1:0]   part_vec_data;
  logic [PARTS-1:0]                     part_vec_valid;
  logic [PARTS-1:0]                     part_vec_swap;
  logic [PARTS-1:0][7:0]                part_set_index;
  logic [PARTS-1:0]                     part_set_load;
  logic [PARTS-1:0]                     part_cfg_sel;
  logic [PARTS-1:0]                     part_cfg_write;
  logic [PARTS-1:0]                     part_cfg_read;
  logic [PARTS-1:0][CFG_ADDR_WIDTH-1:0] part_cfg_addr;
  logic [PARTS-1:0][31:0]               part_cfg_wdata;
  logic [PARTS-1:0][3:0]                part_cfg_wstrb;
  logic [PARTS-1:0][31:0]               part_cfg_rdata;
  logic [PARTS-1:0]                     part_cfg_ready;
  logic [PARTS-1:0][31:0]               return_rdata;
  logic [PARTS-1:0]                     return_ready;

  // Every partition has one stage above it, so all four see the vector and
  // the swap on the same cycle. The stages hold equal registers on purpose,
  // and synthesis must not join them. Stages 1 and 2 also merge the returns
  // of partitions 0 and 1 (west) and 2 and 3 (east).
  vgm_broadcast #(
    .MERGE_RETURN (1'b0)
  ) u_bcast0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .vec_data_in    (vec_data),
    .vec_valid_in   (vec_valid),
    .vec_swap_in    (vec_swap),
    .set_index_in   (set_index),
    .set_load_in    (set_load),
    .cfg_sel_in     (cfg_sel[0]),
    .cfg_write_in   (cfg_write),
    .cfg_read_in    (cfg_read),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_wstrb_in   (cfg_wstrb),
    .part_rst_n     (part_rst_n[0]),
    .vec_data       (part_vec_data[0]),
    .vec_valid      (part_vec_valid[0]),
    .vec_swap       (part_vec_swap[0]),
    .set_index      (part_set_index[0]),
    .set_load       (part_set_load[0]),
    .cfg_sel        (part_cfg_sel[0]),
    .cfg_write      (part_cfg_write[0]),
    .cfg_read       (part_cfg_read[0]),
    .cfg_addr       (part_cfg_addr[0]),
    .cfg_wdata      (part_cfg_wdata[0]),
    .cfg_wstrb      (part_cfg_wstrb[0]),
    .return_rdata_a (32'd0),
    .return_ready_a (1'b0),
    .return_rdata_b (32'd0),
    .return_ready_b (1'b0),
    .return_rdata   (return_rdata[0]),
    .return_ready   (return_ready[0])
  );

  vgm_part u_part0 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[0]),
    .vec_data  (part_vec_data[0]),
    .vec_valid (part_vec_valid[0]),
    .vec_swap  (part_vec_swap[0]),
    .set_index (part_set_index[0]),
    .set_load  (part_set_load[0]),
    .cfg_sel   (part_cfg_sel[0]),
    .cfg_write (part_cfg_write[0]),
    .cfg_read  (part_cfg_read[0]),
    .cfg_addr  (part_cfg_addr[0]),
    .cfg_wdata (part_cfg_wdata[0]),
    .cfg_wstrb (part_cfg_wstrb[0]),
    .cfg_rdata (part_cfg_rdata[0]),
    .cfg_ready (part_cfg_ready[0]),
    .out_data  (dac0_data),
    .out_gate  (dac0_gate),
    .out_valid (dac0_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  vgm_broadcast #(
    .MERGE_RETURN (1'b1)
  ) u_bcast1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .vec_data_in    (vec_data),
    .vec_valid_in   (vec_valid),
    .vec_swap_in    (vec_swap),
    .set_index_in   (set_index),
    .set_load_in    (set_load),
    .cfg_sel_in     (cfg_sel[1]),
    .cfg_write_in   (cfg_write),
    .cfg_read_in    (cfg_read),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_wstrb_in   (cfg_wstrb),
    .part_rst_n     (part_rst_n[1]),
    .vec_data       (part_vec_data[1]),
    .vec_valid      (part_vec_valid[1]),
    .vec_swap       (part_vec_swap[1]),
    .set_index      (part_set_index[1]),
    .set_load       (part_set_load[1]),
    .cfg_sel        (part_cfg_sel[1]),
    .cfg_write      (part_cfg_write[1]),
    .cfg_read       (part_cfg_read[1]),
    .cfg_addr       (part_cfg_addr[1]),
    .cfg_wdata      (part_cfg_wdata[1]),
    .cfg_wstrb      (part_cfg_wstrb[1]),
    .return_rdata_a (part_cfg_rdata[0]),
    .return_ready_a (part_cfg_ready[0]),
    .return_rdata_b (part_cfg_rdata[1]),
    .return_ready_b (part_cfg_ready[1]),
    .return_rdata   (return_rdata[1]),
    .return_ready   (return_ready[1])
  );

  vgm_part u_part1 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[1]),
    .vec_data  (part_vec_data[1]),
    .vec_valid (part_vec_valid[1]),
    .vec_swap  (part_vec_swap[1]),
    .set_index (part_set_index[1]),
    .set_load  (part_set_load[1]),
    .cfg_sel   (part_cfg_sel[1]),
    .cfg_write (part_cfg_write[1]),
    .cfg_read  (part_cfg_read[1]),
    .cfg_addr  (part_cfg_addr[1]),
    .cfg_wdata (part_cfg_wdata[1]),
    .cfg_wstrb (part_cfg_wstrb[1]),
    .cfg_rdata (part_cfg_rdata[1]),
    .cfg_ready (part_cfg_ready[1]),
    .out_data  (dac1_data),
    .out_gate  (dac1_gate),
    .out_valid (dac1_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  vgm_broadcast #(
    .MERGE_RETURN (1'b1)
  ) u_bcast2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .vec_data_in    (vec_data),
    .vec_valid_in   (vec_valid),
    .vec_swap_in    (vec_swap),
    .set_index_in   (set_index),
    .set_load_in    (set_load),
    .cfg_sel_in     (cfg_sel[2]),
    .cfg_write_in   (cfg_write),
    .cfg_read_in    (cfg_read),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_wstrb_in   (cfg_wstrb),
    .part_rst_n     (part_rst_n[2]),
    .vec_data       (part_vec_data[2]),
    .vec_valid      (part_vec_valid[2]),
    .vec_swap       (part_vec_swap[2]),
    .set_index      (part_set_index[2]),
    .set_load       (part_set_load[2]),
    .cfg_sel        (part_cfg_sel[2]),
    .cfg_write      (part_cfg_write[2]),
    .cfg_read       (part_cfg_read[2]),
    .cfg_addr       (part_cfg_addr[2]),
    .cfg_wdata      (part_cfg_wdata[2]),
    .cfg_wstrb      (part_cfg_wstrb[2]),
    .return_rdata_a (part_cfg_rdata[2]),
    .return_ready_a (part_cfg_ready[2]),
    .return_rdata_b (part_cfg_rdata[3]),
    .return_ready_b (part_cfg_ready[3]),
    .return_rdata   (return_rdata[2]),
    .return_ready   (return_ready[2])
  );

  vgm_part u_part2 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[2]),
    .vec_data  (part_vec_data[2]),
    .vec_valid (part_vec_valid[2]),
    .vec_swap  (part_vec_swap[2]),
    .set_index (part_set_index[2]),
    .set_load  (part_set_load[2]),
    .cfg_sel   (part_cfg_sel[2]),
    .cfg_write (part_cfg_write[2]),
    .cfg_read  (part_cfg_read[2]),
    .cfg_addr  (part_cfg_addr[2]),
    .cfg_wdata (part_cfg_wdata[2]),
    .cfg_wstrb (part_cfg_wstrb[2]),
    .cfg_rdata (part_cfg_rdata[2]),
    .cfg_ready (part_cfg_ready[2]),
    .out_data  (dac2_data),
    .out_gate  (dac2_gate),
    .out_valid (dac2_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  vgm_broadcast #(
    .MERGE_RETURN (1'b0)
  ) u_bcast3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .vec_data_in    (vec_data),
    .vec_valid_in   (vec_valid),
    .vec_swap_in    (vec_swap),
    .set_index_in   (set_index),
    .set_load_in    (set_load),
    .cfg_sel_in     (cfg_sel[3]),
    .cfg_write_in   (cfg_write),
    .cfg_read_in    (cfg_read),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .cfg_wstrb_in   (cfg_wstrb),
    .part_rst_n     (part_rst_n[3]),
    .vec_data       (part_vec_data[3]),
    .vec_valid      (part_vec_valid[3]),
    .vec_swap       (part_vec_swap[3]),
    .set_index      (part_set_index[3]),
    .set_load       (part_set_load[3]),
    .cfg_sel        (part_cfg_sel[3]),
    .cfg_write      (part_cfg_write[3]),
    .cfg_read       (part_cfg_read[3]),
    .cfg_addr       (part_cfg_addr[3]),
    .cfg_wdata      (part_cfg_wdata[3]),
    .cfg_wstrb      (part_cfg_wstrb[3]),
    .return_rdata_a (32'd0),
    .return_ready_a (1'b0),
    .return_rdata_b (32'd0),
    .return_ready_b (1'b0),
    .return_rdata   (return_rdata[3]),
    .return_ready   (return_ready[3])
  );

  vgm_part u_part3 (
    .clk_core  (clk_core),
    .rst_n     (part_rst_n[3]),
    .vec_data  (part_vec_data[3]),
    .vec_valid (part_vec_valid[3]),
    .vec_swap  (part_vec_swap[3]),
    .set_index (part_set_index[3]),
    .set_load  (part_set_load[3]),
    .cfg_sel   (part_cfg_sel[3]),
    .cfg_write (part_cfg_write[3]),
    .cfg_read  (part_cfg_read[3]),
    .cfg_addr  (part_cfg_addr[3]),
    .cfg_wdata (part_cfg_wdata[3]),
    .cfg_wstrb (part_cfg_wstrb[3]),
    .cfg_rdata (part_cfg_rdata[3]),
    .cfg_ready (part_cfg_ready[3]),
    .out_data  (dac3_data),
    .out_gate  (dac3_gate),
    .out_valid (dac3_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  assign cfg_ready_west = return_ready[1];
  assign cfg_rdata_west = return_rdata[1];
  assign cfg_ready_east = return_ready[2];
  assign cfg_rdata_east = return_rdata[2];

  // --- scan -----------------------------------------------------------------

  // The top's own chains are stitched by the flow after placement.
  assign scan_out[19:16] = '0;

  logic unused_top;

  assign unused_top = ^{scan_in[19:16], return_rdata[0], return_ready[0], return_rdata[3], return_ready[3]};

endmodule
