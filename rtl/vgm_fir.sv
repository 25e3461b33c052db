// ----------------------------------------------------------------------------
// vgm_fir.sv: predistortion FIR of both gates
// ----------------------------------------------------------------------------
module vgm_fir
  import vgm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [OUT_WIDTH-1:0]                        gate_value,
  input  logic                                        gate_tag,
  input  logic                                        gate_valid,

  input  logic [1:0][FIR_TAPS-1:0][TAP_WIDTH-1:0]     taps,

  output logic [OUT_WIDTH-1:0]                        out_data,
  output logic                                        out_gate,
  output logic                                        out_valid,
  output logic [1:0]                                  out_clip
);

  localparam int HISTORY      = 2 * (FIR_TAPS - 1);
  localparam int PRODUCT_BITS = TAP_WIDTH + OUT_WIDTH;
  localparam int ACCUM_WIDTH  = PRODUCT_BITS + ((FIR_TAPS > 2) ? 2 : 1);
  localparam int SCALED_WIDTH = ACCUM_WIDTH - TAP_FRACTION;

  // gate history
  // The gates alternate every cycle, so one shift register of both gates
  // holds the previous samples of a gate at every second place.
  logic signed [OUT_WIDTH-1:0] history [HISTORY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int place = 0; place < HISTORY; place++) begin
        history[place] <= '0;
      end
    end else begin
      history[0] <= gate_value;
      for (int place = 1; place < HISTORY; place++) begin
        history[place] <= history[place-1];
      end
    end
  end

  // tap products
  logic signed [OUT_WIDTH-1:0]    delayed [FIR_TAPS];
  logic signed [TAP_WIDTH-1:0]    tap     [FIR_TAPS];
  logic signed [PRODUCT_BITS-1:0] product [FIR_TAPS];
  logic                           product_tag;
  logic                           product_valid;

  always_comb begin
    delayed[0] = gate_value;
    for (int index = 1; index < FIR_TAPS; index++) begin
      delayed[index] = history[2*index-1];
    end
    for (int index = 0; index < FIR_TAPS; index++) begin
      tap[index] = gate_tag ? taps[1][index] : taps[0][index];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < FIR_TAPS; index++) begin
      product[index] <= tap[index] * delayed[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_tag   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_tag   <= gate_tag;
      product_valid <= gate_valid;
    end
  end

  // sum with rounding
  logic signed [ACCUM_WIDTH-1:0]  sum_next;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic                           sum_tag;
  logic                           sum_valid;

  always_comb begin
    sum_next = ACCUM_WIDTH'(1 << (TAP_FRACTION - 1));
    for (int index = 0; index < FIR_TAPS; index++) begin
      sum_next = sum_next + ACCUM_WIDTH'(product[index]);
    end
  end

  always_ff @(posedge clk) begin
    scaled <= sum_next[ACCUM_WIDTH-1:TAP_FRACTION];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_tag   <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sum_tag   <= product_tag;
      sum_valid <= product_valid;
    end
  end

  // saturation and output register
  logic                 overflow;
  logic [OUT_WIDTH-1:0] limited;

  assign overflow = scaled[SCALED_WIDTH-1:OUT_WIDTH-1] != {(SCALED_WIDTH-OUT_WIDTH+1){scaled[OUT_WIDTH-1]}};
  assign limited  = overflow ? {scaled[SCALED_WIDTH-1], {(OUT_WIDTH-1){~scaled[SCALED_WIDTH-1]}}} : scaled[OUT_WIDTH-1:0];

  // saturation flags, on the edge that registers the limited sample
  assign out_clip[0] = overflow & sum_valid & ~sum_tag;
  assign out_clip[1] = overflow & sum_valid & sum_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_gate  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_data  <= sum_valid ? limited : '0;
      out_gate  <= sum_valid & sum_tag;
      out_valid <= sum_valid;
    end
  end

endmodule
