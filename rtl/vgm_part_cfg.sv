// ----------------------------------------------------------------------------
// vgm_part_cfg.sv: partition configuration slave and FIR taps
// ----------------------------------------------------------------------------
module vgm_part_cfg
  import vgm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        cfg_sel,
  input  logic                                        cfg_write,
  input  logic                                        cfg_read,
  input  logic [CFG_ADDR_WIDTH-1:0]                   cfg_addr,
  input  logic [31:0]                                 cfg_wdata,
  input  logic [3:0]                                  cfg_wstrb,
  output logic [31:0]                                 cfg_rdata,
  output logic                                        cfg_ready,

  output logic [1:0][FIR_TAPS-1:0][TAP_WIDTH-1:0]     taps,

  output logic                                        coef_request,
  output logic                                        coef_write,
  output logic [1:0]                                  coef_bank,
  output logic [ADDR_WIDTH-1:0]                       coef_set,
  output logic                                        coef_half,
  output logic [31:0]                                 coef_wdata,
  output logic [3:0]                                  coef_wstrb,
  input  logic                                        coef_grant,
  input  logic                                        coef_read_valid,
  input  logic [2:0][63:0]                            coef_read_data,

  input  logic [ADDR_WIDTH-1:0]                       active_set,
  input  logic [ADDR_WIDTH-1:0]                       shadow_set,

  input  logic [3:0]                                  clip_set
);

  // word addresses within the region
  localparam logic [CFG_ADDR_WIDTH-1:0] TAP_BASE  = 11'h600;
  localparam logic [CFG_ADDR_WIDTH-1:0] SETS_ADDR = 11'h700;
  localparam logic [CFG_ADDR_WIDTH-1:0] CLIP_ADDR = 11'h701;
  localparam logic [TAP_WIDTH-1:0]      UNIT_TAP  = 16'h4000;

  // input registers
  logic                      access;
  logic                      request_enable;
  logic                      request_clock;
  logic                      write;
  logic [CFG_ADDR_WIDTH-1:0] addr;
  logic [31:0]               wdata;
  logic [3:0]                wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n)
      access <= 1'b0;
    else
      access <= cfg_sel & (cfg_write | cfg_read);
  end

  assign request_enable = cfg_sel;

  vgm_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_enable),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  // These hold the access until the next one, which comes only after cfg_ready.
  always_ff @(posedge request_clock) begin
    write <= cfg_write;
    addr  <= cfg_addr;
    wdata <= cfg_wdata;
    wstrb <= cfg_wstrb;
  end

  // decode
  logic                      coef_hit;
  logic                      tap_hit;
  logic                      sets_hit;
  logic                      clip_hit;
  logic                      tap_gate;
  logic [2:0]                tap_index;

  assign tap_gate  = addr[3];
  assign tap_index = addr[2:0];
  assign coef_hit  = addr[CFG_ADDR_WIDTH-1:CFG_ADDR_WIDTH-2] != 2'b11;
  assign tap_hit   = (addr[CFG_ADDR_WIDTH-1:4] == TAP_BASE[CFG_ADDR_WIDTH-1:4]) && (tap_index < 3'(FIR_TAPS));
  assign sets_hit  = addr == SETS_ADDR;
  assign clip_hit  = addr == CLIP_ADDR;

  // coefficient memory access
  logic waiting;

  assign coef_request = (access | waiting) & coef_hit;
  assign coef_write   = write;
  assign coef_bank    = addr[CFG_ADDR_WIDTH-1:CFG_ADDR_WIDTH-2];
  assign coef_set     = addr[ADDR_WIDTH:1];
  assign coef_half    = addr[0];
  assign coef_wdata   = wdata;
  assign coef_wstrb   = wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 1'b0;
    else
      waiting <= coef_request & ~coef_grant;
  end

  // FIR taps
  // Each byte has its own clock gate so that the strobes need no hold mux.
  for (genvar gate = 0; gate < 2; gate++) begin : g_gate
    for (genvar index = 0; index < FIR_TAPS; index++) begin : g_tap
      for (genvar lane = 0; lane < TAP_WIDTH / 8; lane++) begin : g_lane

        logic       tap_enable;
        logic       tap_clock;
        logic [7:0] tap_byte;

        assign tap_enable = (access & write & tap_hit & (tap_gate == 1'(gate)) & (tap_index == 3'(index)) & wstrb[lane]) | ~rst_n;

        vgm_clock_gate u_tap_gate (
          .clk     (clk),
          .enable  (tap_enable),
          .scan_en (scan_en),
          .gclk    (tap_clock)
        );

        always_ff @(posedge tap_clock) begin
          if (!rst_n)
            tap_byte <= (index == 0) ? UNIT_TAP[8*lane +: 8] : 8'd0;
          else
            tap_byte <= wdata[8*lane +: 8];
        end

        assign taps[gate][index][8*lane +: 8] = tap_byte;

      end
    end
  end

  // saturation flags
  // A set and a clear of one flag on the same edge leave it set, so that no
  // saturation is lost.
  logic [3:0] clip;
  logic [3:0] clip_clear;

  assign clip_clear = (access & write & clip_hit & wstrb[0]) ? wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clip <= '0;
    else
      clip <= (clip & ~clip_clear) | clip_set;
  end

  // read data
  logic        respond;
  logic [31:0] read_value;
  logic        rdata_enable;
  logic        rdata_clock;

  assign respond = (access & ~coef_hit) | (coef_grant & write) | coef_read_valid;

  logic [63:0]          bank_data;
  logic [TAP_WIDTH-1:0] tap_value;

  always_comb begin
    case (coef_bank)
      2'd1:    bank_data = coef_read_data[1];
      2'd2:    bank_data = coef_read_data[2];
      default: bank_data = coef_read_data[0];
    endcase
  end

  always_comb begin
    tap_value = '0;
    for (int index = 0; index < FIR_TAPS; index++) begin
      if (tap_index == 3'(index))
        tap_value = taps[tap_gate][index];
    end
  end

  always_comb begin
    read_value = '0;
    if (coef_read_valid)
      read_value = coef_half ? bank_data[63:32] : bank_data[31:0];
    else if (tap_hit)
      read_value[TAP_WIDTH-1:0] = tap_value;
    else if (sets_hit)
      read_value[2*ADDR_WIDTH-1:0] = {shadow_set, active_set};
    else if (clip_hit)
      read_value[3:0] = clip;
  end

  assign rdata_enable = respond | cfg_ready | ~rst_n;

  vgm_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_enable),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else if (respond && !write)
      cfg_rdata <= read_value;
    else
      cfg_rdata <= '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ready <= 1'b0;
    else
      cfg_ready <= respond;
  end

endmodule
