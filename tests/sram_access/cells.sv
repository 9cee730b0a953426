// Kit cells that the RTL instantiates, for the Verilator build of the SRAM access check
//
// The kit's own models of these cells read their inputs through delayed_ nets that only their
// specify blocks drive, and Verilator drops specify blocks, so the build takes these zero-delay
// models of the same functions instead. The SRAM models come from the kit unchanged.

// sg13g2_slgcp_1: GCLK follows CLK while GATE or SCE was high when CLK last fell
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic open_phase;

  always_latch
    if (!CLK)
      open_phase = GATE | SCE;

  assign GCLK = CLK & open_phase;

endmodule

module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
