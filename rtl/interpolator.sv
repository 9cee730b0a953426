// Six-tap, sixteen-phase fractional delay of the second pulse, in direct form.
// Each cycle one line's six taps and phase may enter, and the rounded, saturated sample
// leaves four cycles later. The coefficients are looked up on entry, every product is cut at
// bit 8 of its coefficient, and the two partial products, the pair sums and the result are
// registered in turn. The data registers run on a clock that is gated off while nothing is in
// flight.
module interpolator
  import interpolator_coefficients_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [5:0][15:0] in_taps,
  input  logic [3:0]       in_phase,
  output logic             out_valid,
  output logic [15:0]      out_sample
);

  // Signed width of one tap's coefficients over all phases, at least 9 so that the part
  // above bit 8 has a bit
  function automatic int coefficient_width(int tap);
    int width;
    int value;
    width = 9;
    for (int phase = 0; phase < PHASES; phase++) begin
      value = int'($signed(coefficient(phase, tap)));
      for (int bits = 9; bits < 16; bits++) begin
        if (width == bits && (value >= (1 << (bits - 1)) || value < -(1 << (bits - 1)))) begin
          width = bits + 1;
        end
      end
    end
    return width;
  endfunction

  // Valid chain and clock gate
  logic [3:0] valid;
  logic       advance;
  logic       gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  assign advance = in_valid | valid[0] | valid[1] | valid[2];
  assign out_valid = valid[3];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage 0 taps and coefficients, stage 1 partial products, stage 2 pair sums
  logic signed [15:0] tap_sample [TAPS];
  logic signed [31:0] term [TAPS];
  logic signed [31:0] pair_sum [TAPS / 2];

  always_ff @(posedge gated_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_sample[tap] <= in_taps[tap];
    end
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam int WIDTH = coefficient_width(tap);

    logic signed [WIDTH-1:0]   tap_coefficient;
    logic signed [8:0]         coefficient_low;
    logic signed [WIDTH-9:0]   coefficient_high;
    logic signed [23:0]        product_low;
    logic signed [WIDTH+7:0]   product_high;

    always_ff @(posedge gated_clk) begin
      tap_coefficient <= WIDTH'(coefficient(int'(in_phase), tap));
    end

    assign coefficient_low = {1'b0, tap_coefficient[7:0]};
    assign coefficient_high = tap_coefficient[WIDTH-1:8];

    always_ff @(posedge gated_clk) begin
      product_low <= tap_sample[tap] * coefficient_low;
      product_high <= tap_sample[tap] * coefficient_high;
    end

    assign term[tap] = 32'(product_high) * 256 + 32'(product_low);
  end

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < TAPS / 2; pair++) begin
      pair_sum[pair] <= term[2 * pair] + term[2 * pair + 1];
    end
  end

  // Stage 3 rounding and saturation
  logic signed [31:0] total;
  logic signed [17:0] rounded;

  assign total = pair_sum[0] + pair_sum[1] + pair_sum[2] + 32'sd8192;
  assign rounded = 18'(total >>> 14);

  always_ff @(posedge gated_clk) begin
    if (rounded > 18'sd32767) begin
      out_sample <= 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      out_sample <= 16'h8000;
    end else begin
      out_sample <= rounded[15:0];
    end
  end

endmodule
