// Bus clock at half the core rate, gated from clk by the chip's divider phase

module clock_divider (
  input  logic clk,
  input  logic phase_enable,
  input  logic test_mode,
  output logic clk_axi
);

  // test_mode holds the gate open, so shift runs every register on clk.
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (phase_enable),
    .SCE  (test_mode),
    .GCLK (clk_axi)
  );

endmodule
