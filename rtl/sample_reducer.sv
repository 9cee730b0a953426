// Rounding shift of a 16-bit sample to a sign and a 7-bit magnitude saturated at 127

module sample_reducer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample,
  input  logic [3:0]  shift,
  output logic [6:0]  magnitude,
  output logic        negative
);

  logic [15:0] half_step;
  logic [15:0] rounded;
  logic [15:0] shifted;

  assign half_step = (shift == 4'd0) ? 16'd0 : (16'd1 << (shift - 4'd1));

  // |x| + 2^(k-1), registered; the largest value is 32768 + 16384, so 16 bits suffice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
      negative <= 1'b0;
    end else begin
      rounded <= (sample[15] ? ~sample : sample) + half_step + {15'd0, sample[15]};
      negative <= sample[15];
    end
  end

  assign shifted = rounded >> shift;
  assign magnitude = (shifted > 16'd127) ? 7'd127 : shifted[6:0];

endmodule
