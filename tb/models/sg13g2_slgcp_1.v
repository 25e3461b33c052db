// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v: behavioural model of the scan clock gate
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg latched;

  // The kit model times its latch through specify delays, which RTL
  // simulation leaves undriven, so the latch is written out here.
  always_latch begin
    if (!CLK)
      latched = GATE | SCE;
  end

  assign GCLK = CLK & latched;

endmodule
