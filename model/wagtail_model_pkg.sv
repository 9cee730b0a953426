// Wagtail-PIC reference model, transaction level and bit-exact to the interface specification
package wagtail_model_pkg;

  import interpolator_coefficients_pkg::*;

  // Issue waits, in clk edges
  localparam int ROW_WAIT = 7;
  localparam int SEGMENT_WAIT = 14;
  localparam int PAIR_WAIT = 13;

  typedef struct {
    logic [16:0] data;
    bit          start;
    int          position;       // in the combined pulse
    int          pair_position;  // second-pulse sample that completes its last pair, -1 for none
    int          segment_wait;   // edges after its segment's result when it starts the segment, else 0
  } east_sample_t;

  typedef struct {
    int line;
    int segment;
    int lag;      // 1/16 sample, -192 to +192
    bit is_weak;  // "weak" is a keyword since IEEE 1800-2009
    int quality;  // 0 to 255
  } north_result_t;

  // Stream format
  localparam int LINES = 4;
  localparam int DEPTHS = 2048;
  localparam int SEGMENT_DEPTHS = 32;
  localparam int SEGMENTS = DEPTHS / SEGMENT_DEPTHS;
  localparam int PULSE_SAMPLES = LINES * DEPTHS;
  localparam int ROW_SAMPLES = LINES * SEGMENT_DEPTHS;

  localparam int LAG_LIMIT = 192;
  localparam bit [31:0] SETTINGS_RESET = 32'h0066_0801;

  // Registers
  localparam bit [15:0] ID_CODE = 16'h5750;
  localparam bit [7:0] REVISION = 8'h03;
  localparam int COUNTER_LIMIT = 'hFFFF;

  // Counters in the order of the COUNTER_CLEAR bits
  localparam int TRANSMITS_COUNTER = 0;
  localparam int WEAK_COUNTER = 1;
  localparam int FRAMING_COUNTER = 2;
  localparam int ORPHANS_COUNTER = 3;

  typedef enum {
    NO_PULSE,
    FIRST_PULSE,
    COMBINED_PULSE,
    DISCARDED_PULSE
  } pulse_kind_t;

  // rha(numerator / denominator) for a positive denominator
  function automatic longint round_half_away(longint numerator, longint denominator);
    longint magnitude = numerator < 0 ? -numerator : numerator;
    longint rounded = (2 * magnitude + denominator) / (2 * denominator);
    return numerator < 0 ? -rounded : rounded;
  endfunction

  // Edge from which an east sample after its pulse's first is issuable, given the edges of its row's
  // line 3 result, its own segment's result and the acceptance of its last pair
  function automatic longint issuable_edge(east_sample_t sample, longint row_edge, longint segment_edge,
                                           longint pair_edge);
    longint issuable = row_edge + longint'(ROW_WAIT);
    longint segment_ready = segment_edge + longint'(sample.segment_wait);
    longint pair_ready = pair_edge + longint'(PAIR_WAIT);
    if (sample.segment_wait > 0 && segment_ready > issuable)
      issuable = segment_ready;
    if (sample.pair_position >= 0 && pair_ready > issuable)
      issuable = pair_ready;
    return issuable;
  endfunction

  function automatic bit [31:0] id_word(int lag_count);
    return {ID_CODE, 8'(lag_count), REVISION};
  endfunction

  // A counter after events counted at one clk_axi edge. FRAMING and ORPHANS stop at 0xFFFF and
  // lose the events that would take them past it, and TRANSMITS and WEAK wrap.
  function automatic int counter_after(int counter, int value, int events);
    int sum = value + events;
    if (counter == FRAMING_COUNTER || counter == ORPHANS_COUNTER)
      return sum > COUNTER_LIMIT ? COUNTER_LIMIT : sum;
    return sum & COUNTER_LIMIT;
  endfunction

  // Reduction
  function automatic int reduce(int sample, int shift);
    int magnitude = sample < 0 ? -sample : sample;
    if (shift > 0)
      magnitude = (magnitude + (1 << (shift - 1))) >> shift;
    if (magnitude > 127)
      magnitude = 127;
    return sample < 0 ? -magnitude : magnitude;
  endfunction

  // The bench calls west_sample() for every west acceptance, and the register
  // and reset calls at the edge where the write or reset takes effect, in
  // edge order. At an edge with both, west_sample() goes first, because a
  // pulse that starts there keeps the old settings.
  //
  // Outputs are queued at the earliest edge at which the design can know
  // them, so an output seen on a port while its queue is empty is an error.
  // The bench pops east and north with pop_front() as each one is sent.
  // WEAK counts the weak results popped from north, just as the register
  // counts the ones sent.
  //
  // Each east sample also names the inputs of its issue edge: the
  // second-pulse sample that completes the pair holding its last tap, and
  // for the first sample of a segment the wait after that segment's result.
  // The bench records the edges of those events and calls issuable_edge().
  //
  // Counters follow event order. The register counts an event at the first
  // clk_axi edge after it, so a read or clear at clk_axi edge A sees exactly
  // the events at clk edges before the previous clk_axi edge. The bench makes
  // its counter calls at that point. A saturating counter reaches the same
  // value whether one edge's events are added one at a time or together.
  //
  // A core reset drops every output not yet sent, and the specification
  // doesn't say how many edges pass before the internal reset acts. So the
  // bench holds bf_valid low from the edge where it pulls rst_n low until
  // bf_ready rises again, calls core_reset() at that first edge, and keeps
  // comparing the outputs it still sees with the queue fronts (the design
  // sends a prefix of them). If outputs_uncertain is set, it calls
  // discard_unsent() once bf_ready has risen, which drops the rest and
  // clears the flag. The queues must not be emptied any other way, or WEAK
  // goes wrong, and active() is not meaningful until then.
  class wagtail_model;

    east_sample_t  east[$];
    north_result_t north[$];
    bit            outputs_uncertain;

    local int lag_count;
    local int half_span;

    // SETTINGS register
    local bit enable;
    local int shift;
    local int threshold;

    // Counters
    local int transmit_count;
    local int framing_count;
    local int orphan_count;
    local int weak_decided;
    local int weak_discarded;
    local int weak_cleared;

    // Pulse in progress
    local pulse_kind_t kind;
    local int received;

    // Pulse store and the settings loaded with it
    local bit first_stored;
    local int incoming[LINES][DEPTHS];
    local int incoming_shift;
    local int incoming_threshold;
    local int store[LINES][DEPTHS];
    local int store_shift;
    local int store_threshold;

    // Combined pulse
    local int x1[LINES][DEPTHS];
    local int x2[LINES][DEPTHS];
    local int r1[LINES][DEPTHS];
    local int r2[LINES][DEPTHS];
    local int combine_shift;
    local int combine_threshold;
    local int measured_lag[LINES][SEGMENTS];
    local int combine_lag[LINES][SEGMENTS];
    local int next_east;

    function new(int lag_count = 9);
      if (lag_count < 1 || lag_count > 255 || lag_count % 2 == 0)
        $fatal(1, "wagtail_model: LAG_COUNT %0d is not an odd number from 1 to 255", lag_count);
      this.lag_count = lag_count;
      half_span = (lag_count - 1) / 2;
      axi_reset();
      core_reset();
      outputs_uncertain = 0;
    endfunction

    // Registers

    function void set_settings(bit enable, int shift, int threshold);
      this.enable = enable;
      this.shift = shift & 15;
      this.threshold = threshold & 255;
    endfunction

    function bit [31:0] settings_word();
      return {8'h00, 8'(threshold), 4'h0, 4'(shift), 7'h00, enable};
    endfunction

    function void clear_counters(bit [3:0] mask);
      if (mask[0]) transmit_count = 0;
      if (mask[1]) weak_cleared = weak_sent();
      if (mask[2]) framing_count = 0;
      if (mask[3]) orphan_count = 0;
    endfunction

    function int transmits();
      return transmit_count;
    endfunction

    function int weak_count();
      return (weak_sent() - weak_cleared) & 'hffff;
    endfunction

    function int framing();
      return framing_count;
    endfunction

    function int orphans();
      return orphan_count;
    endfunction

    // STATUS
    function bit stored();
      return first_stored;
    endfunction

    function bit active();
      return kind == COMBINED_PULSE || east.size() != 0;
    endfunction

    // Resets

    function void axi_reset();
      set_settings(SETTINGS_RESET[0], int'(SETTINGS_RESET[11:8]), int'(SETTINGS_RESET[23:16]));
      clear_counters(4'b1111);
    endfunction

    function void core_reset();
      if (kind == COMBINED_PULSE || east.size() != 0 || north.size() != 0)
        outputs_uncertain = 1;
      kind = NO_PULSE;
      received = 0;
      first_stored = 0;
    endfunction

    function void discard_unsent();
      weak_discarded += queued_weak();
      east.delete();
      north.delete();
      outputs_uncertain = 0;
    endfunction

    // West edge

    function void west_sample(logic [15:0] data, bit start, bit second);
      if (start)
        begin_pulse(second);

      // a stray sample is accepted and discarded
      if (kind == NO_PULSE)
        return;

      take_sample(int'($signed(data)));
    endfunction

    // Pulses and framing
    local function void begin_pulse(bit second_pulse);
      bit had_first = first_stored;

      if (kind != NO_PULSE) begin
        framing_count = counter_after(FRAMING_COUNTER, framing_count, 1);
        end_pulse();
      end

      first_stored = 0;
      received = 0;

      if (!enable) begin
        kind = DISCARDED_PULSE;
      end else if (!second_pulse) begin
        kind = FIRST_PULSE;
        incoming_shift = shift;
        incoming_threshold = threshold;
      end else if (had_first) begin
        kind = COMBINED_PULSE;
        transmit_count = counter_after(TRANSMITS_COUNTER, transmit_count, 1);
        start_combined();
      end else begin
        kind = DISCARDED_PULSE;
        orphan_count = counter_after(ORPHANS_COUNTER, orphan_count, 1);
      end
    endfunction

    local function void take_sample(int value);
      int line = received % LINES;
      int depth = received / LINES;

      received++;

      case (kind)
        FIRST_PULSE:
          incoming[line][depth] = value;
        COMBINED_PULSE: begin
          x2[line][depth] = value;
          r2[line][depth] = reduce(value, combine_shift);
          if (depth % SEGMENT_DEPTHS == SEGMENT_DEPTHS - 1)
            estimate(line, depth / SEGMENT_DEPTHS);
          send_east(0);
        end
        default: ;
      endcase

      if (received == PULSE_SAMPLES)
        end_pulse();
    endfunction

    // A first pulse is stored only when complete. A combined pulse that ends
    // early is a short second pulse and sends its complete rows.
    local function void end_pulse();
      case (kind)
        FIRST_PULSE:
          if (received == PULSE_SAMPLES) begin
            store = incoming;
            store_shift = incoming_shift;
            store_threshold = incoming_threshold;
            first_stored = 1;
          end
        COMBINED_PULSE:
          send_east(1);
        default: ;
      endcase
      kind = NO_PULSE;
    endfunction

    local function void start_combined();
      x1 = store;
      combine_shift = store_shift;
      combine_threshold = store_threshold;
      for (int line = 0; line < LINES; line++)
        for (int depth = 0; depth < DEPTHS; depth++) begin
          r1[line][depth] = reduce(x1[line][depth], combine_shift);
          x2[line][depth] = 0;
          r2[line][depth] = 0;
        end
      next_east = 0;
    endfunction

    // Depths outside the pulse, and second-pulse samples not received, read as zero
    local function int r1_at(int line, int depth);
      return (depth < 0 || depth >= DEPTHS) ? 0 : r1[line][depth];
    endfunction

    local function int x2_at(int line, int depth);
      return (depth < 0 || depth >= DEPTHS) ? 0 : x2[line][depth];
    endfunction

    // Search centre
    local function int centre_of(int line, int segment);
      if (segment < 2)
        return 0;
      return int'(round_half_away(longint'(measured_lag[line][segment - 2]), 16));
    endfunction

    // Correlation and lag estimate of one segment
    local function void estimate(int line, int segment);
      int centre = centre_of(line, segment);
      longint correlation[] = new[lag_count];
      longint first_energy[] = new[lag_count];
      longint second_energy = 0;
      int peak;
      longint best, below, above, denominator;
      int fraction, lag, quality;
      bit is_weak;
      north_result_t result;

      for (int depth = segment * SEGMENT_DEPTHS; depth < (segment + 1) * SEGMENT_DEPTHS; depth++) begin
        longint b = longint'(r2[line][depth]);
        second_energy += b * b;
        for (int j = -half_span; j <= half_span; j++) begin
          longint a = longint'(r1_at(line, depth - centre - j));
          correlation[j + half_span] += a * -b;
          first_energy[j + half_span] += a * a;
        end
      end

      // Peak: the largest C, then the nearest to the centre, then the lower lag
      peak = -half_span;
      for (int j = -half_span + 1; j <= half_span; j++) begin
        longint value = correlation[j + half_span];
        longint held = correlation[peak + half_span];
        if (value > held || (value == held && (j < 0 ? -j : j) < (peak < 0 ? -peak : peak)))
          peak = j;
      end
      best = correlation[peak + half_span];

      is_weak = best <= 0 ||
                65536 * best * best < longint'(combine_threshold * combine_threshold) *
                                      first_energy[peak + half_span] * second_energy;

      if (best <= 0) begin
        quality = 0;
      end else begin
        longint ratio = 256 * best * best / (first_energy[peak + half_span] * second_energy);
        quality = ratio > 255 ? 255 : int'(ratio);
      end

      // Parabolic fraction
      fraction = 0;
      if (peak != -half_span && peak != half_span) begin
        below = correlation[peak + half_span - 1];
        above = correlation[peak + half_span + 1];
        denominator = 2 * best - below - above;
        if (denominator != 0)
          fraction = int'(round_half_away(8 * (above - below), denominator));
      end

      lag = 16 * (centre + peak) + fraction;
      if (lag > LAG_LIMIT) lag = LAG_LIMIT;
      if (lag < -LAG_LIMIT) lag = -LAG_LIMIT;

      measured_lag[line][segment] = lag;
      combine_lag[line][segment] = is_weak ? 16 * centre : lag;

      result.line = line;
      result.segment = segment;
      result.lag = lag;
      result.is_weak = is_weak;
      result.quality = quality;
      north.push_back(result);
      if (is_weak)
        weak_decided++;
    endfunction

    // Combined sample
    local function int combined_sample(int line, int depth);
      int lag = combine_lag[line][depth / SEGMENT_DEPTHS];
      int whole = lag >>> 4;
      int phase = lag & 15;
      longint accumulator = 0;
      longint filtered;

      for (int tap = 0; tap < TAPS; tap++)
        accumulator += longint'(coefficient(phase, tap)) * x2_at(line, depth + whole + tap - 2);

      filtered = (accumulator + 8192) >>> 14;
      if (filtered > 32767) filtered = 32767;
      if (filtered < -32768) filtered = -32768;

      return x1[line][depth] + int'(filtered);
    endfunction

    // East samples go out in stream order, only for complete segment rows.
    // While the pulse runs, a sample waits until the last second-pulse
    // sample its filter reads has arrived, because a later bf_start would
    // leave that sample reading zero.
    local function void send_east(bit ended);
      int complete = (received / ROW_SAMPLES) * ROW_SAMPLES;

      while (next_east < complete) begin
        int line = next_east % LINES;
        int depth = next_east / LINES;
        int lag = combine_lag[line][depth / SEGMENT_DEPTHS];
        int whole = lag >>> 4;
        int reach = depth + whole + 3;
        int pair_depth = reach | 1;
        east_sample_t sample;

        if (!ended) begin
          int last_tap = depth + whole + ((lag & 15) == 0 ? 0 : 3);
          if (last_tap > DEPTHS - 1)
            last_tap = DEPTHS - 1;
          if (LINES * last_tap + line >= received)
            break;
        end

        // Taps come in pairs of depths, all six even at phase 0
        if (pair_depth > DEPTHS - 1)
          pair_depth = DEPTHS - 1;
        sample.data = 17'(combined_sample(line, depth));
        sample.start = next_east == 0;
        sample.position = next_east;
        sample.pair_position = reach < 0 ? -1 : LINES * pair_depth + line;
        sample.segment_wait = depth % SEGMENT_DEPTHS == 0 ? SEGMENT_WAIT + (whole & 1) : 0;
        east.push_back(sample);
        next_east++;
      end
    endfunction

    local function int queued_weak();
      int count = 0;
      foreach (north[index])
        if (north[index].is_weak)
          count++;
      return count;
    endfunction

    local function int weak_sent();
      return weak_decided - weak_discarded - queued_weak();
    endfunction

  endclass

endpackage
