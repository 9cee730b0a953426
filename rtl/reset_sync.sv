// Two-stage reset synchronizer on clk, bypassed in test mode

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // No asynchronous clear, so both assertion and release wait for clk.
  always_ff @(posedge clk) begin
    stage_first <= reset_in_n;
    stage_second <= stage_first;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
