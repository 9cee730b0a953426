// Reduced first-pulse samples of one line around the current second-pulse depth
//
// The window holds the LAG_COUNT samples that the line's next second-pulse sample needs
// (entry 0 is depth n - c - H), and shifts by one after each sample, taking its new last entry
// from a two-entry queue that the fetches keep ahead. The shadow is filled one entry at a time
// with the window and queue of the next segment, and replaces both when the current segment's
// last sample has been used. A preload fills it twice, for segments 0 and 1 on centre 0.

module lag_window #(
  parameter int LAG_COUNT = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                shift,

  input  logic                      preload,
  input  logic                      consume,
  input  logic                      consume_last,
  input  logic                      centre_valid,
  input  logic [5:0]                centre_segment,
  input  logic [4:0]                centre_value,

  output logic                      fetch_request,
  output logic [10:0]               fetch_depth,
  input  logic                      fetch_grant,
  input  logic [15:0]               fetch_data,

  output logic [LAG_COUNT-1:0][7:0] window,
  output logic [4:0]                window_centre
);

  localparam int HALF = (LAG_COUNT - 1) / 2;

  // A fetch takes five edges, and the line's next sample can come four edges after this one,
  // so the queue runs two entries ahead.
  localparam int AHEAD = 2;
  localparam int DEPTH = LAG_COUNT + AHEAD;

  // a segment shifts 31 new depths into the window, AHEAD of them with the shadow
  localparam int SEGMENT_FETCHES = 31 - AHEAD;

  // entries hold the sign in bit 7 and the magnitude in bits 6:0
  logic [7:0]         queue [AHEAD];
  logic [1:0]         queue_count;
  logic [1:0]         queue_reserved;
  logic [4:0]         live_remaining;
  logic signed [12:0] live_fetch;
  logic [4:0]         live_centre;
  logic               live_ready;
  logic [7:0]         shadow [DEPTH];
  logic [3:0]         shadow_count;
  logic [3:0]         shadow_remaining;
  logic signed [12:0] shadow_fetch;
  logic [4:0]         shadow_centre;
  logic               swap_pending;
  logic               preload_next;
  logic               epoch;

  // fetch choice, live queue first
  logic               want_live;
  logic               want_shadow;
  logic signed [12:0] next_depth;
  logic               in_range;
  logic               issue;

  assign want_live = live_ready && (queue_reserved != 2'(AHEAD)) && (live_remaining != 5'd0);
  assign want_shadow = (shadow_remaining != 4'd0);
  assign next_depth = want_live ? live_fetch : shadow_fetch;
  assign in_range = (next_depth[12:11] == 2'b00);
  assign fetch_request = (want_live || want_shadow) && in_range;
  assign fetch_depth = next_depth[10:0];
  assign issue = (want_live || want_shadow) && (!in_range || fetch_grant);

  // returns, three edges in the store and one in the reducer
  logic [2:0] return_valid;
  logic [2:0] return_live;
  logic [2:0] return_zero;
  logic [2:0] return_epoch;
  logic       append_valid;
  logic       append_live;
  logic       append_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_live <= '0;
      return_zero <= '0;
      return_epoch <= '0;
      append_valid <= 1'b0;
      append_live <= 1'b0;
      append_epoch <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], issue};
      return_live <= {return_live[1:0], want_live};
      return_zero <= {return_zero[1:0], !in_range};
      return_epoch <= {return_epoch[1:0], epoch};
      append_valid <= return_valid[2];
      append_live <= return_live[2];
      append_epoch <= return_epoch[2];
    end
  end

  logic [6:0] reduced_magnitude;
  logic       reduced_negative;

  sample_reducer u_reducer (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample    (return_zero[2] ? 16'd0 : fetch_data),
    .shift     (shift),
    .magnitude (reduced_magnitude),
    .negative  (reduced_negative)
  );

  logic [7:0] reduced;
  logic       append_to_live;
  logic       append_to_shadow;

  assign reduced = {reduced_negative, reduced_magnitude};
  assign append_to_live = append_valid && append_live && (append_epoch == epoch);
  assign append_to_shadow = append_valid && !append_live && (append_epoch == epoch);

  // segment change
  logic advance;
  logic swap;

  assign advance = consume && !consume_last;
  assign swap = (shadow_count == 4'(DEPTH)) && ((consume && consume_last) || swap_pending);

  // window and queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < LAG_COUNT; entry++) begin
        window[entry] <= '0;
      end
    end else if (swap) begin
      for (int entry = 0; entry < LAG_COUNT; entry++) begin
        window[entry] <= shadow[entry];
      end
    end else if (advance) begin
      for (int entry = 0; entry < LAG_COUNT - 1; entry++) begin
        window[entry] <= window[entry + 1];
      end
      window[LAG_COUNT - 1] <= queue[0];
    end
  end

  logic [1:0] append_slot;

  assign append_slot = queue_count - {1'b0, advance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < AHEAD; entry++) begin
        queue[entry] <= '0;
      end
    end else if (swap) begin
      for (int entry = 0; entry < AHEAD; entry++) begin
        queue[entry] <= shadow[LAG_COUNT + entry];
      end
    end else begin
      if (advance) begin
        for (int entry = 0; entry < AHEAD - 1; entry++) begin
          queue[entry] <= queue[entry + 1];
        end
      end
      for (int entry = 0; entry < AHEAD; entry++) begin
        if (append_to_live && (append_slot == 2'(entry))) begin
          queue[entry] <= reduced;
        end
      end
    end
  end

  // shadow entries shift in at the far end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        shadow[entry] <= '0;
      end
    end else if (append_to_shadow) begin
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        shadow[entry] <= shadow[entry + 1];
      end
      shadow[DEPTH - 1] <= reduced;
    end
  end

  // control
  logic signed [12:0] centre_start;

  assign centre_start = $signed({1'b0, centre_segment, 5'd0}) - 13'($signed(centre_value)) - 13'(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_reserved <= '0;
      live_remaining <= '0;
      live_fetch <= '0;
      live_centre <= '0;
      live_ready <= 1'b0;
      shadow_count <= '0;
      shadow_remaining <= '0;
      shadow_fetch <= '0;
      shadow_centre <= '0;
      swap_pending <= 1'b0;
      preload_next <= 1'b0;
      epoch <= 1'b0;
    end else if (preload) begin
      queue_count <= '0;
      queue_reserved <= '0;
      live_remaining <= '0;
      live_ready <= 1'b0;
      shadow_count <= '0;
      shadow_remaining <= 4'(DEPTH);
      shadow_fetch <= -13'(HALF);
      shadow_centre <= '0;
      swap_pending <= 1'b1;
      preload_next <= 1'b1;
      epoch <= !epoch;
    end else if (swap) begin
      queue_count <= 2'(AHEAD);
      queue_reserved <= 2'(AHEAD);
      live_remaining <= 5'(SEGMENT_FETCHES);
      live_fetch <= shadow_fetch;
      live_centre <= shadow_centre;
      live_ready <= 1'b1;
      swap_pending <= 1'b0;
      epoch <= !epoch;

      // after the preload's segment 0, the shadow takes segment 1 on centre 0
      shadow_count <= '0;
      if (preload_next) begin
        shadow_remaining <= 4'(DEPTH);
        shadow_fetch <= 13'(32 - HALF);
        shadow_centre <= '0;
        preload_next <= 1'b0;
      end
    end else begin
      queue_count <= queue_count + {1'b0, append_to_live} - {1'b0, advance};
      queue_reserved <= queue_reserved + {1'b0, issue && want_live} - {1'b0, advance};
      if (issue && want_live) begin
        live_fetch <= live_fetch + 13'sd1;
        live_remaining <= live_remaining - 5'd1;
      end
      if (consume && consume_last) begin
        swap_pending <= 1'b1;
        live_ready <= 1'b0;
      end

      if (centre_valid) begin
        shadow_count <= '0;
        shadow_remaining <= 4'(DEPTH);
        shadow_fetch <= centre_start;
        shadow_centre <= centre_value;
      end else begin
        if (append_to_shadow) begin
          shadow_count <= shadow_count + 4'd1;
        end
        if (issue && !want_live) begin
          shadow_fetch <= shadow_fetch + 13'sd1;
          shadow_remaining <= shadow_remaining - 4'd1;
        end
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

  // a sample may use the window only when it is complete, and a centre only lands in a free shadow
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (consume) begin
        assert (live_ready && !swap_pending);
      end
      if (advance) begin
        assert (queue_count != 2'd0);
      end
      if (centre_valid) begin
        assert (!swap_pending && !swap);
      end
    end
  end

  assign window_centre = live_centre;

endmodule
