// West port: sample capture, pulse framing, skid buffer and the accepted-sample bus
//
// Every west sample is captured as it arrives with the settings of that edge, and judged in the
// next cycle as part of a first pulse, a combined second pulse or nothing, so the pulse state never
// waits. Samples that go on the bus then pass a two-entry skid buffer and the bus register, where a
// combined second pulse's bf_start sample waits until the previous combined pulse has left, and
// bf_ready falls behind it. The west stops a combined second pulse before a sample that the
// second-pulse buffer could not take without the east edge moving on, so no second-pulse sample
// ever waits on the bus ahead of a later pulse; a bf_start at the pins is never stopped. The
// events and the drop of bf_ready are decided from the west pins at the accepting edge itself,
// through a few gates between the pins and the bf_ready flop. The events then wait one cycle in
// flops of their own next to the west pins.

module stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_events_n,

  input  logic [15:0] bf_data,
  input  logic        bf_valid,
  input  logic        bf_start,
  input  logic        bf_second,
  output logic        bf_ready,

  input  logic        settings_enable,
  input  logic [3:0]  settings_shift,
  input  logic [7:0]  settings_threshold,

  input  logic        second_start_ready,
  input  logic        second_sample_ready,
  input  logic [6:0]  issue_row,

  output logic        sample_valid,
  output logic        sample_second,
  output logic        sample_start,
  output logic [1:0]  sample_line,
  output logic [10:0] sample_depth,
  output logic [15:0] sample_data,
  output logic        second_end,
  output logic [13:0] second_count,
  output logic [3:0]  pulse_shift,
  output logic [7:0]  pulse_threshold,
  output logic [3:0]  first_shift,

  output logic        first_stored,
  output logic        start_waiting,
  output logic        event_transmit,
  output logic        event_orphan,
  output logic        event_framing
);

  typedef enum logic [1:0] {
    KIND_DISCARD,
    KIND_FIRST,
    KIND_COMBINED
  } kind_t;

  typedef struct packed {
    logic        sample;
    logic        ending;
    logic        second;
    logic        start;
    logic [1:0]  line;
    logic [10:0] depth;
    logic [15:0] data;
    logic [13:0] count;
  } item_t;

  // capture
  logic        capture_valid;
  logic [15:0] capture_data;
  logic        capture_start;
  logic        capture_second;
  logic        capture_enable;
  logic [3:0]  capture_shift;
  logic [7:0]  capture_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
      capture_start <= 1'b0;
      capture_second <= 1'b0;
      capture_enable <= 1'b0;
      capture_shift <= '0;
      capture_threshold <= '0;
    end else begin
      capture_valid <= bf_valid && bf_ready;
      capture_data <= bf_data;
      capture_start <= bf_start;
      capture_second <= bf_second;
      capture_enable <= settings_enable;
      capture_shift <= settings_shift;
      capture_threshold <= settings_threshold;
    end
  end

  // classification
  logic        in_progress;
  kind_t       kind;
  logic [12:0] position;
  logic [7:0]  first_threshold;
  kind_t       start_kind;
  logic        begins;
  logic        continues;
  logic        pulse_last;
  logic        stored_next;
  item_t       item;
  logic        item_valid;

  always_comb begin
    if (!capture_enable) begin
      start_kind = KIND_DISCARD;
    end else if (!capture_second) begin
      start_kind = KIND_FIRST;
    end else if (first_stored) begin
      start_kind = KIND_COMBINED;
    end else begin
      start_kind = KIND_DISCARD;
    end
  end

  assign begins = capture_valid && capture_start;
  assign continues = capture_valid && !capture_start && in_progress;
  assign pulse_last = (position == 13'd8191);


  always_comb begin
    item = '0;
    item.data = capture_data;
    if (begins) begin
      item.sample = (start_kind != KIND_DISCARD);
      item.second = (start_kind == KIND_COMBINED);
      item.start = 1'b1;

      // a combined pulse cut short by this start
      item.ending = in_progress && (kind == KIND_COMBINED);
      item.count = {1'b0, position};
    end else if (continues) begin
      item.sample = (kind != KIND_DISCARD);
      item.second = (kind == KIND_COMBINED);
      item.line = position[1:0];
      item.depth = position[12:2];
      item.ending = pulse_last && (kind == KIND_COMBINED);
      item.count = 14'd8192;
    end
  end

  assign item_valid = item.sample || item.ending;

  // state after the captured sample, which the sample at the pins will find
  logic        in_progress_next;
  kind_t       kind_next;
  logic [12:0] position_next;

  assign in_progress_next = begins || (in_progress && !(continues && pulse_last));
  assign kind_next = begins ? start_kind : kind;
  assign position_next = begins ? 13'd1 : (continues ? position + 13'd1 : position);

  always_comb begin
    if (begins) begin
      stored_next = 1'b0;
    end else if (continues && pulse_last && (kind == KIND_FIRST)) begin
      stored_next = 1'b1;
    end else begin
      stored_next = first_stored;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_progress <= 1'b0;
      kind <= KIND_DISCARD;
      position <= '0;
      first_stored <= 1'b0;
      first_shift <= '0;
      first_threshold <= '0;
      pulse_shift <= '0;
      pulse_threshold <= '0;
    end else begin
      first_stored <= stored_next;
      position <= position_next;
      if (begins) begin
        in_progress <= 1'b1;
        kind <= start_kind;
        if (start_kind == KIND_FIRST) begin
          first_shift <= capture_shift;
          first_threshold <= capture_threshold;
        end
        if (start_kind == KIND_COMBINED) begin
          pulse_shift <= first_shift;
          pulse_threshold <= first_threshold;
        end
      end else if (continues && pulse_last) begin
        in_progress <= 1'b0;
      end
    end
  end

  // Event flops sit in the register file's reset domain, so that an event accepted right before
  // rst_n takes effect is still counted, and the pins reach no further than these flops.
  logic accept_start;

  assign accept_start = bf_valid && bf_ready && bf_start;

  always_ff @(posedge clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      event_transmit <= 1'b0;
      event_orphan <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_transmit <= accept_start && bf_second && settings_enable && stored_next;
      event_orphan <= accept_start && bf_second && settings_enable && !stored_next;
      event_framing <= accept_start && in_progress_next;
    end
  end

  // bus register, where a second-pulse sample waits for the combination side
  logic  bus_loaded;
  logic  bus_sample;
  logic  bus_end;
  logic  bus_allowed;
  logic  bus_free;
  item_t skid [2];
  logic [1:0] skid_count;

  assign bus_allowed = !sample_second || (sample_start ? second_start_ready : second_sample_ready);
  assign bus_free = !bus_loaded || bus_allowed;
  assign sample_valid = bus_loaded && bus_sample && bus_allowed;
  assign second_end = bus_loaded && bus_end && bus_allowed;

  // skid buffer
  logic       pop;
  logic       push;
  logic [1:0] push_slot;
  logic [1:0] skid_count_next;
  item_t      bus_next;

  assign pop = bus_free && (skid_count != 2'd0);
  assign push = item_valid && !(bus_free && (skid_count == 2'd0));
  assign push_slot = skid_count - {1'b0, pop};
  assign skid_count_next = skid_count - {1'b0, pop} + {1'b0, push};
  assign bus_next = (skid_count != 2'd0) ? skid[0] : item;

  // a combined start that finds the previous pulse still leaving holds bf_ready low until it is on the bus
  logic start_arrives;
  logic start_leaves;
  logic start_waiting_next;

  assign start_arrives = accept_start && bf_second && settings_enable && stored_next && !second_start_ready;
  assign start_leaves = sample_valid && sample_start && sample_second;
  assign start_waiting_next = start_arrives || (start_waiting && !start_leaves);

  // Room in the second-pulse buffer. align_buffer takes the second-pulse sample of index n (from 0)
  // while n / 8 < 16 x issue_row + 57, and issue_row only grows within a pulse. second_room, set at
  // edge E - 1, says that the sample that edge E + 1 may accept still fits: its index is at most
  // position_next + 2, position_next counting the samples up to the one captured at E - 1. A start
  // accepted at E - 1 begins a new count. The west stops only while the pulse that continues at
  // the pins is a combined second pulse, and never before a bf_start.
  logic        second_room;
  logic [13:0] room_index;
  logic        west_stop;

  assign room_index = 14'(position_next) + 14'd2;
  assign west_stop = in_progress_next && (kind_next == KIND_COMBINED) && !second_room && !(bf_valid && bf_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid[0] <= '0;
      skid[1] <= '0;
      skid_count <= 2'd0;
      start_waiting <= 1'b0;
      second_room <= 1'b1;
      bf_ready <= 1'b0;
    end else begin
      if (pop) begin
        skid[0] <= skid[1];
      end
      if (push && (push_slot == 2'd0)) begin
        skid[0] <= item;
      end
      if (push && (push_slot == 2'd1)) begin
        skid[1] <= item;
      end
      skid_count <= skid_count_next;
      start_waiting <= start_waiting_next;
      second_room <= accept_start || ({1'b0, room_index[13:3]} < 12'({issue_row, 4'd0} + 11'd57));
      bf_ready <= (skid_count_next == 2'd0) && !start_waiting_next && !west_stop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_loaded <= 1'b0;
      bus_sample <= 1'b0;
      bus_end <= 1'b0;
      sample_second <= 1'b0;
      sample_start <= 1'b0;
      sample_line <= '0;
      sample_depth <= '0;
      sample_data <= '0;
      second_count <= '0;
    end else if (bus_free) begin
      bus_loaded <= (skid_count != 2'd0) || item_valid;
      bus_sample <= bus_next.sample;
      bus_end <= bus_next.ending;
      sample_second <= bus_next.second;
      sample_start <= bus_next.start;
      sample_line <= bus_next.line;
      sample_depth <= bus_next.depth;
      sample_data <= bus_next.data;
      second_count <= bus_next.count;
    end
  end

endmodule
