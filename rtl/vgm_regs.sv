// ----------------------------------------------------------------------------
// vgm_regs.sv: register file, address decode and memory arbitration
// ----------------------------------------------------------------------------
module vgm_regs
  import vgm_pkg::*;
#(
  parameter  int WAVE_WORDS  = 256,
  localparam int WORD_BITS   = $clog2(WAVE_WORDS),
  localparam int ENTRY_WIDTH = 32 + 2 * (WORD_BITS - 8),
  localparam bit WIDE        = (WAVE_WORDS == 512)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // requests from the AXI4-Lite domain
  input  logic                      axi_rst_n,
  input  logic                      request,
  input  logic                      request_write,
  input  logic [14:0]               request_address,
  input  logic [31:0]               request_wdata,
  input  logic [3:0]                request_wstrb,
  output logic                      response_busy,
  output logic                      response_done,
  output logic                      response_error,
  output logic [31:0]               response_rdata,

  // run control
  output logic                      arm,
  output logic                      start,
  output logic                      stop,
  output logic                      falling,
  output logic [7:0]                program_first,
  output logic [7:0]                program_last,
  output logic [7:0]                program_loops,
  input  logic                      running,
  input  logic [7:0]                entry,
  input  logic [1:0]                ignored,

  // waveform memory
  input  logic                      word_read,
  input  logic [WORD_BITS-1:0]      word_address,
  output logic [5:0]                wave_enable,
  output logic                      wave_write,
  output logic [WORD_BITS-1:0]      wave_address,
  output logic [31:0]               wave_wdata,
  output logic [7:0]                wave_byte_mask,
  input  logic [WORD_WIDTH-1:0]     wave_rdata,

  // segment table
  input  logic                      table_read,
  input  logic [ADDR_WIDTH-1:0]     table_read_address,
  output logic                      table_enable,
  output logic                      table_write,
  output logic [ADDR_WIDTH-1:0]     table_address,
  output logic [ENTRY_WIDTH-1:0]    table_wdata,
  output logic [3:0]                table_byte_mask,
  input  logic [ENTRY_WIDTH-1:0]    table_rdata,

  // configuration bus
  output logic [3:0]                cfg_sel,
  output logic                      cfg_write,
  output logic                      cfg_read,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [31:0]               cfg_wdata,
  output logic [3:0]                cfg_wstrb,
  input  logic                      cfg_ready_west,
  input  logic [31:0]               cfg_rdata_west,
  input  logic                      cfg_ready_east,
  input  logic [31:0]               cfg_rdata_east
);

  localparam logic [31:0] ID_VALUE = {24'h56474D, 4'h3, 4'(FIR_TAPS)};

  // --- address decode -------------------------------------------------------

  // request_address is the byte address without bits 1 and 0
  logic [CFG_ADDR_WIDTH-1:0] offset;
  logic                      offset_valid;
  logic                      decode_wave;
  logic                      decode_table;
  logic                      decode_extension;
  logic                      decode_ninth;
  logic                      decode_control;
  logic                      decode_config;

  assign offset = request_address[10:0];

  always_comb begin
    offset_valid = (offset[10:9] != 2'b11)
                 | ((offset[10:3] == 8'hC0) & (offset[2:0] < 3'(FIR_TAPS)))
                 | ((offset[10:3] == 8'hC1) & (offset[2:0] < 3'(FIR_TAPS)))
                 | (offset == 11'h700)
                 | (offset == 11'h701);
  end

  // Words 256 to 511 sit at 0x08000, so byte address bit 15 is the ninth
  // bit of the word. EXT and the ninth bits exist on the 512-word top only.
  assign decode_wave      = ~request_address[14] & (~request_address[13] | WIDE) & ~request_address[12]
                          & (request_address[3:2] != 2'b11);
  assign decode_table     = (request_address[14:8] == 7'h10);
  assign decode_extension = WIDE & (request_address == 15'h1100);
  assign decode_ninth     = WIDE & (request_address[14:8] == 7'h12);
  assign decode_control   = (request_address[14:3] == 12'h280) & (request_address[2:0] <= 3'd5);
  assign decode_config    = (request_address[14:13] == 2'b10) & offset_valid;

  // --- handover -------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_MEMORY,
    STATE_TAKE,
    STATE_CAPTURE,
    STATE_SELECT,
    STATE_CONFIG,
    STATE_DONE
  } state_t;

  state_t state;
  logic   take;

  // A request is taken only while the AXI4-Lite domain is out of reset, so
  // one that its reset cuts short is never started.
  assign take = (state == STATE_IDLE) & request & axi_rst_n;

  // request copied when taken
  localparam int ACCESS_WIDTH = WORD_BITS + 5;

  logic                    access_clk;
  logic                    access_write;
  logic [ACCESS_WIDTH-1:0] access_address;
  logic [31:0]             access_wdata;
  logic [3:0]              access_wstrb;
  logic                    target_wave;
  logic                    target_table;
  logic                    target_extension;
  logic                    target_ninth;
  logic                    target_control;
  logic                    target_config;

  vgm_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
      access_wstrb   <= '0;
      target_wave    <= 1'b0;
      target_table   <= 1'b0;
      target_control <= 1'b0;
      target_config  <= 1'b0;
    end else begin
      access_write   <= request_write;
      access_address <= request_address[ACCESS_WIDTH-1:0];
      access_wdata   <= request_wdata;
      access_wstrb   <= request_wstrb;
      target_wave    <= decode_wave;
      target_table   <= decode_table;
      target_control <= decode_control;
      target_config  <= decode_config;
    end
  end

  // targets of the 512-word top
  if (WIDE) begin : g_wide_target
    always_ff @(posedge access_clk) begin
      if (!rst_n) begin
        target_extension <= 1'b0;
        target_ninth     <= 1'b0;
      end else begin
        target_extension <= decode_extension;
        target_ninth     <= decode_ninth;
      end
    end
  end else begin : g_wide_target
    assign target_extension = 1'b0;
    assign target_ninth     = 1'b0;
  end

  // A write to the ninth bits is dropped without a memory access.
  logic target_memory;
  logic target_none;

  assign target_memory = target_wave | target_table | (target_ninth & ~access_write);
  assign target_none   = ~target_wave & ~target_table & ~target_ninth & ~target_extension
                       & ~target_control & ~target_config;

  // --- memory arbitration ---------------------------------------------------

  // The reader and the sequencer never ask on two cycles in a row, so an
  // access waits at most one cycle.
  logic owner_busy;
  logic memory_grant;

  assign owner_busy   = target_wave ? word_read : table_read;
  assign memory_grant = ((state == STATE_ACCESS) | (state == STATE_MEMORY)) & target_memory & ~owner_busy;

  logic [2:0] bank;
  logic       half;

  assign bank = access_address[3:1];
  assign half = access_address[0];

  // word of a waveform access
  logic [WORD_BITS-1:0] access_word;

  if (WIDE) begin : g_access_word
    assign access_word = {access_address[13], access_address[11:4]};
  end else begin : g_access_word
    assign access_word = access_address[11:4];
  end

  // waveform pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_enable  <= '0;
      wave_write   <= 1'b0;
      wave_address <= '0;
    end else if (word_read) begin
      wave_enable  <= '1;
      wave_write   <= 1'b0;
      wave_address <= word_address;
    end else if (memory_grant & target_wave) begin
      wave_enable  <= 6'(1 << bank);
      wave_write   <= access_write;
      wave_address <= access_word;
    end else begin
      wave_enable  <= '0;
      wave_write   <= 1'b0;
    end
  end

  assign wave_wdata     = access_wdata;
  assign wave_byte_mask = half ? {access_wstrb, 4'b0000} : {4'b0000, access_wstrb};

  // segment table pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable  <= 1'b0;
      table_write   <= 1'b0;
      table_address <= '0;
    end else if (table_read) begin
      table_enable  <= 1'b1;
      table_write   <= 1'b0;
      table_address <= table_read_address;
    end else if (memory_grant & ~target_wave) begin
      table_enable  <= 1'b1;
      table_write   <= access_write;
      table_address <= access_address[7:0];
    end else begin
      table_enable  <= 1'b0;
      table_write   <= 1'b0;
    end
  end

  assign table_byte_mask = access_wstrb;

  // EXT, taken by the SRAM with the entry write at the end of STATE_TAKE and
  // cleared on that edge. The AXI4-Lite reset clears it once the core domain
  // is idle, so no entry write after that reset takes ninth bits left by an
  // earlier program.
  logic [31:0] extension_rdata;

  if (WIDE) begin : g_extension
    logic [1:0] extension;
    logic       extension_write;
    logic       extension_clear;

    assign extension_write = (state == STATE_ACCESS) & target_extension & access_write & access_wstrb[0];
    assign extension_clear = ((state == STATE_TAKE) & target_table & access_write)
                           | ((state == STATE_IDLE) & ~axi_rst_n);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        extension <= '0;
      end else if (extension_write) begin
        extension <= access_wdata[1:0];
      end else if (extension_clear) begin
        extension <= '0;
      end
    end

    assign table_wdata     = {extension, access_wdata};
    assign extension_rdata = {30'd0, extension};
  end else begin : g_extension
    assign table_wdata     = access_wdata;
    assign extension_rdata = '0;
  end

  // read data registered at the memory pins, one register per bank so that
  // no select lies behind the clock to output of the macros
  logic                   capture;
  logic [5:0]             bank_capture_clk;
  logic [5:0][63:0]       bank_capture;
  logic                   table_capture_clk;
  logic [ENTRY_WIDTH-1:0] table_capture;

  assign capture = (state == STATE_CAPTURE);

  for (genvar j = 0; j < 6; j++) begin : g_bank_capture
    vgm_clock_gate u_gate (
      .clk     (clk),
      .enable  ((capture & target_wave & (bank == 3'(j))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (bank_capture_clk[j])
    );

    logic [63:0] rdata;

    always_ff @(posedge bank_capture_clk[j]) begin
      if (!rst_n) begin
        rdata <= '0;
      end else begin
        rdata <= wave_rdata[64*j +: 64];
      end
    end

    assign bank_capture[j] = rdata;
  end

  vgm_clock_gate u_table_capture_gate (
    .clk     (clk),
    .enable  ((capture & ~target_wave) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (table_capture_clk)
  );

  always_ff @(posedge table_capture_clk) begin
    if (!rst_n) begin
      table_capture <= '0;
    end else begin
      table_capture <= table_rdata;
    end
  end

  // ninth bits of the captured entry
  logic [31:0] ninth_rdata;

  if (WIDE) begin : g_ninth_rdata
    assign ninth_rdata = {30'd0, table_capture[33:32]};
  end else begin : g_ninth_rdata
    assign ninth_rdata = '0;
  end

  // lane of the captured bank
  logic [31:0] lane_rdata;

  always_comb begin
    case (bank)
      3'd0:    lane_rdata = half ? bank_capture[0][63:32] : bank_capture[0][31:0];
      3'd1:    lane_rdata = half ? bank_capture[1][63:32] : bank_capture[1][31:0];
      3'd2:    lane_rdata = half ? bank_capture[2][63:32] : bank_capture[2][31:0];
      3'd3:    lane_rdata = half ? bank_capture[3][63:32] : bank_capture[3][31:0];
      3'd4:    lane_rdata = half ? bank_capture[4][63:32] : bank_capture[4][31:0];
      default: lane_rdata = half ? bank_capture[5][63:32] : bank_capture[5][31:0];
    endcase
  end

  // --- configuration access -------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel   <= '0;
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
    end else if ((state == STATE_ACCESS) & target_config) begin
      cfg_sel   <= 4'(1 << access_address[12:11]);
      cfg_write <= access_write;
      cfg_read  <= ~access_write;
    end else begin
      cfg_sel   <= '0;
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
    end
  end

  assign cfg_addr  = access_address[10:0];
  assign cfg_wdata = access_wdata;
  assign cfg_wstrb = access_wstrb;

  // --- control registers ----------------------------------------------------

  logic [2:0] register_index;
  logic       register_write;

  assign register_index = access_address[2:0];
  assign register_write = (state == STATE_ACCESS) & target_control & access_write;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm   <= 1'b0;
      start <= 1'b0;
      stop  <= 1'b0;
    end else begin
      start <= 1'b0;
      stop  <= 1'b0;

      if (register_write & (register_index == 3'd0) & access_wstrb[0]) begin
        arm   <= access_wdata[0];
        start <= access_wdata[1];
        stop  <= access_wdata[2];
      end
    end
  end

  // CTRL.FALLING, revision 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      falling <= 1'b0;
    end else if (register_write & (register_index == 3'd0) & access_wstrb[0]) begin
      falling <= access_wdata[3];
    end
  end

  // PROGRAM, one gate per byte
  logic [2:0]  program_byte_write;
  logic [2:0]  program_clk;
  logic [23:0] program_value;

  for (genvar b = 0; b < 3; b++) begin : g_program
    assign program_byte_write[b] = register_write & (register_index == 3'd1) & access_wstrb[b];

    vgm_clock_gate u_program_gate (
      .clk     (clk),
      .enable  (program_byte_write[b] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (program_clk[b])
    );

    logic [7:0] field;

    always_ff @(posedge program_clk[b]) begin
      if (!rst_n) begin
        field <= '0;
      end else begin
        field <= access_wdata[8*b +: 8];
      end
    end

    assign program_value[8*b +: 8] = field;
  end

  assign program_first = program_value[7:0];
  assign program_last  = program_value[15:8];
  assign program_loops = program_value[23:16];

  // IGNORED, cleared by any write and held at its maximum. The requests
  // ignored in the cycle before the clear come from trigger edges before it,
  // so the clear drops them.
  logic [15:0] ignored_count;
  logic        ignored_clear;
  logic [16:0] ignored_sum;

  assign ignored_clear = register_write & (register_index == 3'd3);
  assign ignored_sum   = {1'b0, ignored_count} + {15'd0, ignored};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignored_count <= '0;
    end else if (ignored_clear) begin
      ignored_count <= '0;
    end else if (ignored_sum[16]) begin
      ignored_count <= 16'hFFFF;
    end else begin
      ignored_count <= ignored_sum[15:0];
    end
  end

  // register read
  logic [31:0] register_rdata;

  always_comb begin
    case (register_index)
      3'd0:    register_rdata = {28'd0, falling, 2'd0, arm};
      3'd1:    register_rdata = {8'd0, program_value};
      3'd2:    register_rdata = {16'd0, entry, 7'd0, running};
      3'd3:    register_rdata = {16'd0, ignored_count};
      3'd4:    register_rdata = ID_VALUE;
      default: register_rdata = 32'(WAVE_WORDS);
    endcase
  end

  // --- response -------------------------------------------------------------

  logic        complete_access;
  logic        complete_write;
  logic        complete_read;
  logic        complete_config;
  logic        complete;
  logic [31:0] complete_rdata;

  assign complete_access = (state == STATE_ACCESS)
                         & (target_control | target_extension | (target_ninth & access_write) | target_none);
  assign complete_write  = (state == STATE_TAKE) & access_write;
  assign complete_read   = (state == STATE_SELECT);
  assign complete_config = (state == STATE_CONFIG) & (cfg_ready_west | cfg_ready_east);
  assign complete        = complete_access | complete_write | complete_read | complete_config;

  always_comb begin
    if (complete_read & target_wave) begin
      complete_rdata = lane_rdata;
    end else if (complete_read & target_ninth) begin
      complete_rdata = ninth_rdata;
    end else if (complete_read) begin
      complete_rdata = table_capture[31:0];
    end else if (complete_config) begin
      complete_rdata = cfg_rdata_west | cfg_rdata_east;
    end else if (target_control) begin
      complete_rdata = register_rdata;
    end else if (target_extension) begin
      complete_rdata = extension_rdata;
    end else begin
      complete_rdata = '0;
    end
  end

  logic response_clk;

  vgm_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (complete | ~rst_n),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response_rdata <= complete_rdata;
      response_error <= target_none;
    end
  end

  // --- access steps ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      response_busy <= 1'b0;
      response_done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state         <= STATE_ACCESS;
            response_busy <= 1'b1;
          end
        end
        STATE_ACCESS,
        STATE_MEMORY: begin
          if (target_config) begin
            state <= STATE_CONFIG;
          end else if (~target_memory) begin
            state <= STATE_DONE;
          end else if (memory_grant) begin
            state <= STATE_TAKE;
          end else begin
            state <= STATE_MEMORY;
          end
        end
        STATE_TAKE: begin
          state <= access_write ? STATE_DONE : STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          state <= STATE_DONE;
        end
        STATE_CONFIG: begin
          if (complete_config) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (~request | ~axi_rst_n) begin
            state         <= STATE_IDLE;
            response_busy <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if (complete) begin
        response_done <= 1'b1;
      end else if ((state == STATE_DONE) & (~request | ~axi_rst_n)) begin
        response_done <= 1'b0;
      end
    end
  end

endmodule
