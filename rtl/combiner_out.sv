// Issues the combined pulse in stream order, at most one sample per cycle, and sends it east.
// Each line has two banks of four second-pulse words. One serves the segment being issued and
// slides by a word every two samples, and the other is filled for the next segment as soon as
// that segment's lag is known. A sample issues when its row's lags are known, its bank holds its
// taps, its first-pulse word is stored and the east buffer has a credit, so hf_ready never
// stalls the interpolator and summer.
module combiner_out (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // from and to align_buffer
  input  logic              pulse_clear,
  input  logic [3:0][10:0]  second_pairs,
  input  logic              second_complete,
  input  logic [6:0]        combined_rows,
  input  logic [3:0][10:0]  first_pairs,
  input  logic [6:0]        lag_rows,
  input  logic [3:0]        lag_head_valid,
  input  logic [3:0][8:0]   lag_head,
  output logic [3:0]        lag_take,
  output logic              second_read_enable,
  output logic [7:0]        second_read_address,
  input  logic [31:0]       second_read_data,
  output logic              first_read_enable,
  output logic [7:0]        first_read_address,
  input  logic [31:0]       first_read_data,
  output logic [6:0]        issue_row,
  output logic              east_done,

  // east port
  output logic [16:0]       hf_data,
  output logic              hf_valid,
  output logic              hf_start,
  input  logic              hf_ready
);

  // A segment whose first tap is at depth b = 32s + I - 2 reads words floor(b / 2) to
  // floor((b + 36) / 2), which is always 19 words.
  localparam logic [4:0] SEGMENT_WORDS = 5'd19;

  // With hf_ready high a credit comes back seven cycles after its issue, so the buffer's
  // eight entries and the output flops give nine credits and a margin of two.
  localparam int BUFFER_DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'(BUFFER_DEPTH + 1);

  // Bank state, bank index {line, segment parity}
  logic [7:0]             bank_active;
  logic [7:0][2:0]        bank_count;
  logic [7:0][1:0]        bank_head;
  logic [7:0]             bank_offset;
  logic [7:0][11:0]       bank_fetch;
  logic [7:0][4:0]        bank_remaining;
  logic [7:0][3:0]        bank_phase;
  logic [31:0]            bank_word [8][4];
  logic [3:0][6:0]        next_segment;
  logic [3:0]             current_parity;

  // Issue position, line in bits 1:0 and depth in bits 12:2
  logic [13:0] position;
  logic [1:0]  issue_line;
  logic [10:0] issue_depth;
  logic [2:0]  issue_bank;
  logic        issue;

  assign issue_line = position[1:0];
  assign issue_depth = position[12:2];
  assign issue_bank = {issue_line, position[7]};
  assign issue_row = position[13:7];

  // Bank assignment, one per line and cycle
  logic [7:0]       assign_bank;
  logic [3:0][11:0] assign_base;

  for (genvar line = 0; line < 4; line++) begin : g_assign
    logic [2:0]        target;
    logic signed [4:0] integer_lag;

    assign target = {2'(line), next_segment[line][0]};
    assign integer_lag = 5'($signed(lag_head[line]) >>> 4);
    assign assign_base[line] = {next_segment[line][5:0], 5'd0} + 12'($signed(integer_lag)) - 12'd2;
    assign lag_take[line] = lag_head_valid[line] && !bank_active[target] && !next_segment[line][6] && !pulse_clear;

    for (genvar parity = 0; parity < 2; parity++) begin : g_bank
      assign assign_bank[2 * line + parity] = lag_take[line] && next_segment[line][0] == 1'(parity);
    end
  end

  // Fetch tags, stage 2 meets the read data register
  logic [2:0]      fetch_valid;
  logic [2:0][2:0] fetch_bank;
  logic [2:0]      fetch_zero;

  // Fetch requests
  logic [7:0]      request;
  logic [7:0]      zero_word;
  logic [7:0][2:0] in_flight;

  for (genvar bank = 0; bank < 8; bank++) begin : g_request
    localparam int LINE = bank / 2;

    logic signed [11:0] word;
    logic               below;
    logic               beyond;
    logic               unreceived;
    logic               available;

    assign in_flight[bank] = 3'(fetch_valid[0] && fetch_bank[0] == 3'(bank)) + 3'(fetch_valid[1] && fetch_bank[1] == 3'(bank)) + 3'(fetch_valid[2] && fetch_bank[2] == 3'(bank));

    assign word = $signed(bank_fetch[bank]);
    assign below = word < 0;
    assign beyond = word >= 12'sd1024;
    assign unreceived = word >= $signed({1'b0, second_pairs[LINE]});
    assign zero_word[bank] = below || unreceived;
    assign available = below || beyond || !unreceived || second_complete;
    assign request[bank] = bank_active[bank] && bank_remaining[bank] != 5'd0 && bank_count[bank] + in_flight[bank] < 3'd4 && available && !pulse_clear;
  end

  // Port B arbitration. Banks being issued go first, because after a shift the word must be
  // granted within four cycles to keep the line at full rate. Banks being filled for the next
  // segment come second. Within each group the line that issues next goes first.
  logic [7:0] ordered;
  logic       grant;
  logic [2:0] grant_bank;

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      logic [1:0] line;
      line = issue_line + 2'(rank);
      ordered[rank] = request[{line, current_parity[line]}];
      ordered[rank + 4] = request[{line, !current_parity[line]}];
    end
    grant = ordered != 8'd0;
    grant_bank = 3'd0;
    for (int rank = 7; rank >= 0; rank--) begin
      logic [1:0] line;
      line = issue_line + 2'(rank % 4);
      if (ordered[rank]) begin
        grant_bank = {line, current_parity[line] ^ (rank >= 4)};
      end
    end
  end

  logic [11:0] grant_fetch;

  assign grant_fetch = bank_fetch[grant_bank];
  assign second_read_enable = grant && !zero_word[grant_bank];
  assign second_read_address = {grant_bank[2:1], grant_fetch[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= {fetch_bank[1:0], grant_bank};
    fetch_zero <= {fetch_zero[1:0], zero_word[grant_bank]};
  end

  // Word arriving from port B
  logic [7:0]  append;
  logic [31:0] append_data;

  assign append_data = fetch_zero[2] ? 32'd0 : second_read_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_append
    assign append[bank] = fetch_valid[2] && fetch_bank[2] == 3'(bank) && bank_active[bank];
  end

  // Issue rule
  logic       bank_ready;
  logic       row_ready;
  logic       first_ready;
  logic       start_ready;
  logic [3:0] line_ready;
  logic [3:0] credits;

  // The pulse starts once all four lines hold their first taps, and at full rate not before
  // cycle 221 after its first sample. Every later row then gets its four lags and windows in
  // time as long as each lag comes at most 85 cycles after its segment's last sample. The
  // count starts when line 0's first pair is stored, five cycles after the first sample.
  localparam logic [7:0] START_CYCLES = 8'd216;

  logic [7:0] start_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_timer <= '0;
    end else if (pulse_clear) begin
      start_timer <= '0;
    end else if (second_pairs[0] != 11'd0 && start_timer != START_CYCLES) begin
      start_timer <= start_timer + 8'd1;
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_start
    assign line_ready[line] = bank_active[2 * line] && bank_count[2 * line] >= 3'd3 + 3'(bank_offset[2 * line]);
  end

  assign bank_ready = bank_active[issue_bank] && bank_count[issue_bank] >= 3'd3 + 3'(bank_offset[issue_bank]);
  assign row_ready = position[13:7] < lag_rows;
  assign first_ready = first_pairs[issue_line] > {1'b0, issue_depth[10:1]};
  assign start_ready = position != 14'd0 || (line_ready == 4'hf && start_timer == START_CYCLES);
  assign issue = bank_ready && row_ready && first_ready && start_ready && credits != 4'd0 && !pulse_clear;

  // Bank updates. A bank is a circle of four words from bank_head, and a shift only moves
  // the head, so each word register loads nothing but arriving words.
  logic [7:0] shift;
  logic [7:0] finish;

  for (genvar bank = 0; bank < 8; bank++) begin : g_update
    logic [1:0] slot;

    assign shift[bank] = issue && issue_bank == 3'(bank) && bank_offset[bank];
    assign finish[bank] = issue && issue_bank == 3'(bank) && issue_depth[4:0] == 5'd31;
    assign slot = bank_head[bank] + bank_count[bank][1:0];

    for (genvar word = 0; word < 4; word++) begin : g_word
      always_ff @(posedge clk) begin
        if (append[bank] && slot == 2'(word)) begin
          bank_word[bank][word] <= append_data;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_state
    localparam int LINE = bank / 2;

    logic [11:0] base;

    assign base = assign_base[LINE];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_active[bank] <= 1'b0;
        bank_count[bank] <= '0;
        bank_head[bank] <= '0;
        bank_offset[bank] <= 1'b0;
        bank_fetch[bank] <= '0;
        bank_remaining[bank] <= '0;
        bank_phase[bank] <= '0;
      end else if (pulse_clear) begin
        bank_active[bank] <= 1'b0;
        bank_count[bank] <= '0;
      end else if (assign_bank[bank]) begin
        bank_active[bank] <= 1'b1;
        bank_count[bank] <= '0;
        bank_offset[bank] <= base[0];
        bank_fetch[bank] <= 12'($signed(base) >>> 1);
        bank_remaining[bank] <= SEGMENT_WORDS;
        bank_phase[bank] <= lag_head[LINE][3:0];
      end else if (finish[bank]) begin
        bank_active[bank] <= 1'b0;
        bank_count[bank] <= '0;
      end else begin
        bank_count[bank] <= bank_count[bank] - 3'(shift[bank]) + 3'(append[bank]);
        bank_head[bank] <= bank_head[bank] + 2'(shift[bank]);
        if (issue && issue_bank == 3'(bank)) begin
          bank_offset[bank] <= !bank_offset[bank];
        end
        if (grant && grant_bank == 3'(bank)) begin
          bank_fetch[bank] <= bank_fetch[bank] + 12'd1;
          bank_remaining[bank] <= bank_remaining[bank] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_segment <= '0;
      current_parity <= '0;
      position <= '0;
    end else if (pulse_clear) begin
      next_segment <= '0;
      current_parity <= '0;
      position <= '0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        if (lag_take[line]) begin
          next_segment[line] <= next_segment[line] + 7'd1;
        end
        if (finish[2 * line] || finish[2 * line + 1]) begin
          current_parity[line] <= !current_parity[line];
        end
      end
      if (issue) begin
        position <= position + 14'd1;
      end
    end
  end

  // Taps of the issued sample, rotated from the bank head and offset
  logic [7:0][15:0]  window;
  logic [2:0]        rotation;
  logic [255:0]      doubled;
  logic [7:0][15:0]  rotated;
  logic [5:0][15:0]  taps;

  for (genvar word = 0; word < 4; word++) begin : g_window
    assign window[2 * word] = bank_word[issue_bank][word][15:0];
    assign window[2 * word + 1] = bank_word[issue_bank][word][31:16];
  end

  assign rotation = {bank_head[issue_bank], bank_offset[issue_bank]};
  assign doubled = {window, window};
  assign rotated = 128'(doubled >> {rotation, 4'd0});
  assign taps = rotated[5:0];

  logic        interpolated_valid;
  logic [15:0] interpolated;

  interpolator u_interpolator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (issue),
    .in_taps    (taps),
    .in_phase   (bank_phase[issue_bank]),
    .out_valid  (interpolated_valid),
    .out_sample (interpolated)
  );

  // Sideband beside the interpolator, stage 0 reads the first-pulse word
  logic [3:0] side_valid;
  logic [3:0] side_start;
  logic [3:0] side_half;
  logic [1:0] side_line;
  logic [5:0] side_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= '0;
      side_start <= '0;
    end else begin
      side_valid <= {side_valid[2:0], issue};
      side_start <= {side_start[2:0], issue && position == 14'd0};
    end
  end

  always_ff @(posedge clk) begin
    side_half <= {side_half[2:0], issue_depth[0]};
    side_line <= issue_line;
    side_pair <= issue_depth[6:1];
  end

  assign first_read_enable = side_valid[0];
  assign first_read_address = {side_line, side_pair};

  // Summer
  logic [15:0] first_sample;
  logic [16:0] sum;

  assign first_sample = side_half[3] ? first_read_data[31:16] : first_read_data[15:0];
  assign sum = {first_sample[15], first_sample} + {interpolated[15], interpolated};

  // East buffer and output flops
  logic [17:0]                   buffer_entry [BUFFER_DEPTH];
  logic [17:0]                   buffer_head;
  logic [2:0]                    buffer_write;
  logic [2:0]                    buffer_read;
  logic [3:0]                    buffer_count;
  logic                          load;
  logic                          pop;
  logic                          accepted;

  assign load = !hf_valid || hf_ready;
  assign pop = load && buffer_count != 4'd0;
  assign accepted = hf_valid && hf_ready;
  assign buffer_head = buffer_entry[buffer_read];

  always_ff @(posedge clk) begin
    if (side_valid[3]) begin
      buffer_entry[buffer_write] <= {side_start[3], sum};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      credits <= CREDITS;
      hf_valid <= 1'b0;
      hf_start <= 1'b0;
      hf_data <= '0;
    end else begin
      if (side_valid[3]) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + 4'(side_valid[3]) - 4'(pop);
      credits <= credits - 4'(issue) + 4'(accepted);
      if (load) begin
        hf_valid <= pop;
        hf_start <= pop && buffer_head[17];
        hf_data <= pop ? buffer_head[16:0] : 17'd0;
      end
    end
  end

  assign east_done = second_complete && position == {combined_rows, 7'd0} && credits == CREDITS;

  // Checks start after the first reset, because the flops hold random values until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Pipeline checks
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (interpolated_valid == side_valid[3]);
      assert (!(side_valid[3] && buffer_count == 4'(BUFFER_DEPTH) && !pop));
      for (int bank = 0; bank < 8; bank++) begin
        if (assign_bank[bank]) begin
          assert (in_flight[bank] == 3'd0);
        end
      end
    end
  end

endmodule
