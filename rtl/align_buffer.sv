// Second-pulse buffer, first-pulse delay copy and lag queues of the combined pulse.
// Second-pulse samples are paired per line into a circle of 64 words per line, and the words
// from the delay bus go to the same addresses of the other macro. We count what each line has
// stored and hold the input before it could overwrite a word that the combiner may still read.
// Once the pulse has left the east edge and all of its delay words and lags are in, every
// per-pulse count clears for the next pulse.
module align_buffer (
  input  logic              clk,
  input  logic              rst_n,

  // accepted-sample bus
  input  logic              sample_valid,
  input  logic              sample_second,
  input  logic              sample_start,
  input  logic [1:0]        sample_line,
  input  logic [10:0]       sample_depth,
  input  logic [15:0]       sample_data,
  input  logic              second_end,
  input  logic [13:0]       second_count,
  output logic              second_start_ready,
  output logic              second_sample_ready,

  // first-pulse delay copy
  input  logic              delay_valid,
  input  logic [1:0]        delay_line,
  input  logic [9:0]        delay_pair,
  input  logic [31:0]       delay_data,

  // combined lags
  input  logic              result_valid,
  input  logic [1:0]        result_line,
  input  logic [5:0]        result_segment,
  input  logic [8:0]        result_combined_lag,

  output logic              status_active,

  // to and from combiner_out
  output logic              pulse_clear,
  output logic [3:0][10:0]  second_pairs,
  output logic              second_complete,
  output logic [6:0]        combined_rows,
  output logic [3:0][10:0]  first_pairs,
  output logic [6:0]        lag_rows,
  output logic [3:0]        lag_head_valid,
  output logic [3:0][8:0]   lag_head,
  input  logic [3:0]        lag_take,
  input  logic              second_read_enable,
  input  logic [7:0]        second_read_address,
  output logic [31:0]       second_read_data,
  input  logic              first_read_enable,
  input  logic [7:0]        first_read_address,
  output logic [31:0]       first_read_data,
  input  logic [6:0]        issue_row,
  input  logic              east_done
);

  // A write of pair P replaces pair P - 64 of its line. The combiner never reads below word
  // 16 * issue_row - 7 again (lag -192 at the row's first depth), so P must stay below
  // 16 * issue_row + 57.
  localparam int PAIR_LEAD = 57;

  // Pulse state
  logic        active;
  logic        accept;
  logic [13:0] received;
  logic [13:0] received_next;
  logic        ending;
  logic [13:0] final_count;
  logic        done;

  assign accept = sample_valid && sample_second;
  assign received_next = received + 14'(accept);

  // Second-pulse pairing and flush
  logic [3:0][15:0] held_sample;
  logic [3:0]       held;
  logic             flush;
  logic [1:0]       flush_line;
  logic             pair_write;
  logic [1:0]       pair_line;
  logic [31:0]      pair_word;
  logic [10:0]      pair_index;

  always_comb begin
    flush_line = 2'd0;
    for (int line = 3; line >= 0; line--) begin
      if (held[line]) begin
        flush_line = 2'(line);
      end
    end
  end

  assign flush = ending && !second_complete && (held != 4'b0);

  always_comb begin
    pair_write = 1'b0;
    pair_line = sample_line;
    pair_word = {sample_data, held_sample[sample_line]};
    if (accept && sample_depth[0]) begin
      pair_write = 1'b1;
    end else if (flush) begin
      pair_write = 1'b1;
      pair_line = flush_line;
      pair_word = {16'd0, held_sample[flush_line]};
    end
  end

  assign pair_index = second_pairs[pair_line];

  always_ff @(posedge clk) begin
    if (accept && !sample_depth[0]) begin
      held_sample[sample_line] <= sample_data;
    end
  end

  // Macro port registers
  logic        second_write_enable;
  logic [7:0]  second_write_address;
  logic [31:0] second_write_data;
  logic        second_read_enable_q;
  logic [7:0]  second_read_address_q;
  logic [31:0] second_macro_data;
  logic        first_write_enable;
  logic [7:0]  first_write_address;
  logic [31:0] first_write_data;
  logic        first_read_enable_q;
  logic [7:0]  first_read_address_q;
  logic [31:0] first_macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_write_enable <= 1'b0;
      second_read_enable_q <= 1'b0;
      first_write_enable <= 1'b0;
      first_read_enable_q <= 1'b0;
    end else begin
      second_write_enable <= pair_write;
      second_read_enable_q <= second_read_enable;
      first_write_enable <= delay_valid;
      first_read_enable_q <= first_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    second_write_address <= {pair_line, pair_index[5:0]};
    second_write_data <= pair_word;
    second_read_address_q <= second_read_address;
    first_write_address <= {delay_line, delay_pair[5:0]};
    first_write_data <= delay_data;
    first_read_address_q <= first_read_address;
  end

  sram_tp_256x32 u_align_second (
    .clk           (clk),
    .write_enable  (second_write_enable),
    .write_address (second_write_address),
    .write_data    (second_write_data),
    .read_enable   (second_read_enable_q),
    .read_address  (second_read_address_q),
    .read_data     (second_macro_data)
  );

  sram_tp_256x32 u_align_first (
    .clk           (clk),
    .write_enable  (first_write_enable),
    .write_address (first_write_address),
    .write_data    (first_write_data),
    .read_enable   (first_read_enable_q),
    .read_address  (first_read_address_q),
    .read_data     (first_macro_data)
  );

  // Read data registers, straight from the macro outputs
  always_ff @(posedge clk) begin
    second_read_data <= second_macro_data;
    first_read_data <= first_macro_data;
  end

  // Lag queues of four entries per line. No sample beyond depth 32 * issue_row + 113 is taken,
  // which keeps the lags of every line within three segments of its own.
  logic [8:0]      lag_entry [4][4];
  logic [3:0][6:0] lag_written;
  logic [3:0][6:0] lag_read;
  logic [6:0]      result_slot;

  assign result_slot = lag_written[result_line];

  always_ff @(posedge clk) begin
    if (result_valid) begin
      lag_entry[result_line][result_slot[1:0]] <= result_combined_lag;
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_lag_head
    logic [6:0] head_slot;

    assign head_slot = lag_read[line];
    assign lag_head_valid[line] = lag_written[line] != lag_read[line];
    assign lag_head[line] = lag_entry[line][head_slot[1:0]];
  end

  assign lag_rows = lag_written[3];

  // End of the pulse
  logic [3:0] line_settled;

  for (genvar line = 0; line < 4; line++) begin : g_settled
    logic [13:0] complete_segments;

    assign complete_segments = (final_count + 14'd3 - 14'(line)) >> 7;
    assign line_settled[line] = first_pairs[line] == second_pairs[line] && 14'(lag_written[line]) == complete_segments;
  end

  assign combined_rows = final_count[13:7];
  assign done = active && second_complete && east_done && (line_settled == 4'hf) && !pulse_clear;

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      received <= '0;
      held <= '0;
      ending <= 1'b0;
      final_count <= '0;
      second_pairs <= '0;
      second_complete <= 1'b0;
      first_pairs <= '0;
      lag_written <= '0;
      lag_read <= '0;
      pulse_clear <= 1'b0;
      second_start_ready <= 1'b1;
      second_sample_ready <= 1'b1;
      status_active <= 1'b0;
    end else if (pulse_clear) begin
      active <= 1'b0;
      received <= '0;
      held <= '0;
      ending <= 1'b0;
      final_count <= '0;
      second_pairs <= '0;
      second_complete <= 1'b0;
      first_pairs <= '0;
      lag_written <= '0;
      lag_read <= '0;
      pulse_clear <= 1'b0;
      second_start_ready <= 1'b1;
      second_sample_ready <= 1'b1;
      status_active <= 1'b0;
    end else begin
      pulse_clear <= done;

      // pulse start and sample count
      if (accept && sample_start) begin
        active <= 1'b1;
        second_start_ready <= 1'b0;
      end
      received <= received_next;
      second_sample_ready <= {1'b0, received_next[13:3]} < 12'({issue_row, 4'd0} + PAIR_LEAD);

      // pairing
      if (accept && !sample_depth[0]) begin
        held[sample_line] <= 1'b1;
      end
      if (pair_write) begin
        second_pairs[pair_line] <= pair_index + 11'd1;
        held[pair_line] <= 1'b0;
      end

      // end of input
      if (second_end) begin
        ending <= 1'b1;
        final_count <= second_count;
      end
      if (ending && !flush) begin
        second_complete <= 1'b1;
      end

      // delay copy
      if (delay_valid) begin
        first_pairs[delay_line] <= first_pairs[delay_line] + 11'd1;
      end

      // lag queues
      if (result_valid) begin
        lag_written[result_line] <= result_slot + 7'd1;
      end
      for (int line = 0; line < 4; line++) begin
        if (lag_take[line]) begin
          lag_read[line] <= lag_read[line] + 7'd1;
        end
      end

      // STATUS bit 1
      if (accept && sample_start) begin
        status_active <= 1'b1;
      end else if (east_done) begin
        status_active <= 1'b0;
      end
    end
  end

  // Checks start after the first reset, because the flops hold random values until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Interface assumptions
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (accept && sample_start) begin
        assert (second_start_ready && !active);
      end
      if (accept && !sample_start) begin
        assert (second_sample_ready && active && !ending);
      end
      if (result_valid) begin
        assert (result_segment == result_slot[5:0]);
        assert (result_slot - lag_read[result_line] < 7'd4);
      end
      if (accept) begin
        assert (sample_line == received[1:0] && sample_depth == received[12:2]);
      end
      if (second_end) begin
        assert (second_count == received_next && !ending);
      end
      if (delay_valid) begin
        assert ({1'b0, delay_pair} == first_pairs[delay_line]);
      end
    end
  end

endmodule
