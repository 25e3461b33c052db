// ----------------------------------------------------------------------------
// vgm_reset_sync_tap.sv: reset synchronizer with an earlier tap
// ----------------------------------------------------------------------------
module vgm_reset_sync_tap #(
  parameter int STAGES = 3,
  parameter int TAP    = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_tap_n
);

  // Both edges of the reset are synchronized, and the tap gives the reset
  // after TAP stages. The bypass stands at the outputs alone, so in the test
  // modes no stage takes the reset port at its D input after the first.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];
  assign rst_tap_n = test_mode ? rst_in_n : stage[TAP-1];

endmodule
