// Correlation sums of each line's second-pulse segment against the stored first pulse
//
// Each accepted second-pulse sample is reduced and multiplied with the LAG_COUNT reduced
// first-pulse samples of its line's window, and the products and squares are added into the
// line's sums. The sums of the four lines sit in a four-deep bank that rotates on every
// second-pulse sample, so the sample's own line is always at the bank's far end. When a
// line's segment ends, the bank head holds its final sums for one cycle as the snapshot.

module correlator #(
  parameter int LAG_COUNT = 9
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         sample_valid,
  input  logic                         sample_second,
  input  logic [1:0]                   sample_line,
  input  logic [10:0]                  sample_depth,
  input  logic [15:0]                  sample_data,
  input  logic [3:0]                   pulse_shift,
  input  logic [7:0]                   pulse_threshold,
  input  logic [3:0]                   first_shift,

  output logic [3:0]                   read_request,
  output logic [3:0][10:0]             read_depth,
  input  logic [3:0]                   read_grant,
  input  logic [3:0][15:0]             read_data,

  output logic                         snapshot_valid,
  output logic [1:0]                   snapshot_line,
  output logic [5:0]                   snapshot_segment,
  output logic [4:0]                   snapshot_centre,
  output logic [7:0]                   snapshot_threshold,
  output logic [LAG_COUNT-1:0][19:0]   snapshot_correlation,
  output logic [LAG_COUNT-1:0][18:0]   snapshot_energy_first,
  output logic [18:0]                  snapshot_energy_second,

  input  logic                         centre_valid,
  input  logic [1:0]                   centre_line,
  input  logic [5:0]                   centre_segment,
  input  logic [4:0]                   centre_value
);

  // The windows of segments 0 and 1 are loaded while the first pulse is still arriving, once it
  // has passed depth 64 on every line, because its second pulse may follow at once. They are
  // reduced with the first pulse's own shift, which is the one that its second pulse will use.
  logic       preload;
  logic [3:0] window_shift;

  assign preload = sample_valid && !sample_second && (sample_depth == 11'd64) && (sample_line == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_shift <= '0;
    end else if (preload) begin
      window_shift <= first_shift;
    end
  end

  // reduction of the second-pulse sample
  logic       reduce_valid;
  logic [1:0] reduce_line;
  logic       reduce_start;
  logic       reduce_last;
  logic [5:0] reduce_segment;
  logic [6:0] second_magnitude;
  logic       second_negative;

  sample_reducer u_second_reducer (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample    (sample_data),
    .shift     (pulse_shift),
    .magnitude (second_magnitude),
    .negative  (second_negative)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
      reduce_line <= '0;
      reduce_start <= 1'b0;
      reduce_last <= 1'b0;
      reduce_segment <= '0;
    end else begin
      reduce_valid <= sample_valid && sample_second;
      reduce_line <= sample_line;
      reduce_start <= (sample_depth[4:0] == 5'd0);
      reduce_last <= (sample_depth[4:0] == 5'd31);
      reduce_segment <= sample_depth[10:5];
    end
  end

  // line windows
  logic [3:0][LAG_COUNT-1:0][7:0] window;
  logic [3:0][4:0]                window_centre;

  for (genvar line = 0; line < 4; line++) begin : g_window
    lag_window #(
      .LAG_COUNT (LAG_COUNT)
    ) u_window (
      .clk            (clk),
      .rst_n          (rst_n),
      .shift          (window_shift),
      .preload        (preload),
      .consume        (reduce_valid && (reduce_line == 2'(line))),
      .consume_last   (reduce_last),
      .centre_valid   (centre_valid && (centre_line == 2'(line))),
      .centre_segment (centre_segment),
      .centre_value   (centre_value),
      .fetch_request  (read_request[line]),
      .fetch_depth    (read_depth[line]),
      .fetch_grant    (read_grant[line]),
      .fetch_data     (read_data[line]),
      .window         (window[line]),
      .window_centre  (window_centre[line])
    );
  end

  // operands
  logic                      operand_valid;
  logic                      operand_start;
  logic                      operand_last;
  logic [1:0]                operand_line;
  logic [5:0]                operand_segment;
  logic [4:0]                operand_centre;
  logic [7:0]                operand_threshold;
  logic [LAG_COUNT-1:0][7:0] operand_first;
  logic [6:0]                operand_second;
  logic                      operand_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_start <= 1'b0;
      operand_last <= 1'b0;
      operand_line <= '0;
      operand_segment <= '0;
      operand_centre <= '0;
      operand_threshold <= '0;
      operand_first <= '0;
      operand_second <= '0;
      operand_negative <= 1'b0;
    end else begin
      operand_valid <= reduce_valid;
      operand_start <= reduce_start;
      operand_last <= reduce_last;
      operand_line <= reduce_line;
      operand_segment <= reduce_segment;
      operand_centre <= window_centre[reduce_line];
      operand_threshold <= pulse_threshold;
      operand_first <= window[reduce_line];
      operand_second <= second_magnitude;
      operand_negative <= second_negative;
    end
  end

  // accumulation, where lag index a = j + H takes window entry LAG_COUNT - 1 - a
  logic [LAG_COUNT-1:0][19:0] term;
  logic [LAG_COUNT-1:0][13:0] square_first;
  logic [13:0]                square_second;

  for (genvar lag = 0; lag < LAG_COUNT; lag++) begin : g_lag
    logic [6:0]  first_magnitude;
    logic        first_negative;
    logic [13:0] product;

    assign first_magnitude = operand_first[LAG_COUNT - 1 - lag][6:0];
    assign first_negative = operand_first[LAG_COUNT - 1 - lag][7];
    assign product = first_magnitude * operand_second;
    assign square_first[lag] = first_magnitude * first_magnitude;

    // the second pulse enters negated, so equal signs give a negative term
    assign term[lag] = (first_negative ^ operand_negative) ? {6'd0, product} : -{6'd0, product};
  end

  assign square_second = operand_second * operand_second;

  // bank, clocked only for second-pulse samples
  logic               bank_clock;
  logic signed [19:0] bank_correlation [4][LAG_COUNT];
  logic [18:0]        bank_energy_first [4][LAG_COUNT];
  logic [18:0]        bank_energy_second [4];

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        for (int lag = 0; lag < LAG_COUNT; lag++) begin
          bank_correlation[stage][lag] <= '0;
          bank_energy_first[stage][lag] <= '0;
        end
        bank_energy_second[stage] <= '0;
      end
    end else begin
      for (int stage = 1; stage < 4; stage++) begin
        for (int lag = 0; lag < LAG_COUNT; lag++) begin
          bank_correlation[stage][lag] <= bank_correlation[stage - 1][lag];
          bank_energy_first[stage][lag] <= bank_energy_first[stage - 1][lag];
        end
        bank_energy_second[stage] <= bank_energy_second[stage - 1];
      end
      for (int lag = 0; lag < LAG_COUNT; lag++) begin
        bank_correlation[0][lag] <= (operand_start ? 20'sd0 : bank_correlation[3][lag]) + $signed(term[lag]);
        bank_energy_first[0][lag] <= (operand_start ? 19'd0 : bank_energy_first[3][lag])
                                     + 19'(square_first[lag]);
      end
      bank_energy_second[0] <= (operand_start ? 19'd0 : bank_energy_second[3]) + 19'(square_second);
    end
  end

  // snapshot at the line's segment end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
      snapshot_line <= '0;
      snapshot_segment <= '0;
      snapshot_centre <= '0;
      snapshot_threshold <= '0;
    end else begin
      snapshot_valid <= operand_valid && operand_last;
      snapshot_line <= operand_line;
      snapshot_segment <= operand_segment;
      snapshot_centre <= operand_centre;
      snapshot_threshold <= operand_threshold;
    end
  end

  always_comb begin
    for (int lag = 0; lag < LAG_COUNT; lag++) begin
      snapshot_correlation[lag] = bank_correlation[0][lag];
      snapshot_energy_first[lag] = bank_energy_first[0][lag];
    end
    snapshot_energy_second = bank_energy_second[0];
  end

endmodule
