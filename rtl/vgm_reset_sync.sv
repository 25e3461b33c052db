// ----------------------------------------------------------------------------
// vgm_reset_sync.sv: reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module vgm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Both edges of the reset are synchronized, so every register that uses
  // rst_out_n clears on a clock edge and never within a hold window.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
