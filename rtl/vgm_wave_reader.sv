// ----------------------------------------------------------------------------
// vgm_wave_reader.sv: waveform memory, word register and sample select
// ----------------------------------------------------------------------------
module vgm_wave_reader
  import vgm_pkg::*;
#(
  parameter  int WAVE_WORDS = 256,
  localparam int WORD_BITS  = $clog2(WAVE_WORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // waveform memory pins
  input  logic [5:0]              wave_enable,
  input  logic                    wave_write,
  input  logic [WORD_BITS-1:0]    wave_address,
  input  logic [31:0]             wave_wdata,
  input  logic [7:0]              wave_byte_mask,
  output logic [WORD_WIDTH-1:0]   wave_rdata,

  // words issued by the sequencer
  input  logic                    word_read,
  input  logic                    word_first,

  // vector to the broadcast stages
  output logic [VECTOR_WIDTH-1:0] vec_data,
  output logic                    vec_valid,
  output logic                    vec_swap
);

  // --- memories -------------------------------------------------------------

  logic [63:0] wave_mask;

  for (genvar b = 0; b < 8; b++) begin : g_wave_mask
    assign wave_mask[8*b +: 8] = {8{wave_byte_mask[b]}};
  end

  for (genvar j = 0; j < 6; j++) begin : g_bank
    if (WAVE_WORDS == 512) begin : g_sram
      vgm_sram_512x64 u_sram (
        .clk    (clk),
        .enable (wave_enable[j]),
        .write  (wave_write),
        .addr   (wave_address),
        .wdata  ({wave_wdata, wave_wdata}),
        .wmask  (wave_mask),
        .rdata  (wave_rdata[64*j +: 64])
      );
    end else begin : g_sram
      vgm_sram_256x64 u_sram (
        .clk    (clk),
        .enable (wave_enable[j]),
        .write  (wave_write),
        .addr   (wave_address),
        .wdata  ({wave_wdata, wave_wdata}),
        .wmask  (wave_mask),
        .rdata  (wave_rdata[64*j +: 64])
      );
    end
  end

  // --- read pipeline --------------------------------------------------------

  // The arbiter puts a word on the pins one edge after the sequencer issues
  // it, and the memories take it on the next.
  logic read_pins;
  logic first_pins;
  logic word_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins  <= 1'b0;
      first_pins <= 1'b0;
      word_load  <= 1'b0;
      vec_swap   <= 1'b0;
    end else begin
      read_pins  <= word_read;
      first_pins <= word_first;
      word_load  <= read_pins;
      vec_swap   <= first_pins;
    end
  end

  // word register at the pins
  logic                  word_clk;
  logic [WORD_WIDTH-1:0] word;

  vgm_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= wave_rdata;
    end
  end

  // --- sample select --------------------------------------------------------

  // vec_valid runs free from reset. A word is loaded on an edge that raises
  // vec_valid, so its sample time 0 leaves with that vec_valid. After the
  // last word of a run sample time 3 stays selected.
  logic [1:0] sample_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid   <= 1'b0;
      sample_time <= 2'd3;
    end else begin
      vec_valid <= ~vec_valid;

      if (word_load) begin
        sample_time <= 2'd0;
      end else if (~vec_valid & (sample_time != 2'd3)) begin
        sample_time <= sample_time + 2'd1;
      end
    end
  end

  always_comb begin
    case (sample_time)
      2'd0:    vec_data = word[0*VECTOR_WIDTH +: VECTOR_WIDTH];
      2'd1:    vec_data = word[1*VECTOR_WIDTH +: VECTOR_WIDTH];
      2'd2:    vec_data = word[2*VECTOR_WIDTH +: VECTOR_WIDTH];
      default: vec_data = word[3*VECTOR_WIDTH +: VECTOR_WIDTH];
    endcase
  end

endmodule
