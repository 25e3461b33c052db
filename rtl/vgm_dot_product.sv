// ----------------------------------------------------------------------------
// vgm_dot_product.sv: gate value from vector, row and offset
// ----------------------------------------------------------------------------
module vgm_dot_product
  import vgm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [VECTOR_WIDTH-1:0]                     vec_data,
  input  logic                                        vec_valid,

  input  logic [1:0][CHANNELS-1:0][COEF_WIDTH-1:0]    active_rows,
  input  logic [1:0][OFFSET_WIDTH-1:0]                active_offsets,

  output logic [OUT_WIDTH-1:0]                        gate_value,
  output logic                                        gate_tag,
  output logic                                        gate_valid,
  output logic [1:0]                                  sum_clip
);

  localparam int SCALED_WIDTH = SUM_WIDTH - 4;

  // input register
  logic                    vector_enable;
  logic                    vector_clock;
  logic [VECTOR_WIDTH-1:0] vector;
  logic                    vector_fresh;
  logic                    started;

  assign vector_enable = vec_valid | ~rst_n;

  vgm_clock_gate u_vector_gate (
    .clk     (clk),
    .enable  (vector_enable),
    .scan_en (scan_en),
    .gclk    (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    if (!rst_n)
      vector <= '0;
    else
      vector <= vec_data;
  end

  // Gate 0 is formed in the cycle after a vector is taken, gate 1 in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_fresh <= 1'b0;
      started      <= 1'b0;
    end else begin
      vector_fresh <= vec_valid;
      started      <= started | vec_valid;
    end
  end

  // multiply
  logic signed [SAMPLE_WIDTH-1:0]  sample      [CHANNELS];
  logic signed [COEF_WIDTH-1:0]    coefficient [CHANNELS];
  logic signed [PRODUCT_WIDTH-1:0] product     [CHANNELS];
  logic [OFFSET_WIDTH-1:0]         product_offset;
  logic                            product_tag;
  logic                            product_valid;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sample[channel]      = vector[SAMPLE_WIDTH*channel +: SAMPLE_WIDTH];
      coefficient[channel] = vector_fresh ? active_rows[0][channel] : active_rows[1][channel];
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      product[channel] <= sample[channel] * coefficient[channel];
    end
    product_offset <= vector_fresh ? active_offsets[0] : active_offsets[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_tag   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_tag   <= ~vector_fresh;
      product_valid <= started;
    end
  end

  // adder tree with offset
  // The offset enters at 16 times its value together with the rounding
  // constant 8, which the scaling shift then turns into floor((s + 8) / 16) + o.
  logic signed [OFFSET_WIDTH+3:0] offset_term;
  logic signed [SUM_WIDTH-1:0]    total_next;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic                           total_tag;
  logic                           total_valid;

  assign offset_term = {product_offset, 4'b1000};

  always_comb begin
    total_next = SUM_WIDTH'(offset_term);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total_next = total_next + SUM_WIDTH'(product[channel]);
    end
  end

  always_ff @(posedge clk) begin
    scaled <= total_next[SUM_WIDTH-1:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_tag   <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      total_tag   <= product_tag;
      total_valid <= product_valid;
    end
  end

  // saturation
  logic                 overflow;
  logic [OUT_WIDTH-1:0] limited;

  assign overflow = scaled[SCALED_WIDTH-1:OUT_WIDTH-1] != {(SCALED_WIDTH-OUT_WIDTH+1){scaled[OUT_WIDTH-1]}};
  assign limited  = overflow ? {scaled[SCALED_WIDTH-1], {(OUT_WIDTH-1){~scaled[SCALED_WIDTH-1]}}} : scaled[OUT_WIDTH-1:0];

  // saturation flags, on the edge that registers the limited value
  assign sum_clip[0] = overflow & total_valid & ~total_tag;
  assign sum_clip[1] = overflow & total_valid & total_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_value <= '0;
      gate_tag   <= 1'b0;
      gate_valid <= 1'b0;
    end else begin
      gate_value <= limited;
      gate_tag   <= total_tag;
      gate_valid <= total_valid;
    end
  end

endmodule
