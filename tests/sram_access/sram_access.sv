// SRAM access check, bound into wagtail_tb
//
// Every enabled cycle of the ten macros must be one that the memory schedule asks for, and
// every write must carry the right samples. README.rst lists what is checked and what is not.

`define STORE_PINS(instance) '{wagtail_tb.dut.u_pulse_store.instance.u_macro.A_MEN, \
  wagtail_tb.dut.u_pulse_store.instance.u_macro.A_WEN, int'(wagtail_tb.dut.u_pulse_store.instance.u_macro.A_ADDR), \
  wagtail_tb.dut.u_pulse_store.instance.u_macro.A_DIN}
`define WRITE_PINS(instance) '{wagtail_tb.dut.u_align_buffer.instance.u_macro.A_MEN && \
  wagtail_tb.dut.u_align_buffer.instance.u_macro.A_WEN, 1'b1, int'(wagtail_tb.dut.u_align_buffer.instance.u_macro.A_ADDR), \
  wagtail_tb.dut.u_align_buffer.instance.u_macro.A_DIN}
`define READ_PINS(instance) '{wagtail_tb.dut.u_align_buffer.instance.u_macro.B_MEN && \
  wagtail_tb.dut.u_align_buffer.instance.u_macro.B_REN, 1'b0, int'(wagtail_tb.dut.u_align_buffer.instance.u_macro.B_ADDR), \
  32'h0}

module sram_access_check;
  import wagtail_model_pkg::round_half_away;

  localparam int LINES = 4;
  localparam int DEPTHS = 2048;
  localparam int PAIRS = DEPTHS / 2;
  localparam int SEGMENTS = 64;
  localparam int HALF = 3;
  localparam int CENTRE_LIMIT = 12;
  localparam int NO_CENTRE = 99;
  localparam int PRINTED_ERRORS = 20;

  // No latency is specified for these accesses, so the bounds are the bench's own, counted in edges
  // with bf_ready high. A pair must be written or read within its bound after its sample is accepted.
  localparam int WRITE_SLACK = 12;
  localparam int DELAY_SLACK = 12;
  localparam int COPY_SLACK = 16;
  localparam int END_GRACE = 16;
  localparam int DRAIN_GRACE = 512;
  localparam int CENTRE_SLACK = 32;

  typedef enum {NO_PULSE, FIRST_PULSE, COMBINED_PULSE, DISCARDED_PULSE} pulse_kind_t;

  typedef struct {
    bit enable;
    bit write;
    int address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    int line;
    int word;
    logic [31:0] data;
    logic [31:0] care;
    longint due;
    bit required;
  } expected_t;

  typedef struct {
    int line;
    int word;
    int depth;
    int last;
    longint moment;
  } late_read_t;

  typedef struct {
    bit valid;
    int pulse;
    int pair;
  } content_t;

  initial
    if (wagtail_tb.dut.LAG_COUNT != 2 * HALF + 1)
      $fatal(1, "sram_access_check: HALF is set for LAG_COUNT %0d", 2 * HALF + 1);

  // Pins before the edge's register updates
  access_t store_pins[2 * LINES];
  access_t buffer_write_pins;
  access_t buffer_read_pins;
  access_t copy_write_pins;
  access_t copy_read_pins;

  always @(posedge wagtail_tb.clk) begin
    store_pins[0] = `STORE_PINS(u_store_l0_even);
    store_pins[1] = `STORE_PINS(u_store_l0_odd);
    store_pins[2] = `STORE_PINS(u_store_l1_even);
    store_pins[3] = `STORE_PINS(u_store_l1_odd);
    store_pins[4] = `STORE_PINS(u_store_l2_even);
    store_pins[5] = `STORE_PINS(u_store_l2_odd);
    store_pins[6] = `STORE_PINS(u_store_l3_even);
    store_pins[7] = `STORE_PINS(u_store_l3_odd);
    buffer_write_pins = `WRITE_PINS(u_align_second);
    buffer_read_pins = `READ_PINS(u_align_second);
    copy_write_pins = `WRITE_PINS(u_align_first);
    copy_read_pins = `READ_PINS(u_align_first);
  end

  // Input stream
  pulse_kind_t pulse_kind = NO_PULSE;
  int samples_in = 0;
  bit first_stored = 1'b0;
  logic [15:0] first_incoming[LINES][DEPTHS];
  logic [15:0] first_kept[LINES][DEPTHS];
  logic [15:0] first_samples[LINES][DEPTHS];
  logic [15:0] second_samples[LINES][DEPTHS];
  int line_depth[LINES];
  int drain_depth[LINES];
  int pulse_id = 0;
  longint combined_end = -1;
  bit combined_short = 1'b0;
  longint ready_edges = 0;

  // Results and east progress of each combined pulse
  int result_lag[int][LINES][SEGMENTS];
  bit result_weak[int][LINES][SEGMENTS];
  bit result_known[int][LINES][SEGMENTS];
  int pulse_depths[int][LINES];
  bit pulse_ended[int];
  int east_expected[int];
  int east_sent[int];
  int east_queue[$];

  // Accesses still owed, and buffer contents
  expected_t store_writes_due[$];
  expected_t delay_reads_due[$];
  expected_t buffer_writes_due[$];
  expected_t copy_writes_due[$];
  late_read_t late_reads[$];
  content_t buffer_content[256];
  content_t copy_content[256];
  int buffer_reads[longint];
  int copy_reads[longint];

  // Tallies
  int errors = 0;
  int store_write_count = 0;
  int store_read_count = 0;
  int delay_read_count = 0;
  int window_read_count = 0;
  int drain_read_count = 0;
  int preload_read_count = 0;
  int late_read_count = 0;
  int centre_lead_most = 0;
  int buffer_write_count = 0;
  int buffer_read_count = 0;
  int copy_write_count = 0;
  int copy_read_count = 0;
  int copy_reread_count = 0;
  int closed_pulses = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("SRAM ACCESS ERROR at edge %0d (%s): %s", wagtail_tb.cycle, wagtail_tb.phase, message);
  endfunction

  function automatic longint pair_key(int pulse, int line, int pair);
    return (longint'(pulse) * LINES + line) * PAIRS + pair;
  endfunction

  function automatic int floor_div(int numerator, int denominator);
    return numerator >= 0 ? numerator / denominator : -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic string pulse_name(pulse_kind_t kind);
    case (kind)
      FIRST_PULSE: return "first pulse";
      COMBINED_PULSE: return "combined pulse";
      DISCARDED_PULSE: return "discarded pulse";
      default: return "no pulse";
    endcase
  endfunction

  // Search centres
  function automatic int centre(int pulse, int line, int segment);
    if (segment < 2)
      return 0;
    if (!result_known[pulse][line][segment - 2])
      return NO_CENTRE;
    return int'(round_half_away(longint'(result_lag[pulse][line][segment - 2]), 16));
  endfunction

  function automatic int combined_whole(int pulse, int line, int segment);
    int lag = result_weak[pulse][line][segment] ? 16 * centre(pulse, line, segment) : result_lag[pulse][line][segment];
    return lag >>> 4;
  endfunction

  // Window spans
  function automatic bit word_in(int word, int low, int high);
    return (2 * word + 1 >= low) && (2 * word <= high);
  endfunction

  // A window for depths first to last also holds the depth just used and the read-ahead. With
  // no centre known yet, the loose form allows any centre the search can give.
  function automatic bit window_holds(int word, int first, int last, int centre_value, int ahead, bit loose);
    if (centre_value == NO_CENTRE)
      return loose && word_in(word, first - CENTRE_LIMIT - HALF - 1, last + CENTRE_LIMIT + HALF + ahead);
    return word_in(word, first - centre_value - HALF - 1, last - centre_value + HALF + ahead);
  endfunction

  // The live window, the old one at a segment boundary, and the shadow of the next segment
  function automatic bit window_wants(int line, int word, int depth, int last, bit loose);
    int segment = depth / 32 > SEGMENTS - 1 ? SEGMENTS - 1 : depth / 32;
    if (window_holds(word, depth, last, centre(pulse_id, line, segment), 3, loose))
      return 1'b1;
    if (depth % 32 == 0 && segment >= 1 &&
        window_holds(word, depth, depth, centre(pulse_id, line, segment - 1), 3, loose))
      return 1'b1;
    if (segment + 1 < SEGMENTS &&
        window_holds(word, 32 * (segment + 1), 32 * (segment + 1), centre(pulse_id, line, segment + 1), 4, loose))
      return 1'b1;
    return 1'b0;
  endfunction

  // The shadow reload takes its centre a few edges before dp_valid shows the result it comes
  // from. A read that only an unknown centre explains is held until that result is in.
  function automatic bit window_allows(int line, int word, int depth, int last, longint moment);
    if (window_wants(line, word, depth, last, 1'b0))
      return 1'b1;
    if (window_wants(line, word, depth, last, 1'b1)) begin
      late_reads.push_back('{line, word, depth, last, moment});
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void judge_late_reads(longint moment);
    for (int index = late_reads.size() - 1; index >= 0; index--) begin
      late_read_t read = late_reads[index];
      if (window_wants(read.line, read.word, read.depth, read.last, 1'b0)) begin
        late_read_count++;
        if (moment - read.moment > centre_lead_most)
          centre_lead_most = int'(moment - read.moment);
        late_reads.delete(index);
      end else if (!window_wants(read.line, read.word, read.depth, read.last, 1'b1)) begin
        report_error($sformatf("store line %0d word %0d read at edge %0d is outside the window of the centre that came later",
                               read.line, read.word, read.moment));
        late_reads.delete(index);
      end else if (moment > read.moment + CENTRE_SLACK) begin
        report_error($sformatf("store line %0d word %0d read at edge %0d, and no result gave its centre by edge %0d",
                               read.line, read.word, read.moment, moment));
        late_reads.delete(index);
      end
    end
  endfunction

  // Segments 0 and 1 on centre 0
  function automatic bit preload_wants(int word);
    return word_in(word, -HALF - 1, HALF + 3) || word_in(word, 32 - HALF - 1, 32 + HALF + 4);
  endfunction

  // Pulse store
  function automatic void check_store(longint moment);
    for (int macro = 0; macro < 2 * LINES; macro++) begin
      int line;
      int word;
      int found;
      if (!store_pins[macro].enable)
        continue;
      line = macro / 2;
      word = 2 * store_pins[macro].address + macro % 2;
      found = -1;

      if (store_pins[macro].write) begin
        store_write_count++;
        foreach (store_writes_due[index])
          if (found < 0 && store_writes_due[index].line == line && store_writes_due[index].word == word)
            found = index;
        if (found < 0) begin
          report_error($sformatf("store line %0d word %0d written with no first-pulse pair to write", line, word));
          continue;
        end
        if (store_pins[macro].data !== store_writes_due[found].data)
          report_error($sformatf("store line %0d word %0d written with %08h, expected %08h", line, word,
                                 store_pins[macro].data, store_writes_due[found].data));
        store_writes_due.delete(found);
        continue;
      end

      store_read_count++;
      foreach (delay_reads_due[index])
        if (found < 0 && delay_reads_due[index].line == line && delay_reads_due[index].word == word)
          found = index;
      if (found >= 0) begin
        delay_read_count++;
        delay_reads_due.delete(found);
      end else if ((pulse_kind == COMBINED_PULSE || (combined_end >= 0 && moment <= combined_end + END_GRACE)) &&
                   window_allows(line, word, line_depth[line], line_depth[line], moment)) begin
        window_read_count++;
      end else if (pulse_kind != COMBINED_PULSE && combined_short && moment <= combined_end + DRAIN_GRACE &&
                   window_allows(line, word, drain_depth[line], 32 * (drain_depth[line] / 32) + 31, moment)) begin
        drain_read_count++;
      end else if (((pulse_kind == FIRST_PULSE && samples_in > 4 * 64) || (pulse_kind == NO_PULSE && first_stored)) &&
                   preload_wants(word)) begin
        preload_read_count++;
      end else begin
        report_error($sformatf("store line %0d %0s macro read at address %0d (word %0d, depths %0d and %0d), which no schedule asks for (%0s, %0d samples in)",
                               line, macro % 2 ? "odd" : "even", store_pins[macro].address, word, 2 * word, 2 * word + 1,
                               pulse_name(pulse_kind), samples_in));
      end
    end
  endfunction

  // Second-pulse buffer and delay copy
  function automatic void match_write(ref expected_t due[$], input access_t pins, ref content_t content[256],
                                      input string name);
    int found = -1;
    foreach (due[index])
      if (found < 0 && 64 * due[index].line + due[index].word % 64 == pins.address)
        found = index;
    if (found < 0) begin
      report_error($sformatf("%s written at address %0d with no pair to write", name, pins.address));
      return;
    end
    if ((pins.data & due[found].care) !== (due[found].data & due[found].care))
      report_error($sformatf("%s pair %0d of line %0d written with %08h, expected %08h", name, due[found].word,
                             due[found].line, pins.data, due[found].data));
    content[pins.address] = '{1'b1, pulse_id, due[found].word};
    due.delete(found);
  endfunction

  function automatic void count_read(access_t pins, ref content_t content[256], ref int reads[longint],
                                     input string name);
    int line = pins.address / 64;
    if (!content[pins.address].valid) begin
      report_error($sformatf("%s read at address %0d before any write", name, pins.address));
      return;
    end
    if (!east_expected.exists(content[pins.address].pulse) && content[pins.address].pulse != pulse_id) begin
      report_error($sformatf("%s read at address %0d, which holds pair %0d of a finished pulse", name, pins.address,
                             content[pins.address].pair));
      return;
    end
    reads[pair_key(content[pins.address].pulse, line, content[pins.address].pair)]++;
  endfunction

  function automatic void check_buffers();
    if (buffer_write_pins.enable) begin
      buffer_write_count++;
      match_write(buffer_writes_due, buffer_write_pins, buffer_content, "second-pulse buffer");
    end
    if (copy_write_pins.enable) begin
      copy_write_count++;
      match_write(copy_writes_due, copy_write_pins, copy_content, "delay copy");
    end
    if (buffer_read_pins.enable) begin
      buffer_read_count++;
      count_read(buffer_read_pins, buffer_content, buffer_reads, "second-pulse buffer");
    end
    if (copy_read_pins.enable) begin
      copy_read_count++;
      count_read(copy_read_pins, copy_content, copy_reads, "delay copy");
    end
  endfunction

  // Reads of a pulse, once its last east sample is out. Each segment's tap window takes 19 words
  // from its combined lag. A segment that was never sent may still have been fetched.
  function automatic void close_pulse(int pulse);
    int rows = east_expected[pulse] / 128;
    closed_pulses++;
    for (int line = 0; line < LINES; line++) begin
      int least[PAIRS];
      int most[PAIRS];
      int pairs_in = pulse_depths[pulse][line] / 2;
      foreach (least[pair]) begin
        least[pair] = 0;
        most[pair] = 0;
      end

      for (int segment = 0; segment < SEGMENTS; segment++) begin
        int base;
        bit sent = segment < rows;
        if (!sent && !result_known[pulse][line][segment])
          continue;
        base = floor_div(32 * segment + combined_whole(pulse, line, segment) - 2, 2);
        for (int pair = base; pair <= base + 18; pair++) begin
          if (pair < 0 || pair >= PAIRS || 2 * pair >= pulse_depths[pulse][line])
            continue;
          most[pair]++;
          if (sent && pair < pairs_in)
            least[pair]++;
        end
      end

      for (int pair = 0; pair < PAIRS; pair++) begin
        longint key = pair_key(pulse, line, pair);
        int reads = buffer_reads.exists(key) ? buffer_reads[key] : 0;
        int copies = copy_reads.exists(key) ? copy_reads[key] : 0;
        if (reads < least[pair] || reads > most[pair])
          report_error($sformatf("second-pulse buffer: pair %0d of line %0d read %0d times, expected %0d%s", pair, line,
                                 reads, least[pair], most[pair] != least[pair] ? $sformatf(" to %0d", most[pair]) : ""));
        if (pair < 16 * rows ? (copies < 1 || copies > 2) : copies != 0)
          report_error($sformatf("delay copy: pair %0d of line %0d read %0d times, expected %0s", pair, line, copies,
                                 pair < 16 * rows ? "1 or 2" : "none"));
        if (copies == 2)
          copy_reread_count++;
        buffer_reads.delete(key);
        copy_reads.delete(key);
      end
    end
  endfunction

  function automatic void close_finished_pulses();
    while (east_queue.size() > 0 && pulse_ended[east_queue[0]] && east_sent[east_queue[0]] == east_expected[east_queue[0]]) begin
      int pulse = east_queue.pop_front();
      close_pulse(pulse);
      east_expected.delete(pulse);
    end
  endfunction

  // Pulse ends
  function automatic void end_combined(longint moment);
    int rows = samples_in / 128;
    pulse_ended[pulse_id] = 1'b1;
    east_expected[pulse_id] = samples_in == 8192 ? 8192 : 128 * rows;
    for (int line = 0; line < LINES; line++)
      pulse_depths[pulse_id][line] = line_depth[line];

    // The unpaired last sample of a short pulse may be flushed into the buffer, or not.
    for (int line = 0; line < LINES; line++)
      if (line_depth[line] % 2 == 1) begin
        int pair = line_depth[line] / 2;
        buffer_writes_due.push_back('{line, pair, {16'h0, second_samples[line][2 * pair]}, 32'h0000_FFFF,
                                      ready_edges + END_GRACE, 1'b0});
      end

    combined_end = moment;
    combined_short = samples_in != 8192;
    drain_depth = line_depth;
  endfunction

  function automatic void end_pulse(longint moment);
    if (pulse_kind == FIRST_PULSE && samples_in == 8192) begin
      first_kept = first_incoming;
      first_stored = 1'b1;
    end

    // The last pair of a first pulse cut short by a new start need not be written.
    if (pulse_kind == FIRST_PULSE && samples_in != 8192)
      foreach (store_writes_due[index])
        store_writes_due[index].required = 1'b0;

    if (pulse_kind == COMBINED_PULSE)
      end_combined(moment);
    pulse_kind = NO_PULSE;
  endfunction

  function automatic void start_pulse(bit second, bit enable, longint moment);
    bit had_first = first_stored;
    if (pulse_kind != NO_PULSE)
      end_pulse(moment);
    first_stored = 1'b0;
    samples_in = 0;

    if (!enable || (second && !had_first)) begin
      pulse_kind = DISCARDED_PULSE;
    end else if (!second) begin
      pulse_kind = FIRST_PULSE;
    end else begin
      pulse_kind = COMBINED_PULSE;
      pulse_id++;
      first_samples = first_kept;
      foreach (line_depth[line])
        line_depth[line] = 0;
      pulse_ended[pulse_id] = 1'b0;
      east_sent[pulse_id] = 0;
      east_queue.push_back(pulse_id);
      combined_end = -1;
    end
  endfunction

  // Accesses each accepted sample asks for
  function automatic void take_sample(logic [15:0] data, bit start, bit second, bit enable, longint moment);
    int line;
    int depth;
    if (start)
      start_pulse(second, enable, moment);
    if (pulse_kind == NO_PULSE)
      return;
    line = samples_in % LINES;
    depth = samples_in / LINES;
    samples_in++;

    if (pulse_kind == FIRST_PULSE) begin
      first_incoming[line][depth] = data;
      if (depth % 2 == 1)
        store_writes_due.push_back('{line, depth / 2, {data, first_incoming[line][depth - 1]}, 32'hFFFF_FFFF,
                                     ready_edges + WRITE_SLACK, 1'b1});
    end

    if (pulse_kind == COMBINED_PULSE) begin
      second_samples[line][depth] = data;
      line_depth[line]++;
      if (depth % 2 == 0) begin
        delay_reads_due.push_back('{line, depth / 2, 32'h0, 32'h0, ready_edges + DELAY_SLACK, 1'b1});
        copy_writes_due.push_back('{line, depth / 2, {first_samples[line][depth + 1], first_samples[line][depth]},
                                    32'hFFFF_FFFF, ready_edges + COPY_SLACK, 1'b1});
      end else begin
        buffer_writes_due.push_back('{line, depth / 2, {data, second_samples[line][depth - 1]}, 32'hFFFF_FFFF,
                                      ready_edges + WRITE_SLACK, 1'b1});
      end
    end

    if (samples_in == 8192)
      end_pulse(moment);
  endfunction

  function automatic void expire(ref expected_t due[$], input string name);
    for (int index = due.size() - 1; index >= 0; index--)
      if (due[index].due < ready_edges) begin
        if (due[index].required)
          report_error($sformatf("%s: word %0d of line %0d not accessed in time", name, due[index].word, due[index].line));
        due.delete(index);
      end
  endfunction

  // rst_n clears the datapath and the stored first pulse
  function automatic void forget_all();
    pulse_kind = NO_PULSE;
    samples_in = 0;
    first_stored = 1'b0;
    store_writes_due.delete();
    delay_reads_due.delete();
    buffer_writes_due.delete();
    copy_writes_due.delete();
    late_reads.delete();
    foreach (buffer_content[address]) begin
      buffer_content[address].valid = 1'b0;
      copy_content[address].valid = 1'b0;
    end
    buffer_reads.delete();
    copy_reads.delete();
    east_queue.delete();
    east_expected.delete();
    combined_end = -1;
    combined_short = 1'b0;
    pulse_id++;
  endfunction

  function automatic bit any_enabled();
    foreach (store_pins[macro])
      if (store_pins[macro].enable)
        return 1'b1;
    return buffer_write_pins.enable || buffer_read_pins.enable || copy_write_pins.enable || copy_read_pins.enable;
  endfunction

  // Judged half a cycle after each edge, once the bench has taken it
  always @(negedge wagtail_tb.clk) begin
    longint moment = wagtail_tb.cycle;
    if (wagtail_tb.checks_on) begin
      if (wagtail_tb.bf_ready)
        ready_edges++;

      if (wagtail_tb.core_held(moment)) begin
        if (any_enabled())
          report_error("SRAM enabled during rst_n");
        if (moment == wagtail_tb.core_window.low_edge + 2)
          forget_all();
      end else begin
        check_store(moment);
        check_buffers();
      end
      expire(store_writes_due, "store write");
      expire(delay_reads_due, "delay-copy read");
      expire(buffer_writes_due, "second-pulse buffer write");
      expire(copy_writes_due, "delay copy write");

      if (wagtail_tb.dp_valid && !wagtail_tb.core_held(moment)) begin
        result_lag[pulse_id][wagtail_tb.dp_line][wagtail_tb.dp_segment] = int'($signed(wagtail_tb.dp_lag));
        result_weak[pulse_id][wagtail_tb.dp_line][wagtail_tb.dp_segment] = wagtail_tb.dp_weak;
        result_known[pulse_id][wagtail_tb.dp_line][wagtail_tb.dp_segment] = 1'b1;
      end
      if (wagtail_tb.hf_valid && wagtail_tb.hf_ready && !wagtail_tb.core_held(moment) && east_queue.size() > 0)
        east_sent[east_queue[0]]++;

      foreach (wagtail_tb.actions[index])
        if (wagtail_tb.actions[index].kind == wagtail_tb.WEST_ACTION && wagtail_tb.actions[index].moment == moment &&
            !wagtail_tb.actions[index].in_reset)
          take_sample(wagtail_tb.actions[index].data, wagtail_tb.actions[index].start, wagtail_tb.actions[index].second,
                      wagtail_tb.actions[index].value[0], moment);

      judge_late_reads(moment);
      close_finished_pulses();
    end
  end

  // A read still waiting for its centre, or a pulse whose reads were never counted, is an error.
  final begin
    if (late_reads.size() > 0)
      report_error($sformatf("%0d store reads still wait for their centre", late_reads.size()));
    if (east_queue.size() > 0)
      report_error($sformatf("%0d combined pulses never finished, so their buffer reads were not counted", east_queue.size()));
    $display("SRAM ACCESS %s %s: %0d errors; store %0d writes, %0d reads (%0d delay copy, %0d window, %0d after a short pulse, %0d preload, %0d judged once their centre came, up to %0d edges later); second-pulse buffer %0d writes, %0d reads; delay copy %0d writes, %0d reads, %0d pairs read twice; %0d pulses closed",
             errors == 0 ? "PASS" : "FAIL", wagtail_tb.test_name, errors, store_write_count, store_read_count,
             delay_read_count, window_read_count, drain_read_count, preload_read_count, late_read_count, centre_lead_most,
             buffer_write_count, buffer_read_count, copy_write_count, copy_read_count, copy_reread_count, closed_pulses);
  end

endmodule

`undef STORE_PINS
`undef WRITE_PINS
`undef READ_PINS

bind wagtail_tb sram_access_check u_sram_access ();
