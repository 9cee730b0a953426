// Models of the kit's clock gates, which read_liberty leaves out

// GCLK lags CLK by 1 ns, as a gated branch of the clock tree may, so that a
// chain that crosses onto a gated branch without a lockup latch loses a bit
// in the shift run.

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign #1 GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign #1 GCLK = CLK & enable;

endmodule
