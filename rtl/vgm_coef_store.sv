// ----------------------------------------------------------------------------
// vgm_coef_store.sv: coefficient memories, set preload and swap
// ----------------------------------------------------------------------------
module vgm_coef_store
  import vgm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        vec_swap,
  input  logic                                        set_load,
  input  logic [ADDR_WIDTH-1:0]                       set_index,

  input  logic                                        coef_request,
  input  logic                                        coef_write,
  input  logic [1:0]                                  coef_bank,
  input  logic [ADDR_WIDTH-1:0]                       coef_set,
  input  logic                                        coef_half,
  input  logic [31:0]                                 coef_wdata,
  input  logic [3:0]                                  coef_wstrb,
  output logic                                        coef_grant,
  output logic                                        coef_read_valid,
  output logic [2:0][63:0]                            coef_read_data,

  output logic [1:0][CHANNELS-1:0][COEF_WIDTH-1:0]    active_rows,
  output logic [1:0][OFFSET_WIDTH-1:0]                active_offsets,
  output logic [ADDR_WIDTH-1:0]                       active_set,
  output logic [ADDR_WIDTH-1:0]                       shadow_set
);

  localparam int BANKS = SET_WIDTH / 64;

  // input registers
  logic                  swap;
  logic                  preload;
  logic                  index_enable;
  logic                  index_clock;
  logic [ADDR_WIDTH-1:0] preload_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap    <= 1'b0;
      preload <= 1'b0;
    end else begin
      swap    <= vec_swap;
      preload <= set_load;
    end
  end

  assign index_enable = set_load | ~rst_n;

  vgm_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (index_enable),
    .scan_en (scan_en),
    .gclk    (index_clock)
  );

  // The set index register doubles as the shadow index of SETS.
  always_ff @(posedge index_clock) begin
    if (!rst_n)
      preload_set <= '0;
    else
      preload_set <= set_index;
  end

  assign shadow_set = preload_set;

  // memory port
  // The preload reads every bank in the cycle after set_load. A configuration
  // access is granted in any other cycle, so it waits at most one cycle.
  logic [BANKS-1:0]       sram_enable;
  logic                   sram_write;
  logic [ADDR_WIDTH-1:0]  sram_addr;
  logic [63:0]            sram_wdata;
  logic [63:0]            sram_wmask;
  logic [BANKS-1:0][63:0] sram_rdata;
  logic [31:0]            strobe_mask;

  assign coef_grant = coef_request & ~preload;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sram_enable[bank] = preload | (coef_grant & (coef_bank == 2'(bank)));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      strobe_mask[8*lane +: 8] = {8{coef_wstrb[lane]}};
    end
  end

  assign sram_write = coef_grant & coef_write;
  assign sram_addr  = preload ? preload_set : coef_set;
  assign sram_wdata = {coef_wdata, coef_wdata};
  assign sram_wmask = coef_half ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

  vgm_sram_256x64 u_sram0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .wmask  (sram_wmask),
    .rdata  (sram_rdata[0])
  );

  vgm_sram_256x64 u_sram1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .wmask  (sram_wmask),
    .rdata  (sram_rdata[1])
  );

  vgm_sram_256x64 u_sram2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .wmask  (sram_wmask),
    .rdata  (sram_rdata[2])
  );

  // read tracking
  logic             preload_read;
  logic [BANKS-1:0] config_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_read    <= 1'b0;
      config_read     <= '0;
      coef_read_valid <= 1'b0;
    end else begin
      preload_read    <= preload;
      config_read     <= sram_enable & {BANKS{coef_grant & ~coef_write}};
      coef_read_valid <= |config_read;
    end
  end

  // pin registers
  // Clock to output of the macros leaves no room for logic, so every output
  // bit goes straight to a shadow register and to a configuration read
  // register, each loaded only by its own kind of read.
  logic [SET_WIDTH-1:0]   shadow;
  logic                   shadow_enable;
  logic                   shadow_clock;
  logic [BANKS-1:0]       read_clock;

  assign shadow_enable = preload_read | ~rst_n;

  vgm_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (shadow_enable),
    .scan_en (scan_en),
    .gclk    (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (!rst_n)
      shadow <= '0;
    else
      shadow <= sram_rdata;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read

    vgm_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (config_read[bank]),
      .scan_en (scan_en),
      .gclk    (read_clock[bank])
    );

    logic [63:0] read_data;

    always_ff @(posedge read_clock[bank]) begin
      read_data <= sram_rdata[bank];
    end

    assign coef_read_data[bank] = read_data;

  end

  // active set
  logic active_enable;
  logic active_clock;

  assign active_enable = swap | ~rst_n;

  vgm_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (active_enable),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      active_rows    <= '0;
      active_offsets <= '0;
      active_set     <= '0;
    end else begin
      active_rows    <= shadow[2*CHANNELS*COEF_WIDTH-1:0];
      active_offsets <= shadow[SET_WIDTH-1:2*CHANNELS*COEF_WIDTH];
      active_set     <= preload_set;
    end
  end

endmodule
