// Lag estimate of each segment from its correlation sums, and the north result port
//
// A two-stage tournament finds each snapshot's peak as it arrives and parks the peak, its
// neighbours and the energies in the line's slot. A sequential unit serves the slots in the order
// in which the segments ended, 17 cycles a line, with one 19 x 7 multiplier for C^2 and E1 E2 and
// a radix-4 division for Q = floor(65536 C^2 / (E1 E2)). Q gives both the quality (Q >> 8) and the
// threshold test (weak when Q < T^2), and the centre of segment s + 2 goes back to the correlator
// as soon as the lag is known.

module lag_estimator #(
  parameter int LAG_COUNT = 9
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        sample_valid,
  input  logic                        sample_second,
  input  logic                        sample_start,

  input  logic                        snapshot_valid,
  input  logic [1:0]                  snapshot_line,
  input  logic [5:0]                  snapshot_segment,
  input  logic [4:0]                  snapshot_centre,
  input  logic [7:0]                  snapshot_threshold,
  input  logic [LAG_COUNT-1:0][19:0]  snapshot_correlation,
  input  logic [LAG_COUNT-1:0][18:0]  snapshot_energy_first,
  input  logic [18:0]                 snapshot_energy_second,

  output logic                        centre_valid,
  output logic [1:0]                  centre_line,
  output logic [5:0]                  centre_segment,
  output logic [4:0]                  centre_value,

  output logic                        result_valid,
  output logic [1:0]                  result_line,
  output logic [5:0]                  result_segment,
  output logic [8:0]                  result_combined_lag,

  output logic                        dp_valid,
  output logic                        dp_weak,
  output logic [1:0]                  dp_line,
  output logic [5:0]                  dp_segment,
  output logic [8:0]                  dp_lag,
  output logic [7:0]                  dp_quality,
  output logic                        event_weak
);

  localparam int HALF = (LAG_COUNT - 1) / 2;
  localparam int LEVEL1 = (LAG_COUNT + 1) / 2;
  localparam int LEVEL2 = (LEVEL1 + 1) / 2;
  localparam int LEVEL3 = (LEVEL2 + 1) / 2;
  localparam int LAST_STEP = 16;

  typedef struct packed {
    logic signed [19:0] peak;
    logic signed [19:0] below;
    logic signed [19:0] above;
    logic [18:0]        energy;
    logic [3:0]         index;
  } candidate_t;

  typedef struct packed {
    candidate_t  best;
    logic [18:0] energy_second;
    logic [5:0]  segment;
    logic [4:0]  centre;
    logic [7:0]  threshold;
  } record_t;

  // a padding leaf never wins, because no sum reaches the most negative value
  localparam candidate_t PADDING = {20'h80000, 20'h00000, 20'h00000, 19'h00000, 4'h0};

  // the farther candidate, in the order 0, -1, +1, -2, +2 ..., takes over only when larger
  function automatic candidate_t pick(candidate_t nearer, candidate_t farther);
    return (farther.peak > nearer.peak) ? farther : nearer;
  endfunction

  function automatic int rank_index(int rank);
    if (rank == 0) begin
      return HALF;
    end else if (rank % 2 == 1) begin
      return HALF - (rank + 1) / 2;
    end else begin
      return HALF + rank / 2;
    end
  endfunction

  // tournament, first half
  candidate_t [2*LEVEL1-1:0] leaf;
  candidate_t [2*LEVEL2-1:0] level1;
  candidate_t [2*LEVEL3-1:0] level2;

  for (genvar rank = 0; rank < 2 * LEVEL1; rank++) begin : g_leaf
    if (rank < LAG_COUNT) begin : g_lag
      localparam int INDEX = rank_index(rank);
      localparam int BELOW = (INDEX > 0) ? INDEX - 1 : INDEX;
      localparam int ABOVE = (INDEX < LAG_COUNT - 1) ? INDEX + 1 : INDEX;

      // the neighbours of an edge lag are never used
      assign leaf[rank] = {snapshot_correlation[INDEX], snapshot_correlation[BELOW],
                           snapshot_correlation[ABOVE], snapshot_energy_first[INDEX], 4'(INDEX)};
    end else begin : g_padding
      assign leaf[rank] = PADDING;
    end
  end

  for (genvar node = 0; node < 2 * LEVEL2; node++) begin : g_level1
    if (node < LEVEL1) begin : g_pick
      assign level1[node] = pick(leaf[2 * node], leaf[2 * node + 1]);
    end else begin : g_padding
      assign level1[node] = PADDING;
    end
  end

  for (genvar node = 0; node < 2 * LEVEL3; node++) begin : g_level2
    if (node < LEVEL2) begin : g_pick
      assign level2[node] = pick(level1[2 * node], level1[2 * node + 1]);
    end else begin : g_padding
      assign level2[node] = PADDING;
    end
  end

  logic                      half_valid;
  candidate_t [2*LEVEL3-1:0] half_best;
  logic [18:0]               half_energy_second;
  logic [1:0]                half_line;
  logic [5:0]                half_segment;
  logic [4:0]                half_centre;
  logic [7:0]                half_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_best <= '0;
      half_energy_second <= '0;
      half_line <= '0;
      half_segment <= '0;
      half_centre <= '0;
      half_threshold <= '0;
    end else begin
      half_valid <= snapshot_valid;
      half_best <= level2;
      half_energy_second <= snapshot_energy_second;
      half_line <= snapshot_line;
      half_segment <= snapshot_segment;
      half_centre <= snapshot_centre;
      half_threshold <= snapshot_threshold;
    end
  end

  // tournament, second half
  candidate_t [1:0] level3;
  candidate_t       winner;

  for (genvar node = 0; node < 2; node++) begin : g_level3
    if (node < LEVEL3) begin : g_pick
      assign level3[node] = pick(half_best[2 * node], half_best[2 * node + 1]);
    end else begin : g_padding
      assign level3[node] = PADDING;
    end
  end

  assign winner = pick(level3[0], level3[1]);

  // slots, one per line
  record_t    slot [4];
  logic [3:0] slot_valid;
  logic       busy;
  logic [4:0] step;
  logic [1:0] serve_line;
  logic       load;
  logic       restart;
  record_t    record;

  assign restart = sample_valid && sample_second && sample_start;
  assign load = slot_valid[serve_line] && (!busy || (step == 5'(LAST_STEP)));
  assign record = slot[serve_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < 4; line++) begin
        slot[line] <= '0;
      end
      slot_valid <= '0;
      serve_line <= '0;
    end else begin
      if (half_valid) begin
        slot[half_line] <= {winner, half_energy_second, half_segment, half_centre, half_threshold};
      end
      for (int line = 0; line < 4; line++) begin
        if (half_valid && (half_line == 2'(line))) begin
          slot_valid[line] <= 1'b1;
        end else if (load && (serve_line == 2'(line))) begin
          slot_valid[line] <= 1'b0;
        end
      end
      if (restart) begin
        serve_line <= '0;
      end else if (load) begin
        serve_line <= serve_line + 2'd1;
      end
    end
  end

  // Checks wait for the first reset, because the state is random before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // slot overrun would mean a result took longer than a segment
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (half_valid) begin
        assert (!slot_valid[half_line]);
      end
    end
  end

  // working registers
  logic [1:0]         work_line;
  logic [5:0]         work_segment;
  logic signed [4:0]  work_centre;
  logic [7:0]         work_threshold;
  logic [3:0]         work_index;
  logic               work_edge;
  logic               work_positive;
  logic [18:0]        work_energy_first;
  logic [18:0]        work_energy_second;
  logic [20:0]        work_den;
  logic signed [20:0] work_difference;

  logic [20:0]        den_full;
  logic signed [20:0] difference_full;

  // den lies in 0 to 2,064,512, so the sum can wrap in 21 bits
  assign den_full = 21'(record.best.peak) * 21'd2 - 21'(record.best.below) - 21'(record.best.above);
  assign difference_full = 21'(record.best.above) - 21'(record.best.below);

  // sequential arithmetic
  logic [18:0]        multiplicand;
  logic [20:0]        multiplier;
  logic [25:0]        partial;
  logic [37:0]        accumulator;
  logic [24:0]        fraction_remainder;
  logic [24:0]        fraction_divisor;
  logic [3:0]         fraction_quotient;
  logic signed [9:0]  lag_raw;
  logic signed [8:0]  lag;
  logic [37:0]        remainder;
  logic [39:0]        divisor_three;
  logic [15:0]        quotient;
  logic               saturate;
  logic [15:0]        threshold_square;

  // fraction and lag
  logic [19:0]        difference_magnitude;
  logic signed [4:0]  fraction;
  logic signed [8:0]  lag_clamped;
  logic [8:0]         lag_magnitude;
  logic [4:0]         centre_magnitude;
  logic signed [4:0]  centre_next;

  // |Cp - Cm| <= 1,032,256 fits 20 bits
  assign difference_magnitude = work_difference[20] ? 20'(-work_difference) : work_difference[19:0];

  always_comb begin
    if (work_edge || (work_den == 21'd0)) begin
      fraction = 5'sd0;
    end else if (work_difference[20]) begin
      fraction = -$signed({1'b0, fraction_quotient});
    end else begin
      fraction = $signed({1'b0, fraction_quotient});
    end

    if (lag_raw > 10'sd192) begin
      lag_clamped = 9'sd192;
    end else if (lag_raw < -10'sd192) begin
      lag_clamped = -9'sd192;
    end else begin
      lag_clamped = 9'(lag_raw);
    end

    lag_magnitude = lag_clamped[8] ? 9'(-lag_clamped) : 9'(lag_clamped);
    centre_magnitude = 5'((lag_magnitude + 9'd8) >> 4);
    centre_next = lag_clamped[8] ? -$signed(centre_magnitude) : $signed(centre_magnitude);
  end

  // radix-4 quotient digit, against the divisor E1 E2 held in the accumulator
  logic [39:0]        scaled;
  logic signed [40:0] less_one;
  logic signed [40:0] less_two;
  logic signed [40:0] less_three;
  logic [25:0]        fraction_less;

  assign scaled = {remainder, 2'b00};
  assign less_one = $signed({1'b0, scaled}) - $signed({3'b000, accumulator});
  assign less_two = $signed({1'b0, scaled}) - $signed({2'b00, accumulator, 1'b0});
  assign less_three = $signed({1'b0, scaled}) - $signed({1'b0, divisor_three});
  assign fraction_less = {1'b0, fraction_remainder} - {1'b0, fraction_divisor};

  // the chosen remainder stays below E1 E2 < 2^38 while the division is valid
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (busy && (step >= 5'd8) && (step <= 5'd15) && work_positive && !saturate) begin
        if (!less_three[40]) begin
          assert (less_three[39:38] == 2'd0);
        end else if (!less_two[40]) begin
          assert (less_two[39:38] == 2'd0);
        end else if (!less_one[40]) begin
          assert (less_one[39:38] == 2'd0);
        end
      end
    end
  end

  // final decision
  logic       segment_weak;
  logic [7:0] segment_quality;

  always_comb begin
    if (!work_positive) begin
      segment_weak = 1'b1;
      segment_quality = 8'd0;
    end else if (saturate) begin
      segment_weak = 1'b0;
      segment_quality = 8'd255;
    end else begin
      segment_weak = (quotient < threshold_square);
      segment_quality = quotient[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      work_line <= '0;
      work_segment <= '0;
      work_centre <= '0;
      work_threshold <= '0;
      work_index <= '0;
      work_edge <= 1'b0;
      work_positive <= 1'b0;
      work_energy_first <= '0;
      work_energy_second <= '0;
      work_den <= '0;
      work_difference <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      partial <= '0;
      accumulator <= '0;
      fraction_remainder <= '0;
      fraction_divisor <= '0;
      fraction_quotient <= '0;
      lag_raw <= '0;
      lag <= '0;
      remainder <= '0;
      divisor_three <= '0;
      quotient <= '0;
      saturate <= 1'b0;
      threshold_square <= '0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        step <= '0;
        work_line <= serve_line;
        work_segment <= record.segment;
        work_centre <= record.centre;
        work_threshold <= record.threshold;
        work_index <= record.best.index;
        work_edge <= (record.best.index == 4'd0) || (record.best.index == 4'(LAG_COUNT - 1));
        work_positive <= (record.best.peak > 20'sd0);
        work_energy_first <= record.best.energy;
        work_energy_second <= record.energy_second;
        work_den <= den_full;
        work_difference <= difference_full;
        multiplicand <= record.best.peak[18:0];
        multiplier <= {2'b00, record.best.peak[18:0]};
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'(LAST_STEP)) begin
          busy <= 1'b0;
        end

        // multiplier passes, top chunk first: C x C in steps 0 to 2, E1 x E2 in 3 to 5,
        // T x T[6:0] in 7
        partial <= multiplicand * multiplier[20:14];
        if (step == 5'd2) begin
          multiplicand <= work_energy_first;
          multiplier <= {2'b00, work_energy_second};
        end else if (step == 5'd6) begin
          multiplicand <= 19'(work_threshold);
          multiplier <= {work_threshold[6:0], 14'd0};
        end else begin
          multiplier <= multiplier << 7;
        end
        if ((step == 5'd1) || (step == 5'd4)) begin
          accumulator <= 38'(partial);
        end else if ((step >= 5'd2) && (step <= 5'd6)) begin
          accumulator <= (accumulator << 7) + 38'(partial);
        end
        if (step == 5'd4) begin
          remainder <= accumulator;
        end

        // fraction rha(8 (Cp - Cm) / den), as floor((16 |Cp - Cm| + den) / (2 den))
        if (step == 5'd0) begin
          fraction_remainder <= {1'b0, difference_magnitude, 4'd0} + 25'(work_den);
          fraction_divisor <= {work_den, 4'd0};
          fraction_quotient <= '0;
        end else if (step <= 5'd4) begin
          if (!fraction_less[25]) begin
            fraction_remainder <= fraction_less[24:0];
            fraction_quotient <= {fraction_quotient[2:0], 1'b1};
          end else begin
            fraction_quotient <= {fraction_quotient[2:0], 1'b0};
          end
          fraction_divisor <= fraction_divisor >> 1;
        end
        if (step == 5'd5) begin
          lag_raw <= (10'(work_centre) + 10'(work_index) - 10'(HALF)) * 10'sd16 + 10'(fraction);
        end
        if (step == 5'd6) begin
          lag <= lag_clamped;
        end

        // Q = floor(65536 C^2 / (E1 E2)), two bits a step
        if (step == 5'd7) begin
          saturate <= (remainder >= accumulator);
          divisor_three <= {1'b0, accumulator, 1'b0} + 40'(accumulator);
          quotient <= '0;
        end else if (step >= 5'd8 && step <= 5'd15) begin
          if (!less_three[40]) begin
            remainder <= less_three[37:0];
            quotient <= {quotient[13:0], 2'd3};
          end else if (!less_two[40]) begin
            remainder <= less_two[37:0];
            quotient <= {quotient[13:0], 2'd2};
          end else if (!less_one[40]) begin
            remainder <= less_one[37:0];
            quotient <= {quotient[13:0], 2'd1};
          end else begin
            remainder <= scaled[37:0];
            quotient <= {quotient[13:0], 2'd0};
          end
        end
        if (step == 5'd8) begin
          threshold_square <= 16'(partial) + (work_threshold[7] ? {1'b0, work_threshold, 7'd0} : 16'd0);
        end
      end
    end
  end

  // centre feedback for segment s + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_line <= '0;
      centre_segment <= '0;
      centre_value <= '0;
    end else begin
      centre_valid <= busy && (step == 5'd6) && (work_segment <= 6'd61);
      if (busy && (step == 5'd6)) begin
        centre_line <= work_line;
        centre_segment <= work_segment + 6'd2;
        centre_value <= centre_next;
      end
    end
  end

  // north port and combination side
  logic finish;

  assign finish = busy && (step == 5'(LAST_STEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_valid <= 1'b0;
      dp_weak <= 1'b0;
      dp_line <= '0;
      dp_segment <= '0;
      dp_lag <= '0;
      dp_quality <= '0;
      event_weak <= 1'b0;
      result_valid <= 1'b0;
      result_line <= '0;
      result_segment <= '0;
      result_combined_lag <= '0;
    end else begin
      dp_valid <= finish;
      event_weak <= finish && segment_weak;
      result_valid <= finish;
      if (finish) begin
        dp_weak <= segment_weak;
        dp_line <= work_line;
        dp_segment <= work_segment;
        dp_lag <= lag;
        dp_quality <= segment_quality;
        result_line <= work_line;
        result_segment <= work_segment;
        result_combined_lag <= segment_weak ? 9'(work_centre * 16) : lag;
      end
    end
  end

endmodule
