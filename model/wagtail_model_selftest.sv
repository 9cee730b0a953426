// Self-test of the reference model against results worked out by hand from the specification
module wagtail_model_selftest;

  import wagtail_model_pkg::*;

  int x1[LINES][DEPTHS];
  int x2[LINES][DEPTHS];

  int expected_lag[LINES][SEGMENTS];
  int expected_quality[LINES][SEGMENTS];
  bit expected_weak[LINES][SEGMENTS];
  int expected_east[LINES][DEPTHS];

  int passed;
  int failed;
  int misses;
  string case_name;

  // Bookkeeping

  function automatic void begin_case(string name);
    case_name = name;
    misses = 0;
  endfunction

  function automatic void miss(string text);
    if (misses < 8)
      $display("  %s: %s", case_name, text);
    misses++;
  endfunction

  function automatic void expect_int(string what, int seen, int wanted);
    if (seen != wanted)
      miss($sformatf("%s is %0d, expected %0d", what, seen, wanted));
  endfunction

  function automatic void end_case();
    if (misses == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", case_name, misses);
    end
  endfunction

  // Stimulus

  function automatic int x1_at(int line, int depth);
    return (depth < 0 || depth >= DEPTHS) ? 0 : x1[line][depth];
  endfunction

  function automatic int x2_at(int line, int depth);
    return (depth < 0 || depth >= DEPTHS) ? 0 : x2[line][depth];
  endfunction

  function automatic void clear_pulses();
    foreach (x1[line, depth]) begin
      x1[line][depth] = 0;
      x2[line][depth] = 0;
    end
  endfunction

  // Samples first to last - 1 of a pulse, with bf_start on sample 0
  function automatic void send(wagtail_model model, bit second, int first = 0, int last = PULSE_SAMPLES);
    for (int position = first; position < last; position++) begin
      int line = position % LINES;
      int depth = position / LINES;
      int value = second ? x2[line][depth] : x1[line][depth];
      model.west_sample(16'(value), position == 0, second);
    end
  endfunction

  function automatic void send_transmit(wagtail_model model);
    send(model, 0);
    send(model, 1);
  endfunction

  // Expected results

  function automatic void expect_segments(int lag, int quality, bit is_weak);
    foreach (expected_lag[line, segment]) begin
      expected_lag[line][segment] = lag;
      expected_quality[line][segment] = quality;
      expected_weak[line][segment] = is_weak;
    end
  endfunction

  function automatic void expect_segment(int line, int segment, int lag, int quality, bit is_weak);
    expected_lag[line][segment] = lag;
    expected_quality[line][segment] = quality;
    expected_weak[line][segment] = is_weak;
  endfunction

  // With an integer combining lag the filter is the unit impulse
  function automatic int shifted_sum(int line, int depth, int whole);
    return x1[line][depth] + x2_at(line, depth + whole);
  endfunction

  // Pops the first count north results and compares them in segment order
  function automatic void check_north(wagtail_model model, int count);
    expect_int("north results", model.north.size(), count);
    for (int index = 0; index < count && model.north.size() != 0; index++) begin
      north_result_t result = model.north.pop_front();
      int line = index % LINES;
      int segment = index / LINES;
      string where = $sformatf("line %0d segment %0d", line, segment);
      expect_int({where, " line"}, result.line, line);
      expect_int({where, " segment"}, result.segment, segment);
      expect_int({where, " lag"}, result.lag, expected_lag[line][segment]);
      expect_int({where, " quality"}, result.quality, expected_quality[line][segment]);
      expect_int({where, " weak"}, int'(result.is_weak), int'(expected_weak[line][segment]));
    end
  endfunction

  function automatic void check_east(wagtail_model model, int count);
    expect_int("east samples", model.east.size(), count);
    for (int position = 0; position < count && model.east.size() != 0; position++) begin
      east_sample_t sample = model.east.pop_front();
      int line = position % LINES;
      int depth = position / LINES;
      string where = $sformatf("east line %0d depth %0d", line, depth);
      expect_int({where, " data"}, int'($signed(sample.data)), expected_east[line][depth]);
      expect_int({where, " start"}, int'(sample.start), int'(position == 0));
    end
  endfunction

  // Signal patterns

  function automatic int alternating(int index);
    return index % 2 == 0 ? 1 : -1;
  endfunction

  // Period-4 pattern (+, +, -, -) whose every sample reduces to 4 or -4 at shift 8
  function automatic void make_inversion();
    clear_pulses();
    foreach (x1[line, depth]) begin
      x1[line][depth] = (depth % 4 < 2 ? 1 : -1) * (1000 + (7 * depth + 3 * line) % 23);
      x2[line][depth] = -x1[line][depth];
    end
  endfunction

  // Impulses every 11 depths over a dither that reduces to zero, second pulse 3 samples late
  function automatic void make_delay();
    clear_pulses();
    foreach (x1[line, depth]) begin
      x1[line][depth] = (37 * depth + 11 * line) % 201 - 100;
      if (depth % 11 == 5)
        x1[line][depth] += alternating(depth / 11) * (3000 + 97 * line + 50 * (depth % 7));
    end
    foreach (x2[line, depth])
      x2[line][depth] = -x1_at(line, depth - 3);
  endfunction

  // Exact inversion: every segment peaks at lag 0 (the tie with lag 4 goes to the
  // centre), its neighbours differ by at most 16 in a peak of 512, so the
  // fraction is 0, and C = E1 = E2 gives quality 255. The output cancels.
  function automatic void case_exact_inversion();
    wagtail_model model = new();
    begin_case("exact inversion");
    make_inversion();
    send_transmit(model);
    expect_segments(0, 255, 0);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = 0;
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("TRANSMITS", model.transmits(), 1);
    expect_int("WEAK", model.weak_count(), 0);
    expect_int("stored", int'(model.stored()), 0);
    expect_int("active", int'(model.active()), 0);
    end_case();
  endfunction

  // Delay of +3 samples: only lag 3 pairs impulses, so every segment measures 48
  // with quality 255, and the phase-0 filter cancels the echo except at the
  // last three depths, whose partners lie beyond the pulse. A row 0 sample is
  // decided as soon as its depth d + 3 has arrived, and no row 1 sample is
  // decided before row 1 is complete.
  function automatic void case_integer_delay();
    wagtail_model model = new();
    begin_case("integer delay of +3 samples");
    make_delay();
    send(model, 0);
    send(model, 1, 0, 139);
    expect_int("north after 139 samples", model.north.size(), 4);
    expect_int("east after 139 samples", model.east.size(), 127);
    send(model, 1, 139, 140);
    expect_int("east after 140 samples", model.east.size(), 128);
    send(model, 1, 140, 200);
    expect_int("east after 200 samples", model.east.size(), 128);
    send(model, 1, 200);
    expect_segments(48, 255, 0);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = depth <= 2044 ? 0 : x1[line][depth];
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    end_case();
  endfunction

  // Silent pulses: every C is zero, so j* = 0, lag 0, quality 0 and weak
  function automatic void case_silent_pulse();
    wagtail_model model = new();
    begin_case("silent pulse");
    clear_pulses();
    send_transmit(model);
    expect_segments(0, 0, 1);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = 0;
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("WEAK", model.weak_count(), 256);
    end_case();
  endfunction

  // One 7-wide box per segment (depths 4 to 10), second pulse 7 samples late.
  // Segments 0 and 1 see C = 4, 3, .. (times r^2) at lags 4, 3, .. and stop at
  // the edge: lag 64, quality floor(256 * 16 / 49) = 83. Segments 2 and 3 are
  // centred on 4 and find 112, later ones are centred on 7. Segment 6 of line
  // 1 is silent, so it reports its centre, 112, as weak with quality 0, and
  // segment 8 still searches around 7. Centring it on 0 instead would give 64.
  function automatic void case_silent_segment();
    wagtail_model model = new();
    begin_case("silent segment keeps the centre");
    clear_pulses();
    foreach (x1[line, depth])
      if (depth % 32 >= 4 && depth % 32 <= 10)
        x1[line][depth] = alternating(depth / 32) * (2560 + 256 * line);
    foreach (x2[line, depth])
      x2[line][depth] = -x1_at(line, depth - 7);
    for (int depth = 192; depth < 224; depth++)
      x2[1][depth] = 0;
    send_transmit(model);

    expect_segments(112, 255, 0);
    for (int line = 0; line < LINES; line++) begin
      expect_segment(line, 0, 64, 83, 0);
      expect_segment(line, 1, 64, 83, 0);
    end
    expect_segment(1, 6, 112, 0, 1);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = shifted_sum(line, depth, depth < 64 ? 4 : 7);
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("WEAK", model.weak_count(), 1);
    end_case();
  endfunction

  // Impulses every 16 depths (at 8 mod 16), second pulse holds each one at
  // -2 and +2. C[-2] = C[+2] = Q, the sum of r^2 over the segment's two
  // impulses, and zero elsewhere. Segments 0 and 1 take the lower lag, -2.
  // From segment 2 on the centre is -2, and lag +2 loses on distance.
  // E1 = Q and E2 = 2Q give quality 128. With lag -32 the sum is -x1[d - 4].
  function automatic void case_tie();
    wagtail_model model = new();
    begin_case("tie");
    clear_pulses();
    foreach (x1[line, depth])
      if (depth % 16 == 8)
        x1[line][depth] = alternating(depth / 16) * (2000 + 300 * (depth / 16 % 5) + 100 * line);
    foreach (x2[line, depth])
      x2[line][depth] = -(x1_at(line, depth - 2) + x1_at(line, depth + 2));
    send_transmit(model);
    expect_segments(-32, 128, 0);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = -x1_at(line, depth - 4);
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    end_case();
  endfunction

  // Impulses at 8 mod 16. Lines 0 and 1 echo each at lags 0 and +1, lines 2 and
  // 3 at 0 and -1. Segments 0 and 1 tie at lag 0 with a neighbour equal to the
  // peak, so the fraction is +8 or -8 and the lag +8 or -8. The next centre is
  // rha(+-0.5) = +-1 and the lag stays +-8. Quality is 128, which fails the
  // threshold 200 that the first pulse loaded (the later write of 102 must not
  // apply), so every segment combines at 16 times its centre. That exposes
  // the centre: the sum is -x1[d - 1] or -x1[d + 1] depending on it.
  function automatic void case_half_step();
    wagtail_model model = new();
    begin_case("half-step rounding of the centre");
    clear_pulses();
    foreach (x1[line, depth])
      if (depth % 16 == 8)
        x1[line][depth] = alternating(depth / 16) * (4000 + 200 * (depth / 16 % 3) + 50 * line);
    foreach (x2[line, depth])
      x2[line][depth] = -(x1[line][depth] + x1_at(line, line < 2 ? depth - 1 : depth + 1));

    model.set_settings(1, 8, 200);
    send(model, 0, 0, 1);
    model.set_settings(1, 8, 102);
    send(model, 0, 1);
    send(model, 1);

    expect_segments(8, 128, 1);
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int line = 2; line < LINES; line++)
        expect_segment(line, segment, -8, 128, 1);
    foreach (expected_east[line, depth]) begin
      bit early = depth < 64;
      bit late_echo = line < 2;
      expected_east[line][depth] = -x1_at(line, early == late_echo ? depth - 1 : depth + 1);
    end
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("WEAK", model.weak_count(), 256);
    end_case();
  endfunction

  // The lag structure of the half-step case with full-scale impulses (-32768
  // and +32767, reduced to -127 and +127) and a clipped two-sample burst in
  // the second pulse. Quality 128 passes the default threshold, so every
  // segment combines at lag 8, phase 8. At the impulse the two 10017 taps
  // give 40067, saturated to 32767, and the sum is -1. Around it the taps
  // give 802, -3650 and 15582, mirrored, with opposite signs for odd impulses.
  // At phase 8 a sample also waits for depth d + 3, so 135 samples decide 123.
  function automatic void case_saturation();
    wagtail_model model = new();
    int around[7] = '{802, -3650, 15582, 0, 15582, -3650, 802};
    begin_case("interpolator saturation at half phase");
    clear_pulses();
    foreach (x1[line, depth])
      if (depth % 16 == 8) begin
        bit even = depth / 16 % 2 == 0;
        x1[line][depth] = even ? -32768 : 32767;
        x2[line][depth] = even ? 32767 : -32768;
        x2[line][depth + 1] = x2[line][depth];
      end
    send(model, 0);
    send(model, 1, 0, 135);
    expect_int("east after 135 samples", model.east.size(), 123);
    send(model, 1, 135);

    expect_segments(8, 128, 0);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = 0;
    for (int line = 0; line < LINES; line++)
      for (int impulse = 8; impulse < DEPTHS; impulse += 16)
        for (int offset = -3; offset <= 3; offset++) begin
          int sign = impulse / 16 % 2 == 0 ? 1 : -1;
          expected_east[line][impulse + offset] = offset == 0 ? -1 : sign * around[offset + 3];
        end
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    end_case();
  endfunction

  // Impulses of 2560 (r = 10) at 8 mod 16, each echoed at lag 0 (r = -10) and
  // with a smaller partner at lag +1 or -1, so C[0] = 200 and C[+-1] is 100,
  // 60 or 160. The fractions are rha(800 / 300) = 3, -3, rha(480 / 340) = 1
  // and rha(1280 / 240) = 5, and every centre stays at 0. The sums around each
  // impulse, from depth i - 5 to i + 5, are worked out with the phase 3, 13,
  // 1 and 5 rows of the coefficient table.
  function automatic void case_fractional_lag();
    wagtail_model model = new();
    int partner[LINES] = '{1280, 1280, 768, 2048};
    int lag[LINES] = '{3, -3, 1, 5};
    int quality[LINES] = '{204, 204, 234, 156};
    int around[LINES][11] = '{
      '{0, 0, -11, 120, -431, -90, -911, 77, -34, 0, 0},
      '{0, 0, -34, 77, -911, -90, -431, 120, -11, 0, 0},
      '{0, 0, -1, 36, -133, -26, -642, 7, -9, 0, 0},
      '{0, 0, -29, 201, -727, -303, -1341, 216, -64, 0, 0}};
    begin_case("fractional lags");
    clear_pulses();
    for (int line = 0; line < LINES; line++)
      for (int impulse = 8; impulse < DEPTHS; impulse += 16) begin
        x1[line][impulse] = 2560;
        x2[line][impulse] = -2560;
        x2[line][line == 1 ? impulse - 1 : impulse + 1] = -partner[line];
      end
    send_transmit(model);

    for (int line = 0; line < LINES; line++)
      for (int segment = 0; segment < SEGMENTS; segment++)
        expect_segment(line, segment, lag[line], quality[line], 0);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = 0;
    for (int line = 0; line < LINES; line++)
      for (int impulse = 8; impulse < DEPTHS; impulse += 16)
        for (int offset = -5; offset <= 5; offset++)
          expected_east[line][impulse + offset] = around[line][offset + 5];
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    end_case();
  endfunction

  // Five-wide boxes at 6 to 10 mod 16. The true lag is +4 up to depth 383 and
  // -1 from segment 12 on, threshold 210. Segments 0 to 11 measure 64 with
  // quality 255. Segment 12 is centred on 4 and sees C = 8, 6, 4, 2 (times
  // r^2) at lags 0 to 3, so it stops at the edge, lag 0, with quality
  // floor(256 * 64 / 100) = 163, which is weak. Segment 14 must then be
  // centred on 0 and find -1. Segments 12 and 13 combine at 16 times 4.
  function automatic void make_moving_boxes();
    clear_pulses();
    foreach (x1[line, depth])
      if (depth % 16 >= 6 && depth % 16 <= 10)
        x1[line][depth] = alternating(depth / 16) * (2560 + 256 * line);
    foreach (x2[line, depth])
      x2[line][depth] = depth < 384 ? -x1_at(line, depth - 4) : -x1_at(line, depth + 1);
  endfunction

  function automatic void case_weak_segment_centre();
    wagtail_model model = new();
    begin_case("weak segment still moves the centre");
    make_moving_boxes();
    model.set_settings(1, 8, 210);
    send_transmit(model);

    expect_segments(-16, 255, 0);
    for (int line = 0; line < LINES; line++) begin
      for (int segment = 0; segment < 12; segment++)
        expect_segment(line, segment, 64, 255, 0);
      expect_segment(line, 12, 0, 163, 1);
      expect_segment(line, 13, 0, 163, 1);
    end
    foreach (expected_east[line, depth])
      expected_east[line][depth] = shifted_sum(line, depth, depth < 448 ? 4 : -1);
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("WEAK", model.weak_count(), 8);
    end_case();
  endfunction

  // The +3 delay pulse cut after 642 samples by the next first pulse. Rows 0 to
  // 4 are complete (S = 5) and row 5 has no complete segment. Depth 160 arrived
  // for lines 0 and 1 only, so the samples that need depth 161 or later read
  // zero there: depths 158 and 159 of lines 0 and 1, 157 to 159 of lines 2 and 3.
  function automatic void case_short_second_pulse();
    wagtail_model model = new();
    int received = 642;
    begin_case("short second pulse");
    make_delay();
    send(model, 0);
    send(model, 1, 0, received);
    expect_int("east before the cut", model.east.size(), 630);

    expect_segments(48, 255, 0);
    foreach (expected_east[line, depth]) begin
      bit arrived = LINES * (depth + 3) + line < received;
      expected_east[line][depth] = x1[line][depth] + (arrived ? x2_at(line, depth + 3) : 0);
    end

    make_inversion();
    send(model, 0, 0, 1);
    check_north(model, 20);
    check_east(model, 640);
    expect_int("FRAMING", model.framing(), 1);

    // The block is ready for the next transmit
    send(model, 0, 1);
    send(model, 1);
    expect_segments(0, 255, 0);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = 0;
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("TRANSMITS", model.transmits(), 2);
    expect_int("FRAMING", model.framing(), 1);
    end_case();
  endfunction

  // Issue rule inputs of one queued east sample, which stays queued
  function automatic void expect_issue_inputs(wagtail_model model, int line, int depth, int pair_depth,
                                              int segment_wait);
    east_sample_t sample = model.east[LINES * depth + line];
    string where = $sformatf("east line %0d depth %0d", line, depth);
    expect_int({where, " position"}, sample.position, LINES * depth + line);
    expect_int({where, " pair position"}, sample.pair_position, LINES * pair_depth + line);
    expect_int({where, " segment wait"}, sample.segment_wait, segment_wait);
  endfunction

  // The +3 delay combines every segment at whole lag 3, so a sample at depth d waits for the pair
  // that holds depth d + 6, capped at 2047, and a segment's first sample for 15 edges after its
  // result. The moving boxes combine at whole lag 4 up to segment 13 (weak segments 12 and 13 at
  // 16 times their centre of 4) and at -1 from segment 14 on.
  function automatic void case_issue_inputs();
    wagtail_model model = new();
    east_sample_t sample;
    begin_case("issue rule inputs");
    make_delay();
    send_transmit(model);
    expect_issue_inputs(model, 2, 0, 7, 15);
    expect_issue_inputs(model, 0, 1, 7, 0);
    expect_issue_inputs(model, 3, 33, 39, 0);
    expect_issue_inputs(model, 1, 2016, 2023, 15);
    expect_issue_inputs(model, 1, 2041, 2047, 0);
    expect_issue_inputs(model, 3, 2047, 2047, 0);

    model = new();
    make_moving_boxes();
    model.set_settings(1, 8, 210);
    send_transmit(model);
    expect_issue_inputs(model, 0, 352, 359, 14);
    expect_issue_inputs(model, 0, 384, 391, 14);
    expect_issue_inputs(model, 2, 448, 451, 15);
    expect_issue_inputs(model, 3, 450, 453, 0);

    // The latest input sets the edge, and inputs a sample does not have are ignored
    sample = model.east[LINES * 448 + 2];
    expect_int("issuable after the pair", int'(issuable_edge(sample, 1000, 990, 995)), 1008);
    expect_int("issuable after the segment", int'(issuable_edge(sample, 1000, 995, 995)), 1010);
    expect_int("issuable after the row", int'(issuable_edge(sample, 1010, 990, 995)), 1017);
    sample.segment_wait = 0;
    sample.pair_position = -1;
    expect_int("issuable with the row alone", int'(issuable_edge(sample, 1000, 2000, 2000)), 1007);
    end_case();
  endfunction

  // Reduction and rha on single values
  function automatic void case_rounding();
    begin_case("reduction and rha");
    expect_int("r(384) at shift 8", reduce(384, 8), 2);
    expect_int("r(-640) at shift 8", reduce(-640, 8), -3);
    expect_int("r(-200) at shift 8", reduce(-200, 8), -1);
    expect_int("r(127) at shift 8", reduce(127, 8), 0);
    expect_int("r(32767) at shift 8", reduce(32767, 8), 127);
    expect_int("r(-32768) at shift 8", reduce(-32768, 8), -127);
    expect_int("r(126) at shift 0", reduce(126, 0), 126);
    expect_int("r(-200) at shift 0", reduce(-200, 0), -127);
    expect_int("r(16383) at shift 15", reduce(16383, 15), 0);
    expect_int("r(-16384) at shift 15", reduce(-16384, 15), -1);
    expect_int("r(-32768) at shift 15", reduce(-32768, 15), -1);
    expect_int("r(-3) at shift 1", reduce(-3, 1), -2);
    expect_int("rha(8 / 16)", int'(round_half_away(8, 16)), 1);
    expect_int("rha(-8 / 16)", int'(round_half_away(-8, 16)), -1);
    expect_int("rha(7 / 16)", int'(round_half_away(7, 16)), 0);
    expect_int("rha(-24 / 16)", int'(round_half_away(-24, 16)), -2);
    expect_int("rha(-40 / 16)", int'(round_half_away(-40, 16)), -3);
    expect_int("rha(192 / 16)", int'(round_half_away(192, 16)), 12);
    expect_int("rha(-8 * 288 / 288)", int'(round_half_away(-2304, 288)), -8);
    end_case();
  endfunction

  // Impulses at 8 mod 16, threshold 128, each line its own test:
  //   line 0: r1 = 2 against r2 = -3 and a lone -1 (384, -640, -200 round up
  //     at the half), so C = 12, E1 = 8, E2 = 20 and quality
  //     floor(256 * 144 / 160) = 230. Truncation would give 255.
  //   line 1: r1 = 10 against -10 and three lone -10s, so C^2 / (E1 E2) is
  //     exactly 1/4, quality 64, and 65536 C^2 equals T^2 E1 E2: not weak.
  //   lines 2 and 3: the second pulse is not inverted, so C[0] < 0 and the
  //     zeros around it win, at j = -1 (the lower of two). With Cp < 0 the
  //     fraction is -8 and the lag -24, weak with quality 0. The next centre
  //     is rha(-1.5) = -2, where C is 0 at every lag but +2, den is 0 and
  //     the lag is -32 from then on. Line 3 is full scale, so the sum of the
  //     uninverted pulses reaches -65536 and 65534.
  function automatic void case_threshold_and_sign();
    wagtail_model model = new();
    begin_case("reduction, threshold and negative correlation");
    clear_pulses();
    for (int impulse = 8; impulse < DEPTHS; impulse += 16) begin
      int sign = impulse / 16 % 2 == 0 ? 1 : -1;
      x1[0][impulse] = sign * 384;
      x2[0][impulse] = -sign * 640;
      x2[0][impulse + 5] = -sign * 200;
      x1[1][impulse] = sign * 2560;
      for (int offset = 0; offset < 8; offset++)
        if (offset == 0 || offset >= 5)
          x2[1][impulse + offset] = -sign * 2560;
      x1[2][impulse] = sign * 3000;
      x2[2][impulse] = sign * 3000;
      x1[3][impulse] = sign > 0 ? -32768 : 32767;
      x2[3][impulse] = x1[3][impulse];
    end
    model.set_settings(1, 8, 128);
    send_transmit(model);

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      expect_segment(0, segment, 0, 230, 0);
      expect_segment(1, segment, 0, 64, 0);
      expect_segment(2, segment, segment < 2 ? -24 : -32, 0, 1);
      expect_segment(3, segment, segment < 2 ? -24 : -32, 0, 1);
    end
    foreach (expected_east[line, depth])
      expected_east[line][depth] = shifted_sum(line, depth, line < 2 || depth < 64 ? 0 : -2);
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("WEAK", model.weak_count(), 128);
    expect_int("sum at depth 8 of line 3", expected_east[3][8], -65536);
    expect_int("sum at depth 24 of line 3", expected_east[3][24], 65534);
    end_case();
  endfunction

  // Lines 0 and 1: a 13-wide box per segment, echoed 16 samples late (line 0)
  // or early (line 1). The overlap at lag k is 13 - |k - 16| boxes, so the
  // search walks out to the edge by 4 samples every two segments: lags 64,
  // 128, 192 with quality floor(256 C^2 / 169) = 1, 37 and 122 (the first two
  // weak), then 16 x 16 = 256 clamped to 192 with quality 255.
  // Lines 2 and 3: impulses at 10 mod 32, and at 30 mod 32 in odd segments
  // only, echoed 2 samples late. Every segment measures 32 with quality 255
  // because E1 is taken at the peak lag. In segment 1, E1 at lag 0 would
  // hold one more impulse and give quality 128.
  function automatic void case_clamp_and_energy();
    wagtail_model model = new();
    begin_case("lag clamp and E1 at each lag");
    clear_pulses();
    foreach (x1[line, depth]) begin
      int sign = alternating(depth / 32);
      int offset = depth % 32;
      if (line == 0 && offset >= 2 && offset <= 14)
        x1[line][depth] = sign * 2560;
      if (line == 1 && offset >= 18 && offset <= 30)
        x1[line][depth] = sign * 2560;
      if (line >= 2 && (offset == 10 || (offset == 30 && depth / 32 % 2 == 1)))
        x1[line][depth] = sign * (line == 2 ? 3000 : 5000);
    end
    foreach (x2[line, depth])
      case (line)
        0: x2[line][depth] = -x1_at(line, depth - 16);
        1: x2[line][depth] = -x1_at(line, depth + 16);
        default: x2[line][depth] = -x1_at(line, depth - 2);
      endcase
    send_transmit(model);

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int step = segment < 6 ? segment / 2 : 2;
      int quality[3] = '{1, 37, 122};
      bit is_weak = segment < 4;
      expect_segment(0, segment, 64 * (step + 1), segment < 6 ? quality[step] : 255, is_weak);
      expect_segment(1, segment, -64 * (step + 1), segment < 6 ? quality[step] : 255, is_weak);
      expect_segment(2, segment, 32, 255, 0);
      expect_segment(3, segment, 32, 255, 0);
    end
    foreach (expected_east[line, depth]) begin
      int segment = depth / 32;
      int whole = line >= 2 ? 2 : segment < 2 ? 0 : segment < 4 ? 4 : 12;
      expected_east[line][depth] = shifted_sum(line, depth, line == 1 ? -whole : whole);
    end
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("WEAK", model.weak_count(), 8);
    end_case();
  endfunction

  // Pulse kinds, framing and counters
  function automatic void case_framing();
    wagtail_model model = new();
    begin_case("pulse kinds, framing and counters");
    clear_pulses();

    // stray samples
    for (int index = 0; index < 5; index++)
      model.west_sample(16'h0, 0, 1);
    expect_int("FRAMING after strays", model.framing(), 0);

    // orphan
    send(model, 1);
    expect_int("ORPHANS", model.orphans(), 1);
    expect_int("TRANSMITS after orphan", model.transmits(), 0);

    // a first pulse cut early is not stored, a complete one is
    send(model, 0, 0, 100);
    expect_int("stored while writing", int'(model.stored()), 0);
    send(model, 0);
    expect_int("FRAMING after early start", model.framing(), 1);
    expect_int("stored after first pulse", int'(model.stored()), 1);

    // disabled second pulse: nothing counted, the store is cleared, and an
    // early start inside it still counts
    model.set_settings(0, 8, 102);
    send(model, 1, 0, 10);
    send(model, 0, 0, 1);
    expect_int("stored after disabled start", int'(model.stored()), 0);
    expect_int("FRAMING in disabled pulse", model.framing(), 2);
    expect_int("ORPHANS after disabled pulse", model.orphans(), 1);
    model.set_settings(1, 8, 102);
    send(model, 0, 1);
    expect_int("stored after disabled pulse ends", int'(model.stored()), 0);

    // bf_second away from bf_start is ignored, and a second first pulse replaces the first
    send(model, 0, 0, 1);
    for (int position = 1; position < PULSE_SAMPLES; position++)
      model.west_sample(16'h0, 0, 1);
    expect_int("stored", int'(model.stored()), 1);
    send(model, 0, 0, 1);
    expect_int("stored at the next first pulse", int'(model.stored()), 0);
    send(model, 0, 1);
    send(model, 1, 0, 1);
    expect_int("TRANSMITS", model.transmits(), 1);
    expect_int("stored after second start", int'(model.stored()), 0);
    expect_int("active", int'(model.active()), 1);
    send(model, 1, 1);
    expect_int("north of the transmit", model.north.size(), 256);
    expect_int("east of the transmit", model.east.size(), PULSE_SAMPLES);
    model.north.delete();
    model.east.delete();
    expect_int("active after the last east sample", int'(model.active()), 0);

    // the consumed first pulse serves no second one
    send(model, 1);
    expect_int("ORPHANS after reuse", model.orphans(), 2);

    // enable is read at the second pulse's own start
    send(model, 0);
    model.set_settings(0, 8, 102);
    send(model, 1);
    model.set_settings(1, 8, 102);
    expect_int("TRANSMITS with enable 0", model.transmits(), 1);
    expect_int("ORPHANS with enable 0", model.orphans(), 2);

    // clears, then 65,537 one-sample orphans: 65,536 early starts
    model.clear_counters(4'b0101);
    expect_int("TRANSMITS cleared", model.transmits(), 0);
    expect_int("FRAMING cleared", model.framing(), 0);
    expect_int("ORPHANS kept", model.orphans(), 2);
    model.clear_counters(4'b1000);
    expect_int("ORPHANS cleared", model.orphans(), 0);
    for (int index = 0; index < 65537; index++)
      model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS saturated", model.orphans(), 'hFFFF);
    expect_int("FRAMING saturated", model.framing(), 'hFFFF);
    model.west_sample(16'h0, 1, 1);
    expect_int("FRAMING after saturation", model.framing(), 'hFFFF);

    // AXI reset
    model.set_settings(0, 3, 7);
    model.axi_reset();
    expect_int("SETTINGS after AXI reset", int'(model.settings_word()), 32'h0066_0801);
    expect_int("ORPHANS after AXI reset", model.orphans(), 0);
    expect_int("FRAMING after AXI reset", model.framing(), 0);
    end_case();
  endfunction

  // FRAMING and ORPHANS stop at 0xFFFF until a clear or an AXI reset, and TRANSMITS and WEAK wrap.
  // One-sample orphans are each an orphan and, after the first, an early start, and a one-sample
  // first pulse is an early start alone.
  function automatic void case_saturating_counters();
    wagtail_model model = new();
    begin_case("saturating counters");

    // one clk_axi edge's events
    expect_int("FRAMING 0xFFFE and one event", counter_after(FRAMING_COUNTER, 'hFFFE, 1), 'hFFFF);
    expect_int("FRAMING 0xFFFE and two events", counter_after(FRAMING_COUNTER, 'hFFFE, 2), 'hFFFF);
    expect_int("ORPHANS 0xFFFD and two events", counter_after(ORPHANS_COUNTER, 'hFFFD, 2), 'hFFFF);
    expect_int("ORPHANS 0xFFFC and two events", counter_after(ORPHANS_COUNTER, 'hFFFC, 2), 'hFFFE);
    expect_int("ORPHANS 0xFFFF and one event", counter_after(ORPHANS_COUNTER, 'hFFFF, 1), 'hFFFF);
    expect_int("FRAMING 0xFFFF and no event", counter_after(FRAMING_COUNTER, 'hFFFF, 0), 'hFFFF);
    expect_int("TRANSMITS 0xFFFF and one event", counter_after(TRANSMITS_COUNTER, 'hFFFF, 1), 0);
    expect_int("TRANSMITS 0xFFFE and two events", counter_after(TRANSMITS_COUNTER, 'hFFFE, 2), 0);
    expect_int("WEAK 0xFFFF and two events", counter_after(WEAK_COUNTER, 'hFFFF, 2), 1);
    expect_int("ID with nine lags", int'(id_word(9)), 32'h5750_0903);
    expect_int("ID with seven lags", int'(id_word(7)), 32'h5750_0703);

    // climb to the top
    for (int index = 0; index < 'hFFFE; index++)
      model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS below the top", model.orphans(), 'hFFFE);
    expect_int("FRAMING below the top", model.framing(), 'hFFFD);
    model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS at the top", model.orphans(), 'hFFFF);
    expect_int("FRAMING one below the top", model.framing(), 'hFFFE);
    model.west_sample(16'h0, 1, 0);
    expect_int("FRAMING at the top", model.framing(), 'hFFFF);
    expect_int("ORPHANS after a first pulse", model.orphans(), 'hFFFF);
    for (int index = 0; index < 3; index++)
      model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS held", model.orphans(), 'hFFFF);
    expect_int("FRAMING held", model.framing(), 'hFFFF);

    // a core reset keeps them and ends the pulse in progress
    model.core_reset();
    model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS after a core reset", model.orphans(), 'hFFFF);
    expect_int("FRAMING after a core reset", model.framing(), 'hFFFF);

    // a clear, then events
    model.clear_counters(4'b0100);
    expect_int("FRAMING cleared at the top", model.framing(), 0);
    expect_int("ORPHANS kept at the top", model.orphans(), 'hFFFF);
    model.west_sample(16'h0, 1, 1);
    expect_int("FRAMING after its clear", model.framing(), 1);
    expect_int("ORPHANS still at the top", model.orphans(), 'hFFFF);
    model.clear_counters(4'b1000);
    model.west_sample(16'h0, 1, 1);
    model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS after its clear", model.orphans(), 2);
    expect_int("FRAMING counts on", model.framing(), 3);

    // an AXI reset clears a saturated counter
    for (int index = 0; index < 'hFFFF; index++)
      model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS at the top again", model.orphans(), 'hFFFF);
    model.axi_reset();
    expect_int("ORPHANS after an AXI reset", model.orphans(), 0);
    expect_int("FRAMING after an AXI reset", model.framing(), 0);
    model.west_sample(16'h0, 1, 1);
    expect_int("ORPHANS counts after an AXI reset", model.orphans(), 1);
    expect_int("FRAMING counts after an AXI reset", model.framing(), 1);
    end_case();
  endfunction

  // Core reset in the middle of a silent combined pulse. After 3000 samples
  // the results of rows 0 to 22 (92, all weak) are queued and five have been
  // sent. The reset drops the rest, which WEAK must not count.
  function automatic void case_core_reset();
    wagtail_model model = new();
    begin_case("core reset");
    clear_pulses();
    model.core_reset();
    expect_int("uncertain after an idle reset", int'(model.outputs_uncertain), 0);

    send(model, 0);
    send(model, 1, 0, 3000);
    expect_int("north before reset", model.north.size(), 92);
    for (int index = 0; index < 5; index++)
      void'(model.north.pop_front());
    for (int index = 0; index < 10; index++)
      void'(model.east.pop_front());
    expect_int("WEAK sent before reset", model.weak_count(), 5);

    model.core_reset();
    expect_int("uncertain", int'(model.outputs_uncertain), 1);
    expect_int("stored", int'(model.stored()), 0);
    send(model, 1, 3000);
    expect_int("north after strays", model.north.size(), 87);
    model.discard_unsent();
    expect_int("uncertain after discard", int'(model.outputs_uncertain), 0);
    expect_int("north after discard", model.north.size(), 0);
    expect_int("east after discard", model.east.size(), 0);
    expect_int("active after discard", int'(model.active()), 0);
    expect_int("WEAK after discard", model.weak_count(), 5);

    // a first pulse cut by a core reset is not stored
    send(model, 0, 0, 5000);
    model.core_reset();
    send(model, 1);
    expect_int("ORPHANS", model.orphans(), 1);

    // back to normal
    send_transmit(model);
    expect_segments(0, 0, 1);
    foreach (expected_east[line, depth])
      expected_east[line][depth] = 0;
    check_north(model, 256);
    check_east(model, PULSE_SAMPLES);
    expect_int("WEAK", model.weak_count(), 261);
    expect_int("TRANSMITS", model.transmits(), 2);
    end_case();
  endfunction

  initial begin
    case_rounding();
    case_exact_inversion();
    case_integer_delay();
    case_silent_pulse();
    case_silent_segment();
    case_tie();
    case_half_step();
    case_saturation();
    case_fractional_lag();
    case_weak_segment_centre();
    case_threshold_and_sign();
    case_clamp_and_energy();
    case_short_second_pulse();
    case_framing();
    case_saturating_counters();
    case_core_reset();
    case_issue_inputs();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reference model self-test failed");
  end

endmodule
