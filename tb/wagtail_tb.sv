`timescale 1ns/1ps

// Self-checking top-level testbench of Wagtail-PIC, against the reference model and the port timing
module wagtail_tb;
  import wagtail_model_pkg::wagtail_model;
  import wagtail_model_pkg::east_sample_t;
  import wagtail_model_pkg::north_result_t;
  import wagtail_model_pkg::counter_after;
  import wagtail_model_pkg::id_word;
  import wagtail_tb_pkg::*;

  // Register map
  localparam bit [7:0] ID_ADDRESS = 8'h00;
  localparam bit [7:0] SETTINGS_ADDRESS = 8'h04;
  localparam bit [7:0] STATUS_ADDRESS = 8'h08;
  localparam bit [7:0] CLEAR_ADDRESS = 8'h0C;
  localparam bit [7:0] TRANSMITS_ADDRESS = 8'h10;
  localparam bit [7:0] WEAK_ADDRESS = 8'h14;
  localparam bit [7:0] FRAMING_ADDRESS = 8'h18;
  localparam bit [7:0] ORPHANS_ADDRESS = 8'h1C;
  localparam bit [31:0] SETTINGS_DEFAULT = 32'h0066_0801;
  localparam bit [31:0] SETTINGS_BITS = 32'h00FF_0F01;

  // Counters, in the order of the COUNTER_CLEAR bits
  localparam int TRANSMITS = 0;
  localparam int WEAK = 1;
  localparam int FRAMING = 2;
  localparam int ORPHANS = 3;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic clk_axi_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic [15:0] bf_data = 16'h0000;
  logic bf_valid = 1'b0;
  logic bf_ready;
  logic bf_start = 1'b0;
  logic bf_second = 1'b0;

  logic [16:0] hf_data;
  logic hf_valid;
  logic hf_ready = 1'b0;
  logic hf_start;

  logic dp_valid;
  logic [1:0] dp_line;
  logic [5:0] dp_segment;
  logic [8:0] dp_lag;
  logic [7:0] dp_quality;
  logic dp_weak;

  logic [7:0] axi_awaddr = 8'h00;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = 32'h0;
  logic [3:0] axi_wstrb = 4'h0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [7:0] axi_araddr = 8'h00;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;

  wagtail dut (
    .clk(clk), .rst_n(rst_n), .rst_axi_n(rst_axi_n), .clk_axi_en(clk_axi_en),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bf_data(bf_data), .bf_valid(bf_valid), .bf_ready(bf_ready), .bf_start(bf_start), .bf_second(bf_second),
    .hf_data(hf_data), .hf_valid(hf_valid), .hf_ready(hf_ready), .hf_start(hf_start),
    .dp_valid(dp_valid), .dp_line(dp_line), .dp_segment(dp_segment), .dp_lag(dp_lag),
    .dp_quality(dp_quality), .dp_weak(dp_weak),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready)
  );

  // Clock
  real period_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run state
  wagtail_model model;
  random_source scene_random;
  random_source drive_random;
  string test_name = "workload";
  string phase = "start";
  int seed = 1;
  bit trace = 1'b0;
  int lag_count = 0;
  bit lag_count_known = 1'b0;
  longint watchdog_limit = 400000;

  longint cycle = 0;
  bit axi_edge = 1'b0;
  bit last_edge_axi = 1'b0;
  event monitored;
  bit checks_on = 1'b0;
  bit axi_checks_on = 1'b0;
  bit axi_levels_on = 1'b0;

  int errors = 0;
  int east_checks = 0;
  int north_checks = 0;
  int register_checks = 0;
  int handshake_checks = 0;
  int level_checks = 0;
  int flow_checks = 0;
  int reset_checks = 0;
  int issue_checks = 0;

  // Resets as seen at the pins: the first edge sampled low, and R
  typedef struct {
    bit open;
    longint low_edge;
    longint release_edge;
    bit model_told;
  } reset_window_t;

  reset_window_t core_window = '{0, 0, 0, 0};
  reset_window_t axi_window = '{0, 0, 0, 0};
  longint axi_ready_edge = 0;
  longint core_release_edge = 0;
  longint first_accept_edge = 0;
  int samples_in_reset = 0;

  // Model calls wait for the next edge and keep each edge's order: samples, then writes, then resets
  typedef enum {WEST_ACTION, SETTINGS_ACTION, CLEAR_ACTION, AXI_RESET_ACTION} action_kind_t;

  typedef struct {
    action_kind_t kind;
    longint moment;
    logic [15:0] data;
    bit start;
    bit second;
    bit in_reset;
    bit [31:0] value;
  } action_t;

  action_t actions[$];

  // Pulses as the bench sees them
  typedef enum {NO_PULSE_IN, FIRST_IN, COMBINED_IN, DISCARDED_IN} tracked_t;

  tracked_t pulse_kind = NO_PULSE_IN;
  int pulse_position = 0;
  int combined_count = 0;
  longint last_start_edge = 0;
  longint stored_edge = 0;
  bit bench_stored = 1'b0;
  int incoming_first[PULSE_SAMPLES];
  int stored_first[PULSE_SAMPLES];
  int combined_first[PULSE_SAMPLES];
  int waits_seen = 0;
  int ready_low_edges = 0;
  bit ready_before = 1'b0;

  // East and north
  int east_position = 0;
  int east_pulses = 0;
  bit east_offered = 1'b0;
  logic [16:0] offered_data = '0;
  logic offered_start = 1'b0;
  int saturated_outputs = 0;

  // Combined pulses on their way from the west to the east edge
  combined_timing west_record;
  combined_timing east_record;
  combined_timing waiting_records[$];
  combined_timing result_record;
  longint last_east_edge = 0;
  longint east_done_edge = 0;
  longint ready_low_count = 0;
  int drain_pause_most = 0;
  int drains_checked = 0;
  int timed_pulses = 0;
  int combine_latency_most = 0;

  logic [1:0] last_line = '0;
  logic [5:0] last_segment = '0;
  logic [8:0] last_lag = '0;
  logic [7:0] last_quality = '0;
  logic last_weak = 1'b0;
  longint north_edges[$];
  int north_pulse = 0;
  int pulse_lags[LINES][SEGMENTS];
  bit pulse_weak[LINES][SEGMENTS];
  longint pulse_result_edges[LINES][SEGMENTS];

  // Figures of the workload
  bit measure = 1'b0;
  longint second_edges[3][PULSE_SAMPLES];
  longint east_edges[3][PULSE_SAMPLES];
  int lag_latency = 0;
  longint west_first_edge = 0;
  longint west_last_edge = 0;
  longint west_measured = 0;

  // Lag tracking against the scene's profile
  bit track_lags = 1'b0;
  echo_scene tracked_scenes[$];
  int tracked_strong = 0;
  int tracked_close = 0;
  int tracked_results = 0;
  longint tracked_error_sum = 0;

  // Registers as the bench expects them
  bit [31:0] settings_shadow = SETTINGS_DEFAULT;
  int counter_shadow[4] = '{0, 0, 0, 0};
  int counter_optional[4] = '{0, 0, 0, 0};
  longint transmit_events[$];
  longint weak_events[$];
  longint framing_events[$];
  longint orphan_events[$];
  longint optional_events[$];
  int optional_counters[$];
  bit [1:0] status_after[16];

  // AXI slave as the bench expects it
  bit address_held = 1'b0;
  bit data_held = 1'b0;
  bit [7:0] held_address = '0;
  bit [31:0] held_data = '0;
  bit [3:0] held_strobe = '0;
  bit response_due = 1'b0;
  longint response_from = 0;
  bit read_due = 1'b0;
  longint read_from = 0;
  bit [31:0] read_choices[$];
  bit [31:0] read_mask = 32'hFFFF_FFFF;
  logic [37:0] axi_outputs_before = '0;
  bit axi_outputs_steady = 1'b0;

  // Drivers
  typedef struct {
    logic [15:0] data;
    bit start;
    bit second;
    int idle;
  } beat_t;

  beat_t west_queue[$];
  bit west_taken = 1'b0;
  bit west_paused = 1'b0;
  longint west_pushed = 0;
  longint west_accepted = 0;
  bit stop_reading = 1'b0;
  int core_reset_hold = 0;
  int axi_reset_hold = 0;
  int east_ready_permille = 1000;
  bit east_hold_low = 1'b0;
  bit east_always_ready = 1'b0;
  bit east_after_valid = 1'b0;

  typedef struct {
    bit active;
    bit done;
    bit aborted;
    bit [7:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_wait;
    int data_wait;
    int response_wait;
    bit address_done;
    bit data_done;
    longint accept_edge;
    bit [31:0] result;
  } axi_job_t;

  axi_job_t write_job = '{0, 0, 0, 8'h00, 32'h0, 4'h0, 0, 0, 0, 0, 0, 0, 32'h0};
  axi_job_t read_job = '{0, 0, 0, 8'h00, 32'h0, 4'h0, 0, 0, 0, 0, 0, 0, 32'h0};

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at edge %0d (%s): %s", cycle, phase, message);
    if (errors == 300) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit is_axi_edge(longint moment);
    // clk_axi_en starts low and toggles at each falling edge, so clk_axi rises on even edges
    return moment % 2 == 0;
  endfunction

  function automatic longint next_axi_edge(longint after);
    return is_axi_edge(after + 1) ? after + 1 : after + 2;
  endfunction

  // A counter event of edge E is counted at the first clk_axi edge at or after E + 2
  function automatic longint counting_edge(longint moment);
    return is_axi_edge(moment + 2) ? moment + 2 : moment + 3;
  endfunction

  function automatic bit [31:0] settings_word(bit enable, int shift, int threshold);
    return {8'h00, 8'(threshold), 4'h0, 4'(shift), 7'h00, enable};
  endfunction

  // rst_n acts right after edge A + 1 and ends right after edge R + 1, with A the first edge sampled low
  function automatic bit core_held(longint moment);
    return core_window.open && moment >= core_window.low_edge + 2 &&
           (core_window.release_edge == 0 || moment <= core_window.release_edge + 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor, at every rising clk edge, before the design's registers update

  always @(posedge clk) begin
    observe();
    ->monitored;
  end

  function automatic void observe();
    cycle++;
    axi_edge = clk_axi_en;
    last_edge_axi = axi_edge;
    if (axi_edge != is_axi_edge(cycle))
      fail("bench: clk_axi_en out of phase");
    track_resets();
    commit_actions();
    apply_core_reset();
    check_output_levels();
    remember_status();
    check_west_ready();
    check_east();
    check_north();
    take_west();
    if (axi_edge)
      axi_clock_edge();
    else
      axi_between_edges();
    if (cycle >= watchdog_limit) begin
      $display("BENCH FAIL: watchdog at edge %0d in test %s", cycle, test_name);
      $error("watchdog: test %s did not finish within %0d edges", test_name, watchdog_limit);
      $finish;
    end
  endfunction

  // Resets

  // Everything accepted up to edge A + 1 has reached the model, and nothing unsent survives the reset
  function automatic void apply_core_reset();
    if (!core_window.open || core_window.model_told || cycle != core_window.low_edge + 2)
      return;
    model.core_reset();
    if (model.outputs_uncertain)
      model.discard_unsent();
    core_window.model_told = 1'b1;
    pulse_kind = NO_PULSE_IN;
    pulse_position = 0;
    bench_stored = 1'b0;
    east_position = 0;
    west_record = null;
    east_record = null;
    result_record = null;
    waiting_records.delete();
    east_offered = 1'b0;
    last_line = '0;
    last_segment = '0;
    last_lag = '0;
    last_quality = '0;
    last_weak = 1'b0;
  endfunction

  function automatic void track_resets();
    if (!rst_n) begin
      if (!core_window.open || core_window.release_edge != 0) begin
        if (core_window.open)
          fail("stimulus: rst_n fell again before the last reset was over");
        core_window = '{1, cycle, 0, 0};
      end
    end else if (core_window.open && core_window.release_edge == 0) begin
      core_window.release_edge = cycle;
      core_release_edge = cycle;
      first_accept_edge = 0;
      if (cycle - core_window.low_edge < 4)
        fail("stimulus: rst_n low for fewer than 4 edges");
    end
    if (core_window.open && cycle == core_window.low_edge + 2)
      checks_on = 1'b1;

    // The model's registers reset after the transfers of edge A + 1
    if (axi_window.open && cycle == axi_window.low_edge + 2) begin
      action_t action;
      action.kind = AXI_RESET_ACTION;
      action.moment = cycle - 1;
      actions.push_back(action);
    end
    if (!rst_axi_n) begin
      if (!axi_window.open || axi_window.release_edge != 0) begin
        if (axi_window.open)
          fail("stimulus: rst_axi_n fell again before the last reset was over");
        axi_window = '{1, cycle, 0, 0};
        address_held = 1'b0;
        data_held = 1'b0;
        response_due = 1'b0;
        read_due = 1'b0;
      end
    end else if (axi_window.open && axi_window.release_edge == 0) begin
      axi_window.release_edge = cycle;
      axi_ready_edge = is_axi_edge(cycle + 2) ? cycle + 2 : cycle + 3;
      if (cycle - axi_window.low_edge < 4)
        fail("stimulus: rst_axi_n low for fewer than 4 edges");
    end
    if (axi_window.open && cycle == axi_window.low_edge + 2)
      axi_levels_on = 1'b1;
    if (axi_window.open && cycle == axi_window.low_edge + 4)
      axi_checks_on = 1'b1;
    if (axi_window.open && axi_window.release_edge != 0 && cycle == axi_window.release_edge + 1) begin
      settings_shadow = SETTINGS_DEFAULT;
      counter_shadow = '{0, 0, 0, 0};
      counter_optional = '{0, 0, 0, 0};
      transmit_events.delete();
      weak_events.delete();
      framing_events.delete();
      orphan_events.delete();
    end
  endfunction

  // AXI handshakes held low by rst_axi_n, up to the clk_axi edge at or after R + 2
  function automatic bit axi_held(longint moment);
    return axi_window.open && moment >= axi_window.low_edge + 2 &&
           (axi_window.release_edge == 0 || moment <= axi_ready_edge);
  endfunction

  // Counter events, lost when they happen while rst_axi_n acts
  function automatic bit axi_reset_covers(longint moment);
    return axi_window.open && moment >= axi_window.low_edge + 2 &&
           (axi_window.release_edge == 0 || moment <= axi_window.release_edge + 1);
  endfunction

  // The specification leaves open whether an event at edge R + 1 of rst_axi_n, the last edge of the
  // reset, is counted, so either count passes and the next read settles it.
  function automatic void record_event(int counter, longint moment);
    bit undecided = axi_window.open && axi_window.release_edge != 0 && moment == axi_window.release_edge + 1;
    if (trace)
      $display("trace %0d: counter %0d event at edge %0d%s", cycle, counter, moment,
               undecided ? ", at R + 1 of rst_axi_n" : axi_reset_covers(moment) ? ", lost to rst_axi_n" : "");
    if (undecided) begin
      optional_events.push_back(moment);
      optional_counters.push_back(counter);
      return;
    end
    if (axi_reset_covers(moment))
      return;
    case (counter)
      TRANSMITS: transmit_events.push_back(moment);
      WEAK: weak_events.push_back(moment);
      FRAMING: framing_events.push_back(moment);
      ORPHANS: orphan_events.push_back(moment);
      default: ;
    endcase
  endfunction

  // The events of one clk_axi edge are added together, as the model's counter_after() takes them
  function automatic void count_events();
    int counted[4] = '{0, 0, 0, 0};
    while (optional_events.size() > 0 && counting_edge(optional_events[0]) <= cycle) begin
      counter_optional[optional_counters[0]]++;
      void'(optional_events.pop_front());
      void'(optional_counters.pop_front());
    end
    while (transmit_events.size() > 0 && counting_edge(transmit_events[0]) <= cycle) begin
      counted[TRANSMITS]++;
      void'(transmit_events.pop_front());
    end
    while (weak_events.size() > 0 && counting_edge(weak_events[0]) <= cycle) begin
      counted[WEAK]++;
      void'(weak_events.pop_front());
    end
    while (framing_events.size() > 0 && counting_edge(framing_events[0]) <= cycle) begin
      counted[FRAMING]++;
      void'(framing_events.pop_front());
    end
    while (orphan_events.size() > 0 && counting_edge(orphan_events[0]) <= cycle) begin
      counted[ORPHANS]++;
      void'(orphan_events.pop_front());
    end
    foreach (counted[counter]) begin
      if (trace && counted[counter] > 0)
        $display("trace %0d: counter %0d counts %0d at %04h", cycle, counter, counted[counter], counter_shadow[counter]);
      counter_shadow[counter] = counter_after(counter, counter_shadow[counter], counted[counter]);
    end
  endfunction

  // Model calls of the last edge

  function automatic void commit_actions();
    while (actions.size() > 0 && actions[0].moment < cycle) begin
      action_t action = actions.pop_front();
      case (action.kind)
        WEST_ACTION: commit_west(action);
        SETTINGS_ACTION: model.set_settings(action.value[0], int'(action.value[11:8]), int'(action.value[23:16]));
        CLEAR_ACTION: model.clear_counters(action.value[3:0]);
        AXI_RESET_ACTION: model.axi_reset();
        default: ;
      endcase
    end
  endfunction

  function automatic void commit_west(action_t action);
    bit stored_before;
    int transmits_before;
    int framing_before;
    int orphans_before;
    bit expect_transmit = 1'b0;
    bit expect_framing = 1'b0;
    bit expect_orphan = 1'b0;
    tracked_t new_kind = NO_PULSE_IN;

    // Taken while rst_n acts, which the bf_ready check has already reported
    if (action.in_reset) begin
      samples_in_reset++;
      return;
    end

    stored_before = model.stored();
    transmits_before = model.transmits();
    framing_before = model.framing();
    orphans_before = model.orphans();
    if (action.start) begin
      expect_framing = pulse_kind != NO_PULSE_IN;
      if (!action.value[0])
        new_kind = DISCARDED_IN;
      else if (!action.second)
        new_kind = FIRST_IN;
      else if (stored_before) begin
        new_kind = COMBINED_IN;
        expect_transmit = 1'b1;
      end else begin
        new_kind = DISCARDED_IN;
        expect_orphan = 1'b1;
      end
    end

    model.west_sample(action.data, action.start, action.second);

    if (model.transmits() != counter_after(TRANSMITS, transmits_before, int'(expect_transmit)) ||
        model.framing() != counter_after(FRAMING, framing_before, int'(expect_framing)) ||
        model.orphans() != counter_after(ORPHANS, orphans_before, int'(expect_orphan)))
      fail($sformatf("bench and model disagree on the counters at the bf_start of edge %0d", action.moment));
    if (expect_transmit)
      record_event(TRANSMITS, action.moment);
    if (expect_framing)
      record_event(FRAMING, action.moment);
    if (expect_orphan)
      record_event(ORPHANS, action.moment);

    if (action.start) begin
      if (pulse_kind == COMBINED_IN)
        close_west_record();
      pulse_kind = new_kind;
      pulse_position = 0;
      bench_stored = 1'b0;
      last_start_edge = action.moment;
      if (new_kind == COMBINED_IN) begin
        combined_count++;
        combined_first = stored_first;
        west_record = new();
        result_record = west_record;
        west_record.ready_low_before_start = ready_low_count;
        waiting_records.push_back(west_record);
        // The previous combined pulse has not left the east edge yet, so this one waits
        if (model.east.size() > 0) begin
          waits_seen++;
          flow_checks++;
          if (bf_ready)
            fail("bf_ready stays high after a second pulse's bf_start while the previous combined pulse is still leaving");
        end
      end
    end

    if (pulse_kind != NO_PULSE_IN) begin
      if (pulse_kind == FIRST_IN)
        incoming_first[pulse_position] = int'($signed(action.data));
      if (pulse_kind == COMBINED_IN) begin
        west_record.take(action.moment);
        if (measure && combined_count <= 3)
          second_edges[combined_count - 1][pulse_position] = action.moment;
      end
      pulse_position++;
      if (pulse_position == PULSE_SAMPLES) begin
        if (pulse_kind == FIRST_IN) begin
          stored_first = incoming_first;
          bench_stored = 1'b1;
          stored_edge = action.moment;
        end
        if (pulse_kind == COMBINED_IN)
          close_west_record();
        pulse_kind = NO_PULSE_IN;
      end
    end

    if (bench_stored != model.stored())
      fail("bench and model disagree on the stored first pulse");
  endfunction

  // A second pulse that ends early sends its complete rows east, and one without any sends nothing
  function automatic void close_west_record();
    if (west_record.received == PULSE_SAMPLES)
      west_record.expected = PULSE_SAMPLES;
    else
      west_record.expected = ROW_SAMPLES * (west_record.received / ROW_SAMPLES);
    west_record.ready_low_before_drain = ready_low_count;
    if (west_record.expected == 0) begin
      if (waiting_records.size() == 0 || waiting_records[$] != west_record)
        fail("bench: a combined pulse with nothing to send east is not the last one waiting");
      else
        void'(waiting_records.pop_back());
    end
    // A short second pulse may have sent all its rows before it ended
    if (west_record == east_record && east_record.sent == east_record.expected)
      east_record_done();
    west_record = null;
  endfunction

  // Output levels in every cycle, valid or not
  function automatic void check_output_levels();
    if (checks_on) begin
      level_checks++;
      if (core_held(cycle)) begin
        reset_checks++;
        if (bf_ready || hf_valid || dp_valid)
          fail($sformatf("output levels: bf_ready %0b, hf_valid %0b, dp_valid %0b during rst_n (low from edge %0d)",
                         bf_ready, hf_valid, dp_valid, core_window.low_edge));
        if (hf_data != '0 || hf_start || dp_line != '0 || dp_segment != '0 || dp_lag != '0 || dp_quality != '0 || dp_weak)
          fail("output levels: east or north fields not zero during rst_n");
      end else begin
        if (!hf_valid && (hf_data != '0 || hf_start))
          fail($sformatf("output levels: hf_data %05h, hf_start %0b while hf_valid is low", hf_data, hf_start));
        if (!dp_valid && (dp_line != last_line || dp_segment != last_segment || dp_lag != last_lag ||
                          dp_quality != last_quality || dp_weak != last_weak))
          fail($sformatf("output levels: north fields changed without dp_valid (line %0d segment %0d lag %0d quality %0d weak %0b)",
                         dp_line, dp_segment, $signed(dp_lag), dp_quality, dp_weak));
      end
    end

    if (axi_levels_on) begin
      level_checks++;
      if (axi_bresp != 2'b00 || axi_rresp != 2'b00)
        fail($sformatf("output levels: bresp %0d rresp %0d, not OKAY", axi_bresp, axi_rresp));
      if (!axi_rvalid && axi_rdata != 32'h0)
        fail($sformatf("output levels: rdata %08h while rvalid is low", axi_rdata));
      if (axi_held(cycle)) begin
        reset_checks++;
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail($sformatf("output levels: AXI awready %0b wready %0b arready %0b bvalid %0b rvalid %0b during rst_axi_n (low from edge %0d)",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_window.low_edge));
      end
    end
  endfunction

  // West edge

  function automatic void check_west_ready();
    if (core_window.open && core_window.release_edge != 0 && cycle == core_window.release_edge + 3) begin
      reset_checks++;
      if (!bf_ready)
        fail("bf_ready is still low at edge R + 3 of rst_n");
      core_window.open = 1'b0;
    end
    if (!checks_on)
      return;
    if (core_held(cycle))
      return;
    if (!bf_ready)
      ready_low_edges++;
    if (trace && bf_ready != ready_before)
      $display("trace %0d: bf_ready %0b, %0s pulse at %0d samples", cycle, bf_ready, pulse_kind.name(), pulse_position);
    ready_before = bf_ready;
    if (east_always_ready || pulse_kind != COMBINED_IN) begin
      flow_checks++;
      if (!bf_ready)
        fail(east_always_ready ? "bf_ready low while hf_ready is held high"
                               : "bf_ready low outside a combined second pulse");
    end
  endfunction

  function automatic void take_west();
    action_t action;
    if (!(bf_valid && bf_ready))
      return;
    west_taken = 1'b1;
    west_accepted++;
    if (trace && bf_start)
      $display("trace %0d: bf_start second %0b taken", cycle, bf_second);
    if (core_release_edge != 0 && first_accept_edge == 0)
      first_accept_edge = cycle;
    if (measure) begin
      if (west_measured == 0)
        west_first_edge = cycle;
      west_last_edge = cycle;
      west_measured++;
    end
    action.kind = WEST_ACTION;
    action.moment = cycle;
    action.data = bf_data;
    action.start = bf_start;
    action.second = bf_second;
    action.in_reset = core_held(cycle);
    action.value = axi_window.open && cycle >= axi_window.low_edge + 2 ? SETTINGS_DEFAULT : settings_shadow;
    actions.push_back(action);
  endfunction

  // East edge

  function automatic void check_east();
    bit cut;
    if (!hf_ready)
      ready_low_count++;
    if (!checks_on)
      return;
    cut = core_held(cycle);
    if (!cut)
      check_east_pace();
    if (!cut && hf_valid && !east_offered)
      check_issue_edge();

    if (hf_valid && hf_ready) begin
      if (model.east.size() == 0)
        fail($sformatf("east sample %05h (start %0b) with none expected", hf_data, hf_start));
      else begin
        east_sample_t expected = model.east.pop_front();
        east_checks++;
        last_east_edge = cycle;
        east_record_sample(expected.start);
        if (hf_data !== expected.data || hf_start !== expected.start)
          fail($sformatf("east sample %0d: got %05h start %0b, expected %05h start %0b",
                         expected.start ? 0 : east_position, hf_data, hf_start, expected.data, expected.start));
        if (expected.start) begin
          east_pulses++;
          east_position = 0;
        end
        if (east_position < PULSE_SAMPLES) begin
          int difference = int'($signed(hf_data)) - combined_first[east_position];
          if (difference == 32767 || difference == -32768)
            saturated_outputs++;
          if (measure && east_pulses >= 1 && east_pulses <= 3)
            east_edges[east_pulses - 1][east_position] = cycle;
        end
        east_position++;
      end
    end

    if (!cut && east_offered && (!hf_valid || hf_data !== offered_data || hf_start !== offered_start))
      fail("east sample withdrawn or changed before hf_ready");
    east_offered = hf_valid && !hf_ready && !cut;
    offered_data = hf_data;
    offered_start = hf_start;
  endfunction

  // East pace, before this edge's sample is taken. While the second pulse arrives at full rate the
  // east edge offers a sample every cycle, also after hf_ready has held it off. After its last sample
  // only the last row's lags may hold the drain, so it can pause only before sample 8067 (line 3, the
  // last row's first depth), and at full rate only within the last row. Every sample meets the combine
  // latency, so with hf_ready high since the bf_start none can be left 320 cycles after the last
  // second-pulse sample. A backlog that hf_ready left behind takes its own time, so that deadline is
  // not applied to it.
  localparam int LAST_ROW = PULSE_SAMPLES - ROW_SAMPLES;
  localparam int LAST_LAG_USE = LAST_ROW + LINES - 1;
  localparam int COMBINE_LIMIT = 320;

  function automatic void check_east_pace();
    combined_timing record = east_record;
    if (record == null && waiting_records.size() > 0)
      record = waiting_records[0];
    if (record == null)
      return;

    if (record == west_record && record.sent > 0 && record.full_rate && record.last_west_edge == cycle - 1) begin
      flow_checks++;
      if (!hf_valid)
        fail($sformatf("east edge idle after %0d samples while the second pulse arrives at full rate", record.sent));
    end

    if (record.expected != PULSE_SAMPLES || record.sent == PULSE_SAMPLES ||
        ready_low_count != record.ready_low_before_drain)
      return;
    flow_checks++;
    if (!hf_valid) begin
      record.pause++;
      if (trace)
        $display("trace %0d: east drain pause at sample %0d", cycle, record.sent);
      if (record.sent > LAST_LAG_USE)
        fail($sformatf("east drain paused at sample %0d, after the last row's lags were all in use", record.sent));
      else if (record.full_rate && record.sent < LAST_ROW)
        fail($sformatf("east drain of a full-rate pulse paused at sample %0d, before the last row", record.sent));
    end
    if (!record.late && ready_low_count == record.ready_low_before_start &&
        cycle > record.last_west_edge + COMBINE_LIMIT) begin
      record.late = 1'b1;
      fail($sformatf("east sample %0d not sent within %0d cycles of the last second-pulse sample",
                     record.sent, COMBINE_LIMIT));
    end
  endfunction

  // Issue edge of each sample after a pulse's first, checked where it is first offered. A sample of a
  // short pulse whose last pair never arrived complete is skipped, because the end of the pulse
  // releases it at no fixed edge.
  function automatic void check_issue_edge();
    combined_timing record = east_record;
    east_sample_t sample;
    int line;
    int segment;
    longint row_edge;
    longint segment_edge;
    longint pair_edge = 0;
    longint expected;

    if (record == null || model.east.size() == 0)
      return;
    sample = model.east[0];
    if (sample.start)
      return;
    line = sample.position % LINES;
    segment = sample.position / ROW_SAMPLES;
    if (sample.pair_position >= record.received) begin
      if (record == west_record)
        fail($sformatf("east sample %0d offered before second-pulse sample %0d, the end of its last pair",
                       sample.position, sample.pair_position));
      return;
    end
    if (sample.pair_position >= 0)
      pair_edge = record.west_edges[sample.pair_position];
    row_edge = record.result_edges[3][segment];
    segment_edge = record.result_edges[line][segment];
    if (row_edge == 0 || (sample.segment_wait > 0 && segment_edge == 0)) begin
      fail($sformatf("east sample %0d offered before the north results of its segment row", sample.position));
      return;
    end

    expected = wagtail_model_pkg::issuable_edge(sample, row_edge, segment_edge, pair_edge);
    if (expected < last_east_edge + 1)
      expected = last_east_edge + 1;
    issue_checks++;
    if (cycle != expected)
      fail($sformatf("east sample %0d (line %0d depth %0d) offered at edge %0d, the issue rule gives %0d (last acceptance %0d, row result %0d, segment result %0d, pair %0d at %0d)",
                     sample.position, line, sample.position / LINES, cycle, expected, last_east_edge,
                     row_edge, segment_edge, sample.pair_position, pair_edge));
  endfunction

  // Each east sample against its combined pulse, and the pulse's figures once it has left
  function automatic void east_record_sample(bit start);
    if (start) begin
      if (east_record != null)
        fail($sformatf("bench: a combined pulse starts east with %0d samples of the last one unsent",
                       east_record.expected - east_record.sent));
      east_record = null;
      if (waiting_records.size() == 0)
        fail("bench: a combined pulse starts east with none waiting");
      else
        east_record = waiting_records.pop_front();
    end
    if (east_record == null)
      return;
    east_record.sent_at(cycle);
    if (east_record.sent == east_record.expected)
      east_record_done();
  endfunction

  function automatic void east_record_done();
    east_done_edge = cycle;
    if (east_record.expected == PULSE_SAMPLES && ready_low_count == east_record.ready_low_before_drain) begin
      drains_checked++;
      if (east_record.pause > drain_pause_most)
        drain_pause_most = east_record.pause;
    end
    if (east_record.expected == PULSE_SAMPLES && east_record.full_rate &&
        ready_low_count == east_record.ready_low_before_start) begin
      timed_pulses++;
      if (east_record.latency_most > combine_latency_most)
        combine_latency_most = east_record.latency_most;
      if (east_record.latency_most > COMBINE_LIMIT)
        fail($sformatf("combine latency %0d cycles at east sample %0d, over the %0d-cycle limit",
                       east_record.latency_most, east_record.latency_position, COMBINE_LIMIT));
    end
    east_record = null;
  endfunction

  // North edge

  function automatic void check_north();
    if (!checks_on)
      return;
    if (dp_valid) begin
      int lag = int'($signed(dp_lag));
      if (model.north.size() == 0)
        fail($sformatf("north result line %0d segment %0d with none expected", dp_line, dp_segment));
      else begin
        north_result_t expected = model.north.pop_front();
        north_checks++;
        if (dp_line != expected.line || dp_segment != expected.segment || lag != expected.lag ||
            dp_weak != expected.is_weak || dp_quality != expected.quality)
          fail($sformatf("north result: got line %0d segment %0d lag %0d weak %0b quality %0d, expected line %0d segment %0d lag %0d weak %0b quality %0d",
                         dp_line, dp_segment, lag, dp_weak, dp_quality,
                         expected.line, expected.segment, expected.lag, expected.is_weak, expected.quality));
      end
      // The event belongs to the edge that raised dp_valid
      if (dp_weak)
        record_event(WEAK, cycle - 1);
      north_edges.push_back(cycle);
      if (north_edges.size() > 4) begin
        flow_checks++;
        if (cycle - north_edges[0] < 128)
          fail($sformatf("five north results within %0d cycles", cycle - north_edges[0] + 1));
        void'(north_edges.pop_front());
      end
      if (dp_line == 0 && dp_segment == 0)
        north_pulse++;
      if (measure && north_pulse >= 1 && north_pulse <= 3) begin
        int latency = int'(cycle - second_edges[north_pulse - 1][4 * (32 * dp_segment + 31) + dp_line]);
        if (latency > lag_latency)
          lag_latency = latency;
      end
      if (track_lags && north_pulse >= 1 && north_pulse <= tracked_scenes.size()) begin
        int error = lag - tracked_scenes[north_pulse - 1].segment_lag(dp_line, dp_segment);
        tracked_results++;
        if (!dp_weak) begin
          tracked_strong++;
          tracked_error_sum += error < 0 ? -error : error;
          if (error >= -16 && error <= 16)
            tracked_close++;
        end
      end
      if (result_record != null)
        result_record.result_edges[dp_line][dp_segment] = cycle;
      pulse_lags[dp_line][dp_segment] = lag;
      pulse_weak[dp_line][dp_segment] = dp_weak;
      pulse_result_edges[dp_line][dp_segment] = cycle - 1;
      last_line = dp_line;
      last_segment = dp_segment;
      last_lag = dp_lag;
      last_quality = dp_quality;
      last_weak = dp_weak;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI slave, checked at clk_axi edges

  // STATUS may trail the model by two clk cycles in bit 0 and four in bit 1, so a read at edge X can
  // show bit 0 as it was after edge X - 1, X - 2 or X - 3, and bit 1 as after any edge from X - 5 on
  function automatic void status_choices();
    for (int active_back = 1; active_back <= 5; active_back++)
      for (int stored_back = 1; stored_back <= 3; stored_back++)
        read_choices.push_back({30'h0, status_after[(cycle - active_back) % 16][1],
                                status_after[(cycle - stored_back) % 16][0]});
  endfunction

  int read_counter = -1;
  int read_optional = 0;

  function automatic void counter_choices(int counter);
    read_counter = counter;
    read_optional = counter_optional[counter];
    for (int extra = 0; extra <= read_optional; extra++)
      read_choices.push_back(32'(counter_after(counter, counter_shadow[counter], extra)));
  endfunction

  function automatic void expect_read(bit [7:0] address);
    read_counter = -1;
    read_choices.delete();
    read_mask = 32'hFFFF_FFFF;
    case (address[7:2])
      6'd0: begin
        read_choices.push_back(id_word(lag_count));
        if (!lag_count_known)
          read_mask = 32'hFFFF_00FF;
      end
      6'd1: read_choices.push_back(settings_shadow);
      6'd2: status_choices();
      6'd3: read_choices.push_back(32'h0);
      6'd4: counter_choices(TRANSMITS);
      6'd5: counter_choices(WEAK);
      6'd6: counter_choices(FRAMING);
      6'd7: counter_choices(ORPHANS);
      default: read_choices.push_back(32'h0);
    endcase
  endfunction

  // A counter read settles the open events counted before the edge that took it. Events counted since
  // that edge stay in the shadow, and open ones since then stay open.
  function automatic void check_read_data();
    int settled = -1;
    foreach (read_choices[index])
      if (settled < 0 && (axi_rdata & read_mask) == (read_choices[index] & read_mask))
        settled = index;
    register_checks++;
    if (trace)
      $display("trace %0d: read %02h returns %08h", cycle, read_job.address, axi_rdata);
    if (settled < 0)
      fail($sformatf("read of %02h returned %08h, expected %08h", read_job.address, axi_rdata, read_choices[0]));
    else if (read_counter >= 0 && read_optional > 0) begin
      counter_shadow[read_counter] = counter_after(read_counter, counter_shadow[read_counter], settled);
      counter_optional[read_counter] -= read_optional;
      read_optional = 0;
    end
  endfunction

  function automatic void apply_write();
    bit [31:0] mask = {{8{held_strobe[3]}}, {8{held_strobe[2]}}, {8{held_strobe[1]}}, {8{held_strobe[0]}}};
    action_t action;
    if (trace)
      $display("trace %0d: write %02h <= %08h strobe %b", cycle, held_address, held_data, held_strobe);
    case (held_address[7:2])
      6'd1: begin
        settings_shadow = ((settings_shadow & ~mask) | (held_data & mask)) & SETTINGS_BITS;
        action.kind = SETTINGS_ACTION;
        action.moment = cycle;
        action.value = settings_shadow;
        actions.push_back(action);
      end
      6'd3: if (held_strobe[0] && held_data[3:0] != 0) begin
        for (int counter = 0; counter < 4; counter++)
          if (held_data[counter]) begin
            counter_shadow[counter] = 0;
            counter_optional[counter] = 0;
            if (counter == read_counter)
              read_optional = 0;
          end
        action.kind = CLEAR_ACTION;
        action.moment = cycle;
        action.value = {28'h0, held_data[3:0]};
        actions.push_back(action);
      end
      default: ;
    endcase
  endfunction

  function automatic logic [37:0] axi_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_rdata};
  endfunction

  function automatic void axi_clock_edge();
    if (axi_window.open) begin
      if (axi_window.release_edge != 0 && cycle == axi_ready_edge)
        axi_window.open = 1'b0;
      count_events();
      return;
    end
    if (!axi_checks_on)
      return;

    handshake_checks++;
    if (axi_outputs_steady && axi_outputs() !== axi_outputs_before)
      fail("AXI outputs changed in the middle of a clk_axi cycle");
    if (axi_arready !== !read_due)
      fail($sformatf("arready %0b with %0s read response pending", axi_arready, read_due ? "a" : "no"));
    if (!response_due && (axi_awready !== !address_held || axi_wready !== !data_held))
      fail($sformatf("awready %0b wready %0b with the address %0sheld and the data %0sheld",
                     axi_awready, axi_wready, address_held ? "" : "not ", data_held ? "" : "not "));

    // Write response
    if (response_due && cycle >= response_from) begin
      if (!axi_bvalid)
        fail("bvalid low after the write took effect");
      else if (axi_bready) begin
        response_due = 1'b0;
        write_job.active = 1'b0;
        write_job.done = 1'b1;
      end
    end else if (!response_due && axi_bvalid)
      fail("bvalid high with no write");

    // Read response, checked at every edge until it is taken
    if (read_due && cycle >= read_from) begin
      if (!axi_rvalid)
        fail("rvalid low after the read address was taken");
      else
        check_read_data();
      if (axi_rvalid && axi_rready) begin
        read_due = 1'b0;
        read_job.result = axi_rdata;
        read_job.active = 1'b0;
        read_job.done = 1'b1;
      end
    end else if (!read_due && axi_rvalid)
      fail("rvalid high with no read");

    // Addresses and data, the read first, so that it sees the register before a write of this edge
    if (axi_arvalid && axi_arready) begin
      if (trace)
        $display("trace %0d: read %02h taken", cycle, axi_araddr);
      expect_read(axi_araddr);
      read_due = 1'b1;
      read_from = cycle + 2;
      read_job.address_done = 1'b1;
      read_job.accept_edge = cycle;
    end
    if (axi_awvalid && axi_awready) begin
      address_held = 1'b1;
      held_address = axi_awaddr;
      write_job.address_done = 1'b1;
    end
    if (axi_wvalid && axi_wready) begin
      data_held = 1'b1;
      held_data = axi_wdata;
      held_strobe = axi_wstrb;
      write_job.data_done = 1'b1;
    end
    if (address_held && data_held) begin
      apply_write();
      address_held = 1'b0;
      data_held = 1'b0;
      response_due = 1'b1;
      response_from = cycle + 2;
      write_job.accept_edge = cycle;
    end

    // The clear of this edge acts first, then the events that happened before it are counted
    count_events();
  endfunction

  // The slave's outputs may change only just after a clk_axi edge
  function automatic void axi_between_edges();
    axi_outputs_before = axi_outputs();
    axi_outputs_steady = axi_checks_on && !axi_window.open;
  endfunction

  // The model after every sample and reset of the last edge, and before this edge's east sample
  function automatic void remember_status();
    status_after[(cycle - 1) % 16] = {model.active(), model.stored()};
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers, at every falling clk edge

  always @(negedge clk) drive();

  function automatic void drive();
    clk_axi_en = ~clk_axi_en;
    if (core_reset_hold > 0) begin
      rst_n = 1'b0;
      core_reset_hold--;
    end else
      rst_n = 1'b1;
    if (axi_reset_hold > 0) begin
      rst_axi_n = 1'b0;
      axi_reset_hold--;
    end else
      rst_axi_n = 1'b1;
    // A sink may wait for hf_valid before it raises hf_ready
    if (east_after_valid)
      hf_ready = hf_valid && drive_random.chance(east_ready_permille);
    else
      hf_ready = !east_hold_low && (east_ready_permille >= 1000 || drive_random.chance(east_ready_permille));
    drive_west();
    if (last_edge_axi || !rst_axi_n)
      drive_axi();
  endfunction

  function automatic void drive_west();
    bit holding = bf_valid && !west_taken;
    if (west_taken) begin
      if (west_queue.size() > 0)
        void'(west_queue.pop_front());
      west_taken = 1'b0;
    end
    // A sample once offered stays until it is taken
    if (west_queue.size() > 0 && (holding || !west_paused) && west_queue[0].idle <= 0) begin
      bf_valid = 1'b1;
      bf_data = west_queue[0].data;
      bf_start = west_queue[0].start;
      bf_second = west_queue[0].second;
    end else begin
      if (west_queue.size() > 0 && !west_paused)
        west_queue[0].idle--;
      bf_valid = 1'b0;
      bf_data = 16'(drive_random.next());
      bf_start = drive_random.chance(500);
      bf_second = drive_random.chance(500);
    end
  endfunction

  function automatic void drive_axi();
    if (!rst_axi_n) begin
      if (write_job.active) begin
        write_job.active = 1'b0;
        write_job.aborted = 1'b1;
      end
      if (read_job.active) begin
        read_job.active = 1'b0;
        read_job.aborted = 1'b1;
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (write_job.active && !write_job.address_done && write_job.address_wait <= 0) begin
      axi_awvalid = 1'b1;
      axi_awaddr = write_job.address;
    end else begin
      if (write_job.active && !write_job.address_done)
        write_job.address_wait--;
      axi_awvalid = 1'b0;
      axi_awaddr = 8'(drive_random.next());
    end
    if (write_job.active && !write_job.data_done && write_job.data_wait <= 0) begin
      axi_wvalid = 1'b1;
      axi_wdata = write_job.data;
      axi_wstrb = write_job.strobe;
    end else begin
      if (write_job.active && !write_job.data_done)
        write_job.data_wait--;
      axi_wvalid = 1'b0;
      axi_wdata = 32'(drive_random.next());
      axi_wstrb = 4'(drive_random.next());
    end
    if (write_job.active && write_job.address_done && write_job.data_done) begin
      if (write_job.response_wait > 0) begin
        write_job.response_wait--;
        axi_bready = 1'b0;
      end else
        axi_bready = 1'b1;
    end else
      axi_bready = 1'b0;

    if (read_job.active && !read_job.address_done && read_job.address_wait <= 0) begin
      axi_arvalid = 1'b1;
      axi_araddr = read_job.address;
    end else begin
      if (read_job.active && !read_job.address_done)
        read_job.address_wait--;
      axi_arvalid = 1'b0;
      axi_araddr = 8'(drive_random.next());
    end
    if (read_job.active && read_job.address_done) begin
      if (read_job.response_wait > 0) begin
        read_job.response_wait--;
        axi_rready = 1'b0;
      end else
        axi_rready = 1'b1;
    end else
      axi_rready = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic step(int count = 1);
    repeat (count) @(monitored);
  endtask

  // Returns just after the monitor has seen this edge
  task automatic step_to(longint moment);
    if (cycle > moment)
      fail($sformatf("test: edge %0d had already passed", moment));
    while (cycle < moment)
      @(monitored);
  endtask

  task automatic wait_accepted(longint count, int limit = 60000);
    longint deadline = cycle + limit;
    while (west_accepted < count && cycle < deadline)
      @(monitored);
    if (west_accepted < count)
      fail($sformatf("west stalled: %0d of %0d samples accepted", west_accepted, count));
  endtask

  task automatic wait_west_done(int limit = 60000);
    wait_accepted(west_pushed, limit);
  endtask

  task automatic wait_quiet(int limit = 30000);
    int quiet = 0;
    longint deadline = cycle + limit;
    while (quiet < 48) begin
      @(monitored);
      if (west_accepted == west_pushed && model.east.size() == 0 && model.north.size() == 0 &&
          !hf_valid && !dp_valid && !write_job.active && !read_job.active)
        quiet++;
      else
        quiet = 0;
      if (cycle >= deadline) begin
        fail($sformatf("not drained after %0d cycles: %0d west samples, %0d east samples and %0d north results outstanding",
                       limit, west_pushed - west_accepted, model.east.size(), model.north.size()));
        return;
      end
    end
  endtask

  function automatic void push_beat(logic [15:0] data, bit start, bit second, int idle = 0);
    beat_t beat;
    beat.data = data;
    beat.start = start;
    beat.second = start ? second : drive_random.chance(500);
    beat.idle = idle;
    west_queue.push_back(beat);
    west_pushed++;
  endfunction

  function automatic void push_pulse(echo_scene scene, bit second, int count = PULSE_SAMPLES,
                                     int valid_permille = 1000, int first_idle = 0);
    for (int position = 0; position < count; position++) begin
      int idle = position == 0 ? first_idle : 0;
      if (valid_permille < 1000)
        while (idle < 60 && !drive_random.chance(valid_permille))
          idle++;
      push_beat(16'(second ? scene.second[position] : scene.first[position]), position == 0, second, idle);
    end
  endfunction

  function automatic void push_strays(int count);
    for (int index = 0; index < count; index++)
      push_beat(16'(drive_random.next()), 1'b0, 1'b0);
  endfunction

  // Drops every sample not yet offered, and withdraws the one offered
  function automatic void west_flush();
    west_pushed -= west_queue.size() - (west_taken ? 1 : 0);
    west_queue.delete();
    west_taken = 1'b0;
  endfunction

  task automatic axi_write_start(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                 int address_wait = 0, int data_wait = 0, int response_wait = 0);
    longint deadline = cycle + 4000;
    while (write_job.active && cycle < deadline)
      @(monitored);
    if (write_job.active)
      fail("test: AXI write channel stuck");
    write_job.address = address;
    write_job.data = data;
    write_job.strobe = strobe;
    write_job.address_wait = address_wait;
    write_job.data_wait = data_wait;
    write_job.response_wait = response_wait;
    write_job.address_done = 1'b0;
    write_job.data_done = 1'b0;
    write_job.done = 1'b0;
    write_job.aborted = 1'b0;
    write_job.accept_edge = 0;
    write_job.active = 1'b1;
  endtask

  task automatic axi_write_wait();
    longint deadline = cycle + 4000;
    while (write_job.active && cycle < deadline)
      @(monitored);
    if (write_job.active)
      fail($sformatf("AXI write of %02h did not complete", write_job.address));
  endtask

  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           int address_wait = 0, int data_wait = 0, int response_wait = 0);
    axi_write_start(address, data, strobe, address_wait, data_wait, response_wait);
    axi_write_wait();
  endtask

  task automatic axi_read_start(bit [7:0] address, int response_wait = 0, int address_wait = 0);
    longint deadline = cycle + 4000;
    while (read_job.active && cycle < deadline)
      @(monitored);
    if (read_job.active)
      fail("test: AXI read channel stuck");
    read_job.address = address;
    read_job.address_wait = address_wait;
    read_job.response_wait = response_wait;
    read_job.address_done = 1'b0;
    read_job.done = 1'b0;
    read_job.aborted = 1'b0;
    read_job.accept_edge = 0;
    read_job.active = 1'b1;
  endtask

  task automatic axi_read_wait(output bit [31:0] data);
    longint deadline = cycle + 4000;
    while (read_job.active && cycle < deadline)
      @(monitored);
    if (read_job.active)
      fail($sformatf("AXI read of %02h did not complete", read_job.address));
    data = read_job.result;
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, input int response_wait = 0);
    axi_read_start(address, response_wait);
    axi_read_wait(data);
  endtask

  task automatic read_check(bit [7:0] address, int response_wait = 0);
    bit [31:0] data;
    axi_read(address, data, response_wait);
  endtask

  task automatic read_all_registers();
    for (int address = 0; address <= 'h1C; address += 4)
      read_check(8'(address));
    read_check(8'h20);
  endtask

  task automatic write_settings(bit enable, int shift, int threshold);
    axi_write(SETTINGS_ADDRESS, settings_word(enable, shift, threshold));
  endtask

  // A test waits for an AXI edge, so that the transfer it starts lands two edges later
  task automatic step_to_axi_edge();
    step(1);
    if (!axi_edge)
      step(1);
  endtask

  // rst_n and rst_axi_n go low at the next falling edge, so the first edge sampled low is the next one
  task automatic pull_resets(bit core, bit axi, int length = 4);
    if (core)
      core_reset_hold = length;
    if (axi)
      axi_reset_hold = length;
  endtask

  // Scenes

  function automatic void add_full_scale(echo_scene scene);
    scene.set_content(0, 1, 2, FULL_SCALE);
    scene.set_content(3, 40, 41, FULL_SCALE);
  endfunction

  function automatic echo_scene speckle_scene(bit full_scale = 1'b1);
    echo_scene scene = new();
    for (int line = 0; line < LINES; line++) begin
      real amplitude = 2.0 + 3.0 * scene_random.uniform();
      real period = 700.0 + 900.0 * scene_random.uniform();
      real angle = 6.283185307179586 * scene_random.uniform();
      real first_lag = -1.0 + 2.0 * scene_random.uniform();
      scene.set_smooth_profile(line, first_lag - amplitude * $sin(angle), amplitude, period, angle);
    end
    if (full_scale)
      add_full_scale(scene);
    scene.build(scene_random);
    return scene;
  endfunction

  // ---------------------------------------------------------------------------
  // Start of every run: both resets from time zero, then the ID register

  task automatic prologue(bit stray_at_release = 1'b1);
    bit [31:0] identity;
    longint release_edge;
    core_reset_hold = 6;
    axi_reset_hold = 6;
    while (core_window.release_edge == 0 || axi_window.release_edge == 0)
      step(1);
    release_edge = core_window.release_edge;
    step_to(release_edge + 2);
    if (stray_at_release)
      push_beat(16'(drive_random.next()), 1'b0, 1'b0);
    step_to(axi_ready_edge);
    axi_read_start(ID_ADDRESS);
    axi_read_wait(identity);
    reset_checks++;
    if (read_job.accept_edge != axi_ready_edge + 2)
      fail($sformatf("first AXI address taken at edge %0d, expected %0d", read_job.accept_edge, axi_ready_edge + 2));
    if (stray_at_release && first_accept_edge != release_edge + 3)
      fail($sformatf("first west sample taken at edge %0d, expected R + 3 = %0d", first_accept_edge, release_edge + 3));
    lag_count = int'(identity[15:8]);
    if (lag_count < 7 || lag_count > 13 || lag_count % 2 == 0)
      fail($sformatf("ID gives LAG_COUNT %0d, not an odd number from 7 to 13", lag_count));
    else
      model = new(lag_count);
    lag_count_known = 1'b1;
    $display("%s: LAG_COUNT %0d from the ID register", test_name, lag_count);
  endtask

  // ---------------------------------------------------------------------------
  // workload: three transmits back to back at full rate, and the figures

  task automatic run_workload();
    echo_scene scenes[3];
    int shifts[3] = '{8, 7, 9};
    int thresholds[3] = '{102, 90, 120};
    longint marks[3];
    longint input_rate;
    longint output_rate = 1000000;
    longint combine_latency = 0;
    bit complete;

    prologue(1'b0);
    watchdog_limit = cycle + 60000;
    east_always_ready = 1'b1;
    measure = 1'b1;
    track_lags = 1'b1;

    for (int transmit = 0; transmit < 3; transmit++) begin
      scenes[transmit] = speckle_scene();
      tracked_scenes.push_back(scenes[transmit]);
    end
    for (int transmit = 0; transmit < 3; transmit++) begin
      marks[transmit] = west_pushed;
      push_pulse(scenes[transmit], 1'b0);
      push_pulse(scenes[transmit], 1'b1);
    end

    // Each transmit's settings are written during the second pulse before it
    phase = "three transmits at full rate";
    for (int transmit = 1; transmit < 3; transmit++) begin
      wait_accepted(marks[transmit - 1] + PULSE_SAMPLES + 500);
      write_settings(1'b1, shifts[transmit], thresholds[transmit]);
      read_check(STATUS_ADDRESS);
      read_check(TRANSMITS_ADDRESS);
      read_check(WEAK_ADDRESS);
    end
    wait_west_done();
    wait_quiet();

    complete = east_pulses == 3 && north_pulse == 3 && west_measured == 6 * PULSE_SAMPLES;
    if (!complete) begin
      fail($sformatf("workload incomplete: %0d combined pulses east, %0d north, %0d west samples",
                     east_pulses, north_pulse, west_measured));
      return;
    end
    input_rate = 1000 * west_measured / (west_last_edge - west_first_edge + 1);
    for (int transmit = 0; transmit < 3; transmit++) begin
      longint span = east_edges[transmit][PULSE_SAMPLES - 1] - east_edges[transmit][0] + 1;
      longint rate = 1000 * PULSE_SAMPLES / span;
      if (rate < output_rate)
        output_rate = rate;
      for (int position = 0; position < PULSE_SAMPLES; position++) begin
        int line = position % 4;
        int depth = position / 4;
        int target = depth + 14 > DEPTHS - 1 ? DEPTHS - 1 : depth + 14;
        longint latency = east_edges[transmit][4 * target + line] - second_edges[transmit][position];
        if (latency > combine_latency)
          combine_latency = latency;
      end
    end
    $display("FIGURE input_rate_permille %0d", input_rate);
    $display("FIGURE output_rate_permille %0d", output_rate);
    $display("FIGURE combine_latency_cycles %0d", combine_latency);
    $display("FIGURE lag_latency_cycles %0d", lag_latency);
  endtask

  // ---------------------------------------------------------------------------
  // resets: each reset alone and both, at 4 edges, around transfers between clk and clk_axi

  // An orphan second pulse of a few samples, its bf_start offered for edge
  task automatic orphan_at(longint moment, int samples = 3);
    step_to(moment - 1);
    push_beat(16'(drive_random.next()), 1'b1, 1'b1);
    push_strays(samples - 1);
  endtask

  // rst_n in each cycle of a SETTINGS write and a counter read
  task automatic sweep_core_reset_around_transfers();
    bit [31:0] data;
    for (int offset = -3; offset <= 4; offset++) begin
      longint base = next_axi_edge(cycle + 6);
      longint landing = base + 2;
      longint low = landing + offset;
      longint release_edge = low + 4;
      bit [31:0] value = settings_word(bit'(offset & 1), 5 + (offset & 3), 70 + 20 * (offset + 3));
      phase = $sformatf("rst_n at offset %0d from a SETTINGS write and an ORPHANS read", offset);
      for (longint moment = cycle + 1; moment <= base; moment++) begin
        step_to(moment);
        if (moment == low - 1)
          pull_resets(1'b1, 1'b0);
        if (moment == base) begin
          axi_write_start(SETTINGS_ADDRESS, value);
          axi_read_start(ORPHANS_ADDRESS);
        end
      end
      if (low - 1 > base) begin
        step_to(low - 1);
        pull_resets(1'b1, 1'b0);
      end
      axi_write_wait();
      axi_read_wait(data);
      reset_checks++;
      if (write_job.accept_edge != landing || read_job.accept_edge != landing)
        fail($sformatf("with rst_n low from edge %0d, the write landed at %0d and the read at %0d, not %0d",
                       low, write_job.accept_edge, read_job.accept_edge, landing));
      // An orphan offered exactly as bf_ready rises counts when the written enable is 1
      step_to(release_edge + 2);
      push_beat(16'(drive_random.next()), 1'b1, 1'b1);
      step_to(release_edge + 4);
      if (first_accept_edge != release_edge + 3)
        fail($sformatf("first sample after rst_n taken at edge %0d, not R + 3 = %0d", first_accept_edge, release_edge + 3));
      read_check(SETTINGS_ADDRESS);
      read_check(ORPHANS_ADDRESS);
      read_check(STATUS_ADDRESS);
    end
  endtask

  // rst_axi_n in each cycle of a SETTINGS write, then an orphan at R + 1 or R + 2
  task automatic sweep_axi_reset_around_settings();
    for (int offset = -3; offset <= 3; offset++) begin
      longint base = next_axi_edge(cycle + 6);
      longint landing = base + 2;
      longint low = landing + offset;
      longint release_edge = low + 4;
      phase = $sformatf("rst_axi_n at offset %0d from a SETTINGS write", offset);
      for (longint moment = cycle + 1; moment <= base; moment++) begin
        step_to(moment);
        if (moment == low - 1)
          pull_resets(1'b0, 1'b1);
        if (moment == base)
          axi_write_start(SETTINGS_ADDRESS, settings_word(1'b0, 3, 200));
      end
      if (low - 1 > base) begin
        step_to(low - 1);
        pull_resets(1'b0, 1'b1);
      end
      axi_write_wait();
      orphan_at(release_edge + 1 + (offset & 1));
      step_to(axi_ready_edge);
      read_check(SETTINGS_ADDRESS);
      read_check(ORPHANS_ADDRESS);
      read_check(FRAMING_ADDRESS);
    end
  endtask

  // rst_n in each cycle around an orphan's bf_start
  task automatic sweep_core_reset_around_event();
    for (int offset = -3; offset <= 2; offset++) begin
      longint start = cycle + 8;
      longint low = start + offset;
      phase = $sformatf("rst_n at offset %0d from an orphan bf_start", offset);
      for (longint moment = cycle + 1; moment < start; moment++) begin
        step_to(moment);
        if (moment == low - 1)
          pull_resets(1'b1, 1'b0);
        if (moment == start - 1) begin
          push_beat(16'(drive_random.next()), 1'b1, 1'b1);
          push_strays(2);
        end
      end
      step_to(low + 8);
      wait_west_done(200);
      read_check(ORPHANS_ADDRESS);
      read_check(FRAMING_ADDRESS);
    end
  endtask

  // rst_axi_n in each cycle around an orphan's bf_start: only events from R + 2 on are counted
  task automatic sweep_axi_reset_around_event();
    for (int offset = -7; offset <= 2; offset++) begin
      longint start = cycle + 12;
      longint low = start + offset;
      phase = $sformatf("rst_axi_n at offset %0d from an orphan bf_start", offset);
      for (longint moment = cycle + 1; moment < start; moment++) begin
        step_to(moment);
        if (moment == low - 1)
          pull_resets(1'b0, 1'b1);
        if (moment == start - 1) begin
          push_beat(16'(drive_random.next()), 1'b1, 1'b1);
          push_strays(2);
        end
      end
      step_to((start > low + 4 ? start : low + 4) + 1);
      if (axi_window.open)
        step_to(axi_ready_edge);
      read_check(ORPHANS_ADDRESS);
      read_check(FRAMING_ADDRESS);
    end
  endtask

  // Both resets, rst_axi_n one edge later and longer, around a write and an orphan
  task automatic sweep_both_resets();
    for (int offset = -2; offset <= 2; offset++) begin
      longint base = next_axi_edge(cycle + 6);
      longint landing = base + 2;
      longint low = landing + offset;
      phase = $sformatf("both resets at offset %0d from a SETTINGS write", offset);
      for (longint moment = cycle + 1; moment <= base; moment++) begin
        step_to(moment);
        if (moment == low - 1)
          pull_resets(1'b1, 1'b0);
        if (moment == low)
          pull_resets(1'b0, 1'b1, 5);
        if (moment == base) begin
          axi_write_start(SETTINGS_ADDRESS, settings_word(1'b1, 9, 10));
          push_beat(16'(drive_random.next()), 1'b1, 1'b1);
        end
      end
      if (low > base) begin
        step_to(low - 1);
        pull_resets(1'b1, 1'b0);
        step_to(low);
        pull_resets(1'b0, 1'b1, 5);
      end
      axi_write_wait();
      step_to(low + 12);
      wait_west_done(200);
      read_check(SETTINGS_ADDRESS);
      read_check(ORPHANS_ADDRESS);
      read_check(FRAMING_ADDRESS);
    end
  endtask

  // Resets in the middle of combined pulses
  task automatic resets_in_traffic();
    echo_scene scene;
    longint mark;
    longint release_edge;
    bit [31:0] data;

    phase = "rst_n in a combined pulse";
    write_settings(1'b1, 10, 80);
    scene = speckle_scene();
    mark = west_pushed;
    push_pulse(scene, 1'b0);
    push_pulse(scene, 1'b1);
    wait_accepted(mark + PULSE_SAMPLES + 1500);
    pull_resets(1'b1, 1'b0);
    release_edge = cycle + 5;
    step_to(release_edge + 2);
    west_flush();
    push_strays(200);
    step_to(release_edge + 4);
    if (first_accept_edge != release_edge + 3)
      fail($sformatf("first sample after rst_n taken at edge %0d, not R + 3 = %0d", first_accept_edge, release_edge + 3));
    push_beat(16'(drive_random.next()), 1'b1, 1'b1);
    push_strays(50);
    wait_west_done();
    read_check(TRANSMITS_ADDRESS);
    read_check(ORPHANS_ADDRESS);
    read_check(STATUS_ADDRESS);

    phase = "rst_axi_n in a combined pulse";
    write_settings(1'b1, 11, 140);
    scene = speckle_scene();
    mark = west_pushed;
    push_pulse(scene, 1'b0);
    push_pulse(scene, 1'b1);
    wait_accepted(mark + PULSE_SAMPLES + 3000);
    axi_read_start(TRANSMITS_ADDRESS, 60);
    axi_write_start(SETTINGS_ADDRESS, settings_word(1'b1, 2, 30), 4'hF, 0, 60);
    step(12);
    pull_resets(1'b0, 1'b1);
    step(2);
    if (!write_job.aborted || !read_job.aborted)
      fail("test: AXI transfers were not open when rst_axi_n fell");
    while (axi_window.open)
      step(1);
    read_check(SETTINGS_ADDRESS);
    read_check(TRANSMITS_ADDRESS);
    wait_west_done();
    wait_quiet();
    read_all_registers();

    phase = "both resets in a first pulse";
    scene = speckle_scene();
    mark = west_pushed;
    push_pulse(scene, 1'b0, 2000);
    wait_accepted(mark + 1000);
    pull_resets(1'b1, 1'b1);
    release_edge = cycle + 5;
    step_to(release_edge + 2);
    west_flush();
    push_strays(30);
    push_beat(16'(drive_random.next()), 1'b1, 1'b1);
    push_strays(20);
    wait_west_done();
    read_check(STATUS_ADDRESS);
    read_check(ORPHANS_ADDRESS);
  endtask

  // FRAMING and ORPHANS climb to the top through rst_axi_n, which clears them, and rst_n, which keeps
  // them, and saturate with two events each, FRAMING at 0xFFFD and ORPHANS at 0xFFFE. rst_axi_n
  // then clears them at 0xFFFF while early starts go on. The first start after rst_n ends no pulse,
  // so FRAMING falls one behind ORPHANS, which lets the top-up reach the targets.
  task automatic climb_through_resets();
    longint mark;
    phase = "climb to FRAMING 0xFFFD and ORPHANS 0xFFFE, rst_axi_n after 16,000 starts";
    axi_write(CLEAR_ADDRESS, 32'hC);
    mark = west_accepted;
    start_climb('hFFFE, 'hFFFE);
    wait_accepted(mark + 16000, 20000);
    pull_resets(1'b0, 1'b1);
    phase = "climb with rst_n after 40,000 starts";
    wait_accepted(mark + 40000, 30000);
    pull_resets(1'b1, 1'b0);
    finish_climb('hFFFD, 'hFFFE);

    phase = "FRAMING saturates with two events at 0xFFFD and ORPHANS with two at 0xFFFE";
    starts_meet_read("oo", FRAMING_ADDRESS);
    expect_counters('hFFFF, 'hFFFF);
    phase = "events at 0xFFFF";
    starts_meet_read("fo", ORPHANS_ADDRESS);
    expect_counters('hFFFF, 'hFFFF);

    phase = "rst_axi_n at 0xFFFF among early starts";
    mark = west_accepted;
    repeat (60)
      push_beat(16'(drive_random.next()), 1'b1, 1'b1);
    wait_accepted(mark + 20);
    pull_resets(1'b0, 1'b1);
    wait_west_done();
    while (axi_window.open)
      step(1);
    read_check(FRAMING_ADDRESS);
    read_check(ORPHANS_ADDRESS);
    if (counter_shadow[FRAMING] == 'hFFFF || counter_shadow[ORPHANS] == 'hFFFF || counter_shadow[ORPHANS] == 0)
      fail("test: rst_axi_n did not fall among the early starts");
  endtask

  task automatic run_resets();
    prologue();
    watchdog_limit = cycle + 150000;
    east_always_ready = 1'b1;

    // Counters with something to lose
    orphan_at(cycle + 4, 4);
    orphan_at(cycle + 8, 4);
    wait_west_done();
    read_all_registers();

    sweep_core_reset_around_transfers();
    sweep_axi_reset_around_settings();
    sweep_core_reset_around_event();
    sweep_axi_reset_around_event();
    sweep_both_resets();
    write_settings(1'b1, 8, 102);
    resets_in_traffic();
    climb_through_resets();
  endtask

  // ---------------------------------------------------------------------------
  // registers: reset values, access types, strobes, ordering and collisions

  // A counter clear that lands at edge landing and a read of address at edge sample, both begun two
  // edges early, around count orphan starts on consecutive edges from edge start
  task automatic clear_and_read_at(bit [3:0] mask, longint landing, bit [7:0] address, longint sample,
                                   longint start = 0, int count = 0);
    bit [31:0] data;
    longint last = landing - 2 > sample - 2 ? landing - 2 : sample - 2;
    if (count > 0 && start - 1 > last)
      last = start - 1;
    for (longint moment = cycle + 1; moment <= last; moment++) begin
      step_to(moment);
      if (moment == landing - 2)
        axi_write_start(CLEAR_ADDRESS, {28'h0, mask});
      if (moment == sample - 2)
        axi_read_start(address);
      if (count > 0 && moment == start - 1) begin
        for (int index = 0; index < count; index++)
          push_beat(16'(drive_random.next()), 1'b1, 1'b1);
        push_strays(2);
      end
    end
    axi_write_wait();
    axi_read_wait(data);
    if (write_job.accept_edge != landing || read_job.accept_edge != sample)
      fail($sformatf("test: clear at %0d and read at %0d, planned %0d and %0d",
                     write_job.accept_edge, read_job.accept_edge, landing, sample));
    if (count > 0 && last_start_edge != start + count - 1)
      fail($sformatf("test: last bf_start at %0d, planned %0d", last_start_edge, start + count - 1));
  endtask

  // COUNTER_CLEAR lands at the clk_axi edge that counts an orphan's events, or one clk_axi cycle off,
  // and a read at that edge does not see them yet
  task automatic clear_meets_event(bit [3:0] mask, int shift_axi_cycles, bit start_on_axi_edge);
    longint start;
    longint counted;
    phase = $sformatf("clear %b one clk_axi cycle off by %0d, bf_start on %0s edge", mask, shift_axi_cycles,
                      start_on_axi_edge ? "a clk_axi" : "an odd");
    step_to_axi_edge();
    start = cycle + (start_on_axi_edge ? 8 : 9);
    counted = counting_edge(start);
    clear_and_read_at(mask, counted + 2 * shift_axi_cycles, ORPHANS_ADDRESS, counted, start, 1);
    read_check(ORPHANS_ADDRESS);
    read_check(FRAMING_ADDRESS);
  endtask

  // A SETTINGS write whose update falls on an orphan's bf_start edge
  task automatic settings_meet_start(bit enable);
    longint landing;
    phase = $sformatf("SETTINGS enable %0b written at an orphan's bf_start", enable);
    step_to_axi_edge();
    landing = cycle + 4;
    step_to(landing - 2);
    axi_write_start(SETTINGS_ADDRESS, settings_word(enable, 8, 102));
    orphan_at(landing);
    axi_write_wait();
    if (last_start_edge != landing || write_job.accept_edge != landing)
      fail("test: SETTINGS write and bf_start did not meet");
    read_check(ORPHANS_ADDRESS);
  endtask

  // Threshold change during transmit A, B straight after, and a write at B's bf_start edge
  task automatic threshold_handover();
    echo_scene first_scene;
    echo_scene second_scene;
    longint start_a;
    longint start_b;
    longint start_b_second;
    longint start_c;
    longint mark;
    phase = "threshold change in transmit A, B back to back";

    write_settings(1'b1, 5, 40);
    first_scene = new();
    first_scene.noise = 2500.0;
    for (int line = 0; line < LINES; line++)
      first_scene.set_smooth_profile(line, 0.5 * line - 0.7, 2.5, 900.0 + 100.0 * line, 0.3 * line);
    first_scene.set_content(2, 60, 63, SAME_SIGN);
    first_scene.build(scene_random);
    second_scene = speckle_scene();

    step_to_axi_edge();
    start_a = cycle + 2;
    start_b = start_a + 2 * PULSE_SAMPLES;
    start_b_second = start_b + PULSE_SAMPLES;
    start_c = start_b_second + 1100;
    step_to(start_a - 1);
    mark = west_pushed;
    push_pulse(first_scene, 1'b0);
    push_pulse(first_scene, 1'b1);
    push_pulse(second_scene, 1'b0);
    push_pulse(second_scene, 1'b1, 1100);
    push_pulse(first_scene, 1'b0, 20);

    // Mid-segment writes during A's second pulse, the last one for B
    wait_accepted(mark + PULSE_SAMPLES + 1000);
    write_settings(1'b1, 6, 180);
    wait_accepted(mark + PULSE_SAMPLES + 4017);
    write_settings(1'b1, 4, 200);
    read_check(SETTINGS_ADDRESS, 3);

    step_to(start_b - 2);
    axi_write_start(SETTINGS_ADDRESS, settings_word(1'b1, 9, 10));
    axi_write_wait();
    if (write_job.accept_edge != start_b || last_start_edge != start_b)
      fail($sformatf("test: the write landed at %0d and B started at %0d, planned %0d", write_job.accept_edge, last_start_edge, start_b));

    // TRANSMITS and FRAMING cleared at the clk_axi edge that counts B's second pulse and C's early start
    step_to(start_b_second);
    axi_write_start(CLEAR_ADDRESS, 32'h1);
    axi_write_wait();
    if (last_start_edge != start_b_second || write_job.accept_edge != start_b_second + 2)
      fail("test: TRANSMITS clear did not meet B's second pulse");
    read_check(TRANSMITS_ADDRESS);
    step_to(start_c);
    axi_write_start(CLEAR_ADDRESS, 32'h4);
    axi_write_wait();
    if (last_start_edge != start_c || write_job.accept_edge != start_c + 2)
      fail("test: FRAMING clear did not meet C's bf_start");
    read_check(FRAMING_ADDRESS);
    read_check(TRANSMITS_ADDRESS);
    wait_west_done();
  endtask

  // STATUS read at edge sample, begun two edges early
  task automatic status_at(longint sample);
    bit [31:0] data;
    step_to(sample - 2);
    axi_read_start(STATUS_ADDRESS);
    axi_read_wait(data);
    if (read_job.accept_edge != sample)
      fail($sformatf("test: STATUS read at %0d, planned %0d", read_job.accept_edge, sample));
  endtask

  // STATUS at the last edge of each bit's tolerance, where it must show the change: bit 0 three edges
  // after the sample that changes it, bit 1 five edges after the bf_start or the last east sample
  task automatic status_polling();
    echo_scene scene = speckle_scene(1'b0);
    longint last_first;
    longint start;
    longint finish;

    // The first pulse ends and the next pulse starts on odd edges, so that each limit is a clk_axi edge
    phase = "STATUS polled as a first pulse completes and a combined pulse starts";
    step_to_axi_edge();
    last_first = cycle + 1 + PULSE_SAMPLES;
    start = last_first + 8;
    push_pulse(scene, 1'b0, PULSE_SAMPLES, 1000, 1);
    push_pulse(scene, 1'b1, PULSE_SAMPLES, 1000, 7);
    status_at(last_first + 3);
    status_at(start + 1);
    status_at(start + 5);
    if (stored_edge != last_first || last_start_edge != start)
      fail($sformatf("test: first pulse stored at %0d and second pulse started at %0d, planned %0d and %0d",
                     stored_edge, last_start_edge, last_first, start));

    phase = "STATUS polled as a combined pulse leaves";
    wait_west_done();
    while (model.active())
      step(1);
    finish = cycle;
    status_at(is_axi_edge(finish + 5) ? finish + 5 : finish + 6);

    phase = "STATUS polled as a first pulse completes and the next bf_start clears it";
    step_to_axi_edge();
    last_first = cycle + 1 + PULSE_SAMPLES;
    start = last_first + 8;
    push_pulse(scene, 1'b0, PULSE_SAMPLES, 1000, 1);
    push_pulse(scene, 1'b0, 20, 1000, 7);
    status_at(last_first + 3);
    status_at(start + 3);
    if (stored_edge != last_first || last_start_edge != start)
      fail($sformatf("test: first pulse stored at %0d and the next started at %0d, planned %0d and %0d",
                     stored_edge, last_start_edge, last_first, start));
    wait_west_done();
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [7:0] addresses[$] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h3C,
                               8'h40, 8'h80, 8'hC0, 8'hFC, 8'h01, 8'h05, 8'h06, 8'h07, 8'h0E, 8'h13};
    bit [7:0] read_only[$] = '{8'h00, 8'h08, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h3C, 8'hFC, 8'h0B};

    prologue();
    watchdog_limit = cycle + 70000;
    east_always_ready = 1'b1;

    phase = "reset values and unmapped addresses";
    foreach (addresses[index])
      read_check(addresses[index]);

    phase = "writes to read-only and unmapped addresses";
    foreach (read_only[index]) begin
      axi_write(read_only[index], 32'hFFFF_FFFF);
      read_check(read_only[index]);
    end
    read_all_registers();

    phase = "write strobes";
    axi_write(SETTINGS_ADDRESS, 32'hFFFF_FFFF, 4'b0000);
    read_check(SETTINGS_ADDRESS);
    axi_write(SETTINGS_ADDRESS, 32'hFFFF_FFFF, 4'b0100);
    read_check(SETTINGS_ADDRESS);
    axi_write(SETTINGS_ADDRESS, 32'h0000_0000, 4'b0010);
    read_check(SETTINGS_ADDRESS);
    axi_write(SETTINGS_ADDRESS, 32'hA5A5_A5A4, 4'b1001);
    read_check(SETTINGS_ADDRESS);
    axi_write(8'h05, 32'h5A5A_5A5B, 4'b0110);
    read_check(8'h07);
    for (int trial = 0; trial < 10; trial++) begin
      axi_write(SETTINGS_ADDRESS, 32'(drive_random.next()), 4'(drive_random.next()));
      read_check(SETTINGS_ADDRESS);
    end
    axi_write(CLEAR_ADDRESS, 32'hF, 4'b0000);
    axi_write(SETTINGS_ADDRESS, SETTINGS_DEFAULT);

    phase = "address and data in either order, slow responses";
    axi_write(SETTINGS_ADDRESS, settings_word(1'b1, 7, 33), 4'hF, 0, 3);
    read_check(SETTINGS_ADDRESS);
    axi_write(SETTINGS_ADDRESS, settings_word(1'b1, 6, 44), 4'hF, 3, 0);
    read_check(SETTINGS_ADDRESS, 5);
    axi_write(SETTINGS_ADDRESS, settings_word(1'b1, 5, 55), 4'hF, 1, 1, 6);
    axi_read(SETTINGS_ADDRESS, data, 7);

    phase = "a read and a write of one register at one edge";
    step_to_axi_edge();
    fork
      axi_write(SETTINGS_ADDRESS, settings_word(1'b1, 9, 66));
      read_check(SETTINGS_ADDRESS);
    join
    if (write_job.accept_edge != read_job.accept_edge)
      fail("test: read and write did not meet");
    read_check(SETTINGS_ADDRESS);
    step_to_axi_edge();
    fork
      axi_write(ID_ADDRESS, 32'h0);
      read_check(ID_ADDRESS);
    join

    phase = "counter clears";
    orphan_at(cycle + 4, 3);
    orphan_at(cycle + 6, 3);
    orphan_at(cycle + 6, 3);
    wait_west_done();
    step_to_axi_edge();
    fork
      axi_write(CLEAR_ADDRESS, 32'h4);
      read_check(FRAMING_ADDRESS);
    join
    step_to_axi_edge();
    fork
      axi_write(CLEAR_ADDRESS, 32'h8);
      read_check(CLEAR_ADDRESS);
    join
    read_all_registers();

    // A clear at the clk_axi edge that counts an event, and one clk_axi cycle either side
    for (int shift = -1; shift <= 1; shift++) begin
      clear_meets_event(4'b1000, shift, 1'b0);
      clear_meets_event(4'b1100, shift, 1'b1);
    end

    // A SETTINGS write at the edge of a bf_start is not seen by that pulse
    pull_resets(1'b1, 1'b0);
    step(8);
    settings_meet_start(1'b0);
    pull_resets(1'b1, 1'b0);
    step(8);
    orphan_at(cycle + 4);
    wait_west_done();
    read_check(ORPHANS_ADDRESS);
    pull_resets(1'b1, 1'b0);
    step(8);
    settings_meet_start(1'b1);
    wait_west_done();
    read_check(ORPHANS_ADDRESS);
    read_check(SETTINGS_ADDRESS);

    status_polling();
    threshold_handover();
    wait_quiet();
    status_handover_cases();
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: east stalls mid-pulse, into the next first pulse, and at random

  task automatic run_backpressure();
    echo_scene first_scene;
    echo_scene second_scene;
    longint mark;
    int low_before;
    longint release_edge;

    prologue();
    watchdog_limit = cycle + 100000;
    write_settings(1'b1, 12, 100);
    first_scene = speckle_scene();
    second_scene = speckle_scene();
    mark = west_pushed;
    push_pulse(first_scene, 1'b0);
    push_pulse(first_scene, 1'b1);
    push_pulse(second_scene, 1'b0);
    push_pulse(second_scene, 1'b1);

    phase = "east held off mid-pulse";
    wait_accepted(mark + PULSE_SAMPLES + 2000);
    east_hold_low = 1'b1;
    step(400);
    east_hold_low = 1'b0;
    wait_accepted(mark + PULSE_SAMPLES + 4000);
    low_before = ready_low_edges;
    east_hold_low = 1'b1;
    step(900);
    east_hold_low = 1'b0;
    flow_checks++;
    if (ready_low_edges == low_before)
      fail("bf_ready never fell while the east edge was held off for 900 cycles");

    phase = "second pulse waiting for the east edge";
    wait_accepted(mark + PULSE_SAMPLES + 6000);
    west_paused = 1'b1;
    step(800);
    west_paused = 1'b0;

    // Held off from the end of A's second pulse through B's first pulse, so B's second pulse waits
    write_settings(1'b1, 13, 60);
    wait_accepted(mark + 2 * PULSE_SAMPLES - 100);
    east_hold_low = 1'b1;
    wait_accepted(mark + 3 * PULSE_SAMPLES + 1);
    step(100);
    east_hold_low = 1'b0;
    flow_checks++;
    if (waits_seen == 0)
      fail("stimulus: B's second pulse never had to wait for the east edge");

    phase = "random hf_ready";
    east_ready_permille = 600;
    wait_accepted(mark + 3 * PULSE_SAMPLES + 3000);
    east_ready_permille = 1000;

    phase = "combined pulse cut by rst_n while the east edge is held off";
    wait_accepted(mark + 3 * PULSE_SAMPLES + 6000);
    west_paused = 1'b1;
    east_hold_low = 1'b1;
    step(100);
    pull_resets(1'b1, 1'b0);
    release_edge = cycle + 5;
    step_to(release_edge + 2);
    west_flush();
    west_paused = 1'b0;
    east_hold_low = 1'b0;
    push_strays(20);
    wait_west_done();
    read_check(STATUS_ADDRESS);

    phase = "hf_ready raised only in cycles that offer a sample";
    east_after_valid = 1'b1;
    east_ready_permille = 700;
    first_scene = speckle_scene();
    push_pulse(first_scene, 1'b0);
    push_pulse(first_scene, 1'b1);
    push_pulse(second_scene, 1'b0, 20);
    wait_west_done();
    wait_quiet();
    east_after_valid = 1'b0;
    east_ready_permille = 1000;

    phase = "west stop";
    west_stop_cases();
  endtask

  // ---------------------------------------------------------------------------
  // bubbles: random input gaps, a long gap after the first second-pulse sample, idle at the end

  task automatic run_bubbles();
    echo_scene scene;
    prologue();
    watchdog_limit = cycle + 80000;
    east_always_ready = 1'b1;
    phase = "random input bubbles";
    write_settings(1'b1, 14, 70);
    scene = speckle_scene();
    push_pulse(scene, 1'b0, PULSE_SAMPLES, 750);
    push_beat(16'(scene.second[0]), 1'b1, 1'b1);
    for (int position = 1; position < PULSE_SAMPLES; position++) begin
      int idle = position == 1 ? 200 : 0;
      if (position % 700 == 350)
        idle = drive_random.between(30, 90);
      while (idle < 60 && !drive_random.chance(800))
        idle++;
      push_beat(16'(scene.second[position]), 1'b0, 1'b0, idle);
    end
    wait_west_done();
    wait_quiet();

    // The other lines' results of the row are done during the gap, so this line's lag and the centre of
    // its segment s + 2 come as early as they can
    phase = "a long gap before the last sample of one line in each segment";
    scene = speckle_scene();
    push_pulse(scene, 1'b0);
    for (int position = 0; position < PULSE_SAMPLES; position++) begin
      int depth = position / LINES;
      int segment = depth / SEGMENT_DEPTHS;
      bit last = depth % SEGMENT_DEPTHS == SEGMENT_DEPTHS - 1 && position % LINES == segment % LINES;
      push_beat(16'(scene.second[position]), position == 0, 1'b1, last ? 60 : 0);
    end
    wait_west_done();
    wait_quiet();

    // Gaps of 120 to 180 cycles up to 13 depths after every third row ends, while line 0 still needs
    // taps of that row, so its last samples wait for their pairs. After each gap every row waits for its
    // results, and line 3 at whole lag 1 gets its first four words just in time. The lags ramp slowly
    // from 0, so that the search centres follow them.
    phase = "west gaps just after segment rows end";
    write_settings(1'b1, 8, 102);
    scene = new();
    for (int depth = 0; depth < DEPTHS; depth++) begin
      int ramp = depth / 3;
      scene.lag16[0][depth] = ramp < 168 ? ramp : 168;
      scene.lag16[1][depth] = ramp < 168 ? -ramp : -168;
      scene.lag16[2][depth] = 8;
      scene.lag16[3][depth] = ramp < 24 ? ramp : 24;
    end
    scene.build(scene_random);
    push_pulse(scene, 1'b0);
    for (int position = 0; position < PULSE_SAMPLES; position++) begin
      int row = position / ROW_SAMPLES;
      int idle = 0;
      if (row >= 4 && row % 3 == 1 && position % ROW_SAMPLES == LINES * (row / 3 % 14))
        idle = 120 + 10 * (row % 7);
      push_beat(16'(scene.second[position]), position == 0, 1'b1, idle);
    end
    wait_west_done();
    wait_quiet();
    flow_checks++;
    if (drains_checked == 0)
      fail("the drain after the last second-pulse sample was not seen");
    $display("%s: the east drain paused for %0d cycles at most", test_name, drain_pause_most);
  endtask

  // ---------------------------------------------------------------------------
  // framing: early starts, short second pulses, orphans and stray samples

  task automatic run_framing();
    echo_scene scene_b;
    echo_scene scene_c;
    echo_scene scene_d;
    longint mark;

    prologue();
    watchdog_limit = cycle + 45000;
    east_always_ready = 1'b1;
    write_settings(1'b1, 1, 60);
    scene_b = speckle_scene();
    scene_c = speckle_scene();
    scene_d = speckle_scene();
    scene_b.set_content(0, 0, 0, FULL_SCALE);
    phase = "early starts and short second pulses";

    mark = west_pushed;
    push_pulse(scene_c, 1'b0, 500);
    push_pulse(scene_b, 1'b0);
    push_strays(40);
    push_pulse(scene_b, 1'b1, 126);
    push_pulse(scene_c, 1'b0);
    push_pulse(scene_c, 1'b1, 382);
    push_pulse(scene_d, 1'b0);
    push_pulse(scene_d, 1'b1, 2047);
    push_pulse(scene_b, 1'b1, 300);
    push_pulse(scene_d, 1'b0, 400);
    push_pulse(scene_c, 1'b1, 100);

    // Each first pulse takes the shift written while the one before ran
    wait_accepted(mark + 600);
    write_settings(1'b1, 2, 150);
    wait_accepted(mark + 500 + PULSE_SAMPLES + 20);
    read_check(STATUS_ADDRESS);
    wait_accepted(mark + 500 + PULSE_SAMPLES + 40 + 126 + 100);
    write_settings(1'b1, 3, 20);
    wait_west_done();
    wait_quiet();
  endtask

  // Pulses that arrive while enable is 0, and the shortest second pulses
  task automatic run_framing_enable();
    echo_scene scene;
    echo_scene other;
    longint mark;

    prologue();
    watchdog_limit = cycle + 50000;
    east_always_ready = 1'b1;
    scene = speckle_scene();
    other = speckle_scene();

    phase = "first pulse with enable 0";
    write_settings(1'b0, 4, 90);
    mark = west_pushed;
    push_pulse(scene, 1'b0);
    push_strays(30);
    wait_accepted(mark + PULSE_SAMPLES + 10);
    read_check(STATUS_ADDRESS);
    write_settings(1'b1, 4, 90);
    push_pulse(other, 1'b1, 200);
    push_pulse(scene, 1'b0);
    wait_west_done();
    read_check(STATUS_ADDRESS);

    phase = "second pulse with enable 0";
    write_settings(1'b0, 4, 90);
    mark = west_pushed;
    push_pulse(scene, 1'b1, 300);
    wait_west_done();
    write_settings(1'b1, 5, 110);
    push_pulse(other, 1'b1, 100);
    wait_west_done();
    read_all_registers();

    phase = "second pulses of 1 and 253 samples";
    push_pulse(other, 1'b0);
    push_pulse(other, 1'b1, 1);
    push_pulse(scene, 1'b0);
    push_pulse(scene, 1'b1, 253);
    push_pulse(other, 1'b0, 10);
    wait_west_done();
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // lags: steps, extremes, centre changes, silent and non-inverted segments

  function automatic void lag_ramp(echo_scene scene, int line, int start_segment, int end_segment, int from, int to);
    for (int segment = start_segment; segment <= end_segment; segment++) begin
      int span = end_segment - start_segment;
      int lag = span == 0 ? to : from + (to - from) * (segment - start_segment) / span;
      scene.set_segment_lag(line, segment, lag);
    end
  endfunction

  task automatic run_lags();
    echo_scene scene = new();
    int thresholds[3] = '{128, 96, 160};
    int half_span;
    int centre;
    prologue();
    half_span = (lag_count - 1) / 2;
    watchdog_limit = cycle + 110000;
    east_always_ready = 1'b1;
    track_lags = 1'b1;
    write_settings(1'b1, 6, 102);

    // Line 0: strong +H in segment 10 and -1 from segment 12, then a centre change at every segment.
    // Segment 12 is centred on +H, so -1 lies just below its window and the best value is at lag 0,
    // the window's lower end. Segment 14 is then centred on 0 and finds -1. The peak is +H rather than
    // a fixed +4, so the case holds for every LAG_COUNT (+3 with seven lags, +4 with nine).
    lag_ramp(scene, 0, 0, 8, 0, 16 * half_span);
    lag_ramp(scene, 0, 9, 11, 16 * half_span, 16 * half_span);
    lag_ramp(scene, 0, 12, 19, -16, -16);
    for (int segment = 20; segment < 40; segment++)
      scene.set_segment_lag(0, segment, segment % 2 == 0 ? 40 : -24);
    lag_ramp(scene, 0, 40, 56, -16, -200);
    lag_ramp(scene, 0, 57, 63, -200, -200);

    // Line 1: beyond the window in segment 0, integer steps to +12 and beyond, fractional steps back
    scene.set_segment_lag(1, 0, 72);
    scene.set_segment_lag(1, 1, 64);
    for (int segment = 2; segment <= 14; segment++)
      scene.set_segment_lag(1, segment, 16 * ((segment + 6) * 12 / 20));
    lag_ramp(scene, 1, 15, 30, 196, 210);
    lag_ramp(scene, 1, 31, 50, 192, 37);
    lag_ramp(scene, 1, 51, 63, 40, 190);

    // Line 2: the mirror, in fractional steps
    scene.set_segment_lag(2, 0, -70);
    lag_ramp(scene, 2, 1, 14, -60, -189);
    lag_ramp(scene, 2, 15, 30, -195, -209);
    lag_ramp(scene, 2, 31, 50, -190, -11);
    lag_ramp(scene, 2, 51, 63, -8, -191);

    // Line 3: silent stretch, non-inverted echo, ties, half steps, exact inversions
    lag_ramp(scene, 3, 0, 63, 20, -20);
    scene.set_content(3, 4, 6, SILENT);
    scene.set_content(3, 10, 12, SAME_SIGN);
    scene.set_content(3, 15, 15, DC_INVERTED);
    scene.set_content(3, 17, 17, DC_SAME);
    scene.set_content(3, 20, 21, FULL_SCALE);
    scene.set_content(3, 24, 24, FIRST_ONLY);
    scene.set_content(3, 26, 26, SECOND_ONLY);
    scene.set_content(3, 30, 30, MATCHED);
    scene.set_content(3, 33, 33, MATCHED);
    scene.set_content(3, 36, 38, SILENT);
    scene.set_content(3, 60, 63, SILENT);
    for (int segment = 44; segment < 52; segment++)
      scene.set_segment_lag(3, segment, segment % 2 == 0 ? 8 : -24);
    scene.set_segment_lag(3, 30, 0);
    scene.set_segment_lag(3, 33, 0);
    scene.build(scene_random);

    // Segment 12 of line 0 holds one echo, because in speckle the sidelobes and chance peaks of a
    // single segment can outweigh the small correlation left at lag 0 by a true lag of -1
    scene.set_point_echo(0, 11 * SEGMENT_DEPTHS + 16, 13 * SEGMENT_DEPTHS + 15, 12 * SEGMENT_DEPTHS + 16, -16, 6000.0);

    // A bright first-pulse sample on each side of an exactly inverted segment
    scene.first[4 * (33 * 32 - 2) + 3] = 30000;
    scene.first[4 * (33 * 32 + 33) + 3] = -30000;

    // A stored first pulse that is never used is replaced by the next one
    phase = "lag profiles";
    tracked_scenes.push_back(scene);
    push_pulse(speckle_scene(), 1'b0);
    push_pulse(scene, 1'b0);
    push_pulse(scene, 1'b1);
    wait_west_done();
    wait_quiet();

    centre = int'(wagtail_model_pkg::round_half_away(longint'(pulse_lags[0][10]), 16));
    $display("%s: line 0 lags %0d, %0d and %0d/16 in segments 10, 12 and 14, with %0d lags", test_name,
             pulse_lags[0][10], pulse_lags[0][12], pulse_lags[0][14], lag_count);
    if (centre != half_span || pulse_lags[0][12] != 0 || pulse_lags[0][14] < -24 || pulse_lags[0][14] > -8)
      fail("stimulus: line 0 does not peak at +H in segment 10, at the window's end in 12 and at -1 in 14");

    foreach (thresholds[index])
      threshold_transmit(thresholds[index]);
  endtask

  // Segments at threshold T, with shift 0 so that small samples reduce to themselves. With B a multiple
  // of T's odd part, E2 = (256 B / T)^2 gives 65536 C^2 = T^2 E1 E2 exactly, which is strong, and
  // one unit more or less of E2 moves the segment just below or above the threshold.
  task automatic threshold_transmit(int threshold);
    echo_scene scene = new();
    int odd_part = threshold;
    int strong_expected = 0;
    int strong_seen = 0;
    while (odd_part % 2 == 0)
      odd_part /= 2;
    phase = $sformatf("segments at threshold %0d", threshold);
    write_settings(1'b1, 0, threshold);
    for (int line = 0; line < LINES; line++)
      scene.set_content(line, 0, SEGMENTS - 1, SILENT);
    scene.build(scene_random);
    for (int line = 0; line < LINES; line++)
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        int second_amplitude = odd_part * (1 + (segment + 2 * line) % 5);
        int root = 256 * second_amplitude / threshold;
        int offset = (segment + line) % 3 - 1;
        scene.set_threshold_echo(line, segment, 20 + 3 * segment / 2 + line, second_amplitude, root * root + offset);
        if (offset <= 0)
          strong_expected++;
      end
    push_pulse(scene, 1'b0);
    push_pulse(scene, 1'b1);
    wait_west_done();
    wait_quiet();
    for (int line = 0; line < LINES; line++)
      for (int segment = 0; segment < SEGMENTS; segment++)
        if (!pulse_weak[line][segment])
          strong_seen++;
    flow_checks++;
    if (strong_seen != strong_expected)
      fail($sformatf("stimulus: %0d segments strong at threshold %0d, planned %0d", strong_seen, threshold, strong_expected));
  endtask

  // ---------------------------------------------------------------------------
  // saturation: clipped full-scale bursts at half phase, full scale at the extreme shifts

  task automatic run_saturation();
    echo_scene scene;
    prologue();
    watchdog_limit = cycle + 40000;
    east_always_ready = 1'b1;

    scene = new();
    scene.burst_period = 6;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      scene.lag16[0][depth] = 8;
      scene.lag16[1][depth] = 24;
      scene.lag16[2][depth] = -8;
      scene.lag16[3][depth] = depth < 1024 ? 40 : -56;
    end
    scene.set_content(0, 0, 63, FULL_SCALE);
    scene.set_content(1, 0, 63, FULL_SCALE);
    scene.set_content(2, 0, 31, FULL_SCALE);
    scene.set_content(3, 0, 15, FULL_SCALE);
    scene.dc_level = -32768;
    scene.set_content(2, 34, 36, DC_SAME);
    scene.set_content(3, 20, 22, MATCHED);
    scene.level = 120.0;
    scene.noise = 3.0;
    scene.build(scene_random);

    phase = "shift 0 and threshold 0";
    write_settings(1'b1, 0, 0);
    push_pulse(scene, 1'b0);
    push_pulse(scene, 1'b1);
    wait_accepted(west_pushed - 100);
    phase = "shift 15 and threshold 255";
    write_settings(1'b1, 15, 255);
    scene.dc_level = 32767;
    scene.build(scene_random);
    push_pulse(scene, 1'b0);
    push_pulse(scene, 1'b1, 1024);
    push_pulse(scene, 1'b0, 10);
    wait_west_done();
    wait_quiet();
    flow_checks++;
    if (saturated_outputs == 0)
      fail("stimulus: no combined sample shows a saturated interpolator");
    $display("%s: %0d combined samples at the interpolator's limits", test_name, saturated_outputs);
  endtask

  // ---------------------------------------------------------------------------
  // counters: two events in one clk_axi cycle, clears that meet them, saturation at 0xFFFF and WEAK wrapping

  // Orphan starts on consecutive samples, the first one on edge start
  task automatic consecutive_starts(longint start, int count);
    step_to(start - 1);
    for (int index = 0; index < count; index++)
      push_beat(16'(drive_random.next()), 1'b1, 1'b1);
    push_strays(2);
  endtask

  // A transmit at full rate, from the next clk_axi edge plus idle edges. Returns its second pulse's bf_start edge.
  task automatic transmit_from_axi_edge(echo_scene scene, int idle, output longint start);
    longint mark;
    step_to_axi_edge();
    mark = west_pushed;
    push_pulse(scene, 1'b0, PULSE_SAMPLES, 1000, idle);
    push_pulse(scene, 1'b1);
    wait_accepted(mark + PULSE_SAMPLES + 1);
    step(1);
    start = last_start_edge;
  endtask

  // WEAK events of three silent segments: their edges are learned from one transmit, and two more
  // transmits, one edge apart, meet them with clears one clk_axi cycle before, at and after the
  // counting edge, and with a read at that edge
  task automatic weak_meets_clear();
    echo_scene scene = speckle_scene(1'b0);
    int segments[3] = '{16, 32, 48};
    longint offsets[3];
    longint start;

    foreach (segments[index])
      scene.set_content(0, segments[index], segments[index], SILENT);
    scene.build(scene_random);

    phase = "WEAK edges of three silent segments";
    transmit_from_axi_edge(scene, 0, start);
    wait_west_done();
    wait_quiet();
    foreach (segments[index]) begin
      offsets[index] = pulse_result_edges[0][segments[index]] - start;
      if (!pulse_weak[0][segments[index]])
        fail($sformatf("stimulus: silent segment %0d of line 0 is not weak", segments[index]));
    end

    for (int idle = 0; idle < 2; idle++) begin
      transmit_from_axi_edge(scene, idle, start);
      foreach (segments[index]) begin
        longint event_edge = start + offsets[index];
        longint counted = counting_edge(event_edge);
        phase = $sformatf("WEAK clear %0d clk_axi cycles off the counting edge of a weak result at edge %0d",
                          index - 1, event_edge);
        clear_and_read_at(4'b0010, counted + 2 * (index - 1), WEAK_ADDRESS, counted);
        read_check(WEAK_ADDRESS);
        if (pulse_result_edges[0][segments[index]] != event_edge || !pulse_weak[0][segments[index]])
          fail($sformatf("stimulus: the weak result of segment %0d came at edge %0d, not %0d as in the first transmit",
                         segments[index], pulse_result_edges[0][segments[index]], event_edge));
      end
      wait_west_done();
      wait_quiet();
    end
  endtask

  // Saturation of FRAMING and ORPHANS

  // Starts on consecutive edges that take FRAMING and ORPHANS from their values after every event so
  // far to the targets. An orphan raises both, a one-sample first pulse FRAMING alone, and a start
  // that finds no pulse in progress is no early start. Returns 0 when FRAMING would have to fall
  // further behind ORPHANS.
  function automatic bit push_climb(int framing_target, int orphans_target);
    int orphans = orphans_target - counter_shadow[ORPHANS];
    int starts = framing_target - counter_shadow[FRAMING] + (pulse_kind == NO_PULSE_IN ? 1 : 0);
    if (orphans < 0 || starts < orphans)
      return 1'b0;
    repeat (starts - orphans)
      push_beat(16'(drive_random.next()), 1'b1, 1'b0);
    repeat (orphans)
      push_beat(16'(drive_random.next()), 1'b1, 1'b1);
    return 1'b1;
  endfunction

  // FRAMING is cleared first when it would have to fall behind ORPHANS
  task automatic start_climb(int framing_target, int orphans_target);
    if (push_climb(framing_target, orphans_target))
      return;
    axi_write(CLEAR_ADDRESS, 32'h4);
    if (!push_climb(framing_target, orphans_target))
      fail($sformatf("test: no climb from FRAMING %04h and ORPHANS %04h to %04h and %04h",
                     counter_shadow[FRAMING], counter_shadow[ORPHANS], framing_target, orphans_target));
  endtask

  // Waits for the climb's starts and their counts, and tops the climb up after a reset took events from it
  task automatic finish_climb(int framing_target, int orphans_target);
    for (int round = 0; ; round++) begin
      wait_west_done(80000);
      step(8);
      read_check(FRAMING_ADDRESS);
      read_check(ORPHANS_ADDRESS);
      if (counter_shadow[FRAMING] == framing_target && counter_shadow[ORPHANS] == orphans_target)
        return;
      if (round == 2)
        break;
      start_climb(framing_target, orphans_target);
    end
    fail($sformatf("test: the climb ended at FRAMING %04h and ORPHANS %04h, not %04h and %04h",
                   counter_shadow[FRAMING], counter_shadow[ORPHANS], framing_target, orphans_target));
  endtask

  // Starts from an odd edge, so that two on consecutive edges are counted at one clk_axi edge, with a
  // read of address at that edge and a clear of mask landing there. In pattern 'o' is an orphan, 'f' a
  // one-sample first pulse and '.' an edge without a sample.
  task automatic starts_meet_read(string pattern, bit [7:0] address, bit [3:0] mask = 4'b0000);
    bit [31:0] data;
    longint start;
    longint counted;
    int idle = 0;
    step_to_axi_edge();
    start = cycle + 9;
    counted = counting_edge(start + pattern.len() - 1);
    for (longint moment = cycle + 1; moment <= counted - 2; moment++) begin
      step_to(moment);
      if (moment == start - 1)
        foreach (pattern[index])
          if (pattern[index] == ".")
            idle++;
          else begin
            push_beat(16'(drive_random.next()), 1'b1, pattern[index] == "o", idle);
            idle = 0;
          end
      if (moment == counted - 2) begin
        axi_read_start(address);
        if (mask != 0)
          axi_write_start(CLEAR_ADDRESS, {28'h0, mask});
      end
    end
    axi_read_wait(data);
    if (mask != 0)
      axi_write_wait();
    if (read_job.accept_edge != counted || (mask != 0 && write_job.accept_edge != counted) ||
        last_start_edge != start + pattern.len() - 1)
      fail($sformatf("test: starts up to %0d, read at %0d and clear at %0d, planned %0d and %0d",
                     last_start_edge, read_job.accept_edge, write_job.accept_edge, start + pattern.len() - 1, counted));
    read_check(FRAMING_ADDRESS);
    read_check(ORPHANS_ADDRESS);
  endtask

  function automatic void expect_counters(int framing, int orphans);
    if (counter_shadow[FRAMING] != framing || counter_shadow[ORPHANS] != orphans)
      fail($sformatf("test: FRAMING %04h and ORPHANS %04h, planned %04h and %04h",
                     counter_shadow[FRAMING], counter_shadow[ORPHANS], framing, orphans));
  endfunction

  // Two climbs to the top. In the first FRAMING saturates with one event at 0xFFFE and ORPHANS with
  // two at 0xFFFD, and both are cleared at 0xFFFF at an edge that counts new events. In the second
  // FRAMING saturates with two events at 0xFFFE and ORPHANS with one, and both stay at 0xFFFF through
  // rst_n. A read meets each count that saturates a counter.
  task automatic saturating_climbs();
    phase = "climb to FRAMING 0xFFFE and ORPHANS 0xFFFC";
    axi_write(CLEAR_ADDRESS, 32'hC);
    start_climb('hFFFE, 'hFFFC);
    finish_climb('hFFFE, 'hFFFC);
    phase = "FRAMING saturates with one event at 0xFFFE";
    starts_meet_read("o", FRAMING_ADDRESS);
    expect_counters('hFFFF, 'hFFFD);
    phase = "ORPHANS saturates with two events at 0xFFFD";
    starts_meet_read("oo", ORPHANS_ADDRESS);
    expect_counters('hFFFF, 'hFFFF);
    phase = "events at 0xFFFF";
    starts_meet_read("of", FRAMING_ADDRESS);
    starts_meet_read("o.o", ORPHANS_ADDRESS);
    phase = "FRAMING and ORPHANS cleared at 0xFFFF where two events are counted";
    starts_meet_read("fo", FRAMING_ADDRESS, 4'b1100);
    expect_counters(2, 1);

    phase = "climb to FRAMING and ORPHANS 0xFFFE";
    start_climb('hFFFE, 'hFFFE);
    finish_climb('hFFFE, 'hFFFE);
    phase = "FRAMING saturates with two events at 0xFFFE and ORPHANS with one";
    starts_meet_read("fo", ORPHANS_ADDRESS);
    expect_counters('hFFFF, 'hFFFF);
    phase = "rst_n at 0xFFFF";
    pull_resets(1'b1, 1'b0);
    step(12);
    starts_meet_read("o", FRAMING_ADDRESS);
    starts_meet_read("oo", ORPHANS_ADDRESS);
    phase = "ORPHANS cleared at 0xFFFF where two events are counted";
    starts_meet_read("oo", ORPHANS_ADDRESS, 4'b1000);
    expect_counters('hFFFF, 2);
  endtask

  // 257 silent transmits at full rate send 65,792 weak results, so WEAK wraps. It is read on the way,
  // back to back from 0xFFC0 until it wraps, and once after the wrap.
  task automatic weak_wraps();
    echo_scene scene = new();
    longint deadline;
    phase = "WEAK wraps";
    for (int line = 0; line < LINES; line++)
      scene.set_content(line, 0, SEGMENTS - 1, SILENT);
    scene.build(scene_random);
    axi_write(CLEAR_ADDRESS, 32'h3);

    // The last two transmits are queued together, so that the wrap comes while the reads wait for it
    for (int transmit = 0; transmit < 257; transmit++) begin
      push_pulse(scene, 1'b0);
      push_pulse(scene, 1'b1);
      if (transmit < 255)
        wait_accepted(west_pushed - PULSE_SAMPLES, 3 * PULSE_SAMPLES);
      if (transmit % 32 == 0) begin
        read_check(WEAK_ADDRESS);
        read_check(TRANSMITS_ADDRESS);
      end
    end

    deadline = cycle + 4 * PULSE_SAMPLES;
    while (counter_shadow[WEAK] < 'hFFC0 && cycle < deadline)
      step(1);
    while (counter_shadow[WEAK] >= 'hFFC0 && cycle < deadline)
      read_check(WEAK_ADDRESS);
    read_check(WEAK_ADDRESS);
    if (cycle >= deadline)
      fail($sformatf("test: WEAK at %04h, not wrapped within %0d edges of the last transmit", counter_shadow[WEAK], 4 * PULSE_SAMPLES));
    wait_west_done();
    wait_quiet();
    read_check(WEAK_ADDRESS);
    read_check(TRANSMITS_ADDRESS);
    if (counter_shadow[WEAK] != 257 * 256 - 65536 || counter_shadow[TRANSMITS] != 257)
      fail($sformatf("test: WEAK %0d and TRANSMITS %0d after 257 silent transmits, planned 256 and 257",
                     counter_shadow[WEAK], counter_shadow[TRANSMITS]));
  endtask

  task automatic run_counters();
    longint start;
    longint counted;
    prologue();
    watchdog_limit = cycle + 4500000;
    east_always_ready = 1'b1;

    phase = "two events in one clk_axi cycle";
    for (int odd = 0; odd < 2; odd++) begin
      step_to_axi_edge();
      consecutive_starts(cycle + 4 + odd, 2);
      step(8);
      read_check(ORPHANS_ADDRESS);
      read_check(FRAMING_ADDRESS);
    end

    // Starts at an odd edge E and E + 1 are both counted at E + 3, and starts at an even edge E and E + 1
    // at E + 2 and E + 4. The clear lands one clk_axi cycle before the later count, with it, or after
    // it, and an ORPHANS read at that edge sees neither event of the count yet.
    for (int odd = 1; odd >= 0; odd--)
      for (int shift = -1; shift <= 1; shift++) begin
        phase = $sformatf("a clear %0d clk_axi cycles off the edge that counts the second of two events, first on %0s edge",
                          shift, odd ? "an odd" : "a clk_axi");
        step_to_axi_edge();
        start = cycle + 8 + odd;
        counted = counting_edge(start + 1);
        clear_and_read_at(4'b1100, counted + 2 * shift, ORPHANS_ADDRESS, counted, start, 2);
        read_check(ORPHANS_ADDRESS);
        read_check(FRAMING_ADDRESS);
      end

    // A core reset that takes effect at or just after the events' edge, before they are counted
    for (int odd = 0; odd < 2; odd++)
      for (int offset = -1; offset <= 1; offset++) begin
        longint low;
        phase = $sformatf("rst_n at offset %0d from an orphan bf_start on %0s edge", offset, odd ? "an odd" : "a clk_axi");
        step_to_axi_edge();
        start = cycle + 8 + odd;
        low = start + offset;
        for (longint moment = cycle + 1; moment < start; moment++) begin
          step_to(moment);
          if (moment == low - 1)
            pull_resets(1'b1, 1'b0);
        end
        consecutive_starts(start, 1);
        if (low > start) begin
          step_to(low - 1);
          pull_resets(1'b1, 1'b0);
        end
        step_to(low + 8);
        wait_west_done(200);
        reset_checks++;
        if (last_start_edge != start || core_window.low_edge != low)
          fail($sformatf("test: bf_start at %0d and rst_n low from %0d, planned %0d and %0d",
                         last_start_edge, core_window.low_edge, start, low));
        read_check(ORPHANS_ADDRESS);
        read_check(FRAMING_ADDRESS);
      end

    weak_meets_clear();
    saturating_climbs();
    weak_wraps();
  endtask

  // ---------------------------------------------------------------------------
  // random: transmits, framing errors, stalls, bubbles and register traffic mixed

  // A short second pulse ends at a random sample, or on or beside a segment-row boundary
  function automatic int second_length(bit stress);
    int rows = drive_random.between(1, 63);
    if (!drive_random.chance(stress ? 750 : 400))
      return PULSE_SAMPLES;
    if (stress && drive_random.chance(500))
      return 128 * rows + drive_random.between(-1, 1);
    return drive_random.between(1, PULSE_SAMPLES - 1);
  endfunction

  task automatic run_random();
    bit stress = $test$plusargs("stress");
    int transmits = stress ? 4 : 3;
    prologue();
    watchdog_limit = cycle + 100000;
    phase = stress ? "random traffic, harsh" : "random traffic";

    fork
      while (!stop_reading) begin
        int address = 4 * drive_random.below(9);
        read_check(8'(address), drive_random.below(3));
        step(drive_random.between(1, 40));
      end
    join_none

    for (int transmit = 0; transmit < transmits; transmit++) begin
      echo_scene scene = speckle_scene(drive_random.chance(500));
      int permille = stress ? drive_random.between(500, 1000) : drive_random.between(850, 1000);
      int length = second_length(stress);
      longint mark;
      axi_write(SETTINGS_ADDRESS, settings_word(1'b1, drive_random.between(5, 10), drive_random.below(256)),
                drive_random.chance(700) ? 4'hF : 4'(drive_random.next()));
      mark = west_pushed;
      push_pulse(scene, 1'b0, PULSE_SAMPLES, stress ? 1000 : permille);
      push_pulse(scene, 1'b1, length, permille);
      while (west_accepted < mark + PULSE_SAMPLES + length) begin
        if (stress)
          east_ready_permille = drive_random.chance(200) ? 1000 : drive_random.between(250, 1000);
        else
          east_ready_permille = drive_random.chance(300) ? 1000 : drive_random.between(500, 1000);
        step(drive_random.between(stress ? 20 : 200, stress ? 600 : 2000));
        if (drive_random.chance(100))
          axi_write(CLEAR_ADDRESS, {28'h0, 4'(drive_random.next())});
      end
    end
    east_ready_permille = 1000;
    push_pulse(speckle_scene(), 1'b0, 20);
    wait_west_done();
    stop_reading = 1'b1;
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // West stop, part of the backpressure run: a combined second pulse whose east edge is held off
  // fills the second-pulse buffer until the west stops. A second pulse cut by the next bf_start at
  // each count around that point must leave the next pulse, first, orphan or discarded, streaming
  // at one sample a cycle while hf_ready stays low (interface.rst, Flow control: first pulses and
  // discarded pulses never wait for the east edge). The default settings apply, and hf_ready falls
  // after the edge that takes the second pulse's 1,285th sample.

  localparam int STOP_HOLD_AT = 1285;
  localparam int STOP_HOLD_EDGES = 1500;
  typedef enum {NEXT_FIRST, NEXT_ORPHAN, NEXT_DISCARDED, NEXT_NONE} next_pulse_t;

  // Returns the second-pulse samples taken when the hold ends
  task automatic cut_near_stop(echo_scene scene, int second_samples, next_pulse_t next_kind, output int taken);
    longint mark;
    longint east_mark;
    longint second_done_edge = 0;
    longint hold_end;
    int next_samples = next_kind == NEXT_FIRST ? PULSE_SAMPLES : 2000;
    int next_taken;
    int rows_out;

    phase = $sformatf("second pulse of %0d samples, then %s, east held off", second_samples, next_kind.name());
    wait_quiet();
    if (!model.stored())
      fail("test: no first pulse stored before the second pulse");
    mark = west_pushed;
    east_mark = east_checks;
    push_pulse(scene, 1'b1, second_samples);
    case (next_kind)
      NEXT_FIRST: push_pulse(scene, 1'b0);
      NEXT_ORPHAN: push_pulse(scene, 1'b1, next_samples);
      NEXT_DISCARDED: push_pulse(scene, 1'b0, next_samples);
      default: ;
    endcase
    if (next_kind == NEXT_DISCARDED) begin
      wait_accepted(mark + 1);
      write_settings(1'b0, 8, 102);
    end
    wait_accepted(mark + STOP_HOLD_AT);
    east_hold_low = 1'b1;
    repeat (STOP_HOLD_EDGES) begin
      step(1);
      if (second_done_edge == 0 && west_accepted >= mark + second_samples)
        second_done_edge = cycle;
    end
    hold_end = cycle;
    taken = int'(west_accepted - mark);
    rows_out = (east_checks - east_mark) / ROW_SAMPLES;
    flow_checks++;
    if (next_kind == NEXT_NONE) begin
      // The stop point, in port terms: bf_ready falls only once 128 R + 454 of the pulse's samples
      // are in, R being the rows that the east edge has completely accepted
      $display("%s: the west stopped after %0d second-pulse samples, with %0d rows sent east", test_name, taken, rows_out);
      if (taken < ROW_SAMPLES * rows_out + 454)
        fail($sformatf("the west stopped after %0d second-pulse samples with %0d rows sent east, below 128 x %0d + 454",
                       taken, rows_out, rows_out));
    end else if (second_done_edge == 0)
      $display("%s: second pulse cut after %0d samples waits at sample %0d, as the buffer is full", test_name,
               second_samples, taken + 1);
    else begin
      next_taken = taken - second_samples;
      $display("%s: second pulse cut after %0d samples, all in by edge %0d; %s pulse: %0d samples in the next %0d edges",
               test_name, second_samples, second_done_edge, next_kind.name(), next_taken, hold_end - second_done_edge);
      if (next_taken < next_samples && next_taken < hold_end - second_done_edge - 1)
        fail($sformatf("the %s pulse after a second pulse cut at %0d samples took %0d samples in %0d edges with hf_ready low",
                       next_kind.name(), second_samples, next_taken, hold_end - second_done_edge));
    end
    east_hold_low = 1'b0;
    if (next_kind == NEXT_DISCARDED) begin
      wait_accepted(mark + second_samples + 1);
      write_settings(1'b1, 8, 102);
    end
    wait_west_done();
  endtask

  task automatic west_stop_cases();
    echo_scene scene;
    int stop;
    int taken;

    watchdog_limit = cycle + 400000;
    write_settings(1'b1, 8, 102);
    scene = speckle_scene();
    push_pulse(scene, 1'b0);
    wait_west_done();

    // Where the west stops a whole second pulse
    cut_near_stop(scene, PULSE_SAMPLES, NEXT_NONE, stop);
    push_pulse(scene, 1'b0);
    wait_west_done();

    // Cuts around that point, each followed by a first pulse that the next cut uses
    for (int cut = stop - 3; cut <= stop + 2; cut++)
      cut_near_stop(scene, cut, NEXT_FIRST, taken);

    // Orphans and discarded pulses after the cut
    for (int cut = stop - 1; cut <= stop; cut++) begin
      cut_near_stop(scene, cut, NEXT_ORPHAN, taken);
      push_pulse(scene, 1'b0);
      wait_west_done();
      cut_near_stop(scene, cut, NEXT_DISCARDED, taken);
      push_pulse(scene, 1'b0);
      wait_west_done();
    end
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // STATUS handover, part of the registers run: STATUS polled back to back while a combined pulse's bf_start waits for the
  // previous combined pulse to leave the east edge. Bit 1 must read 1 at every read from the bf_start
  // on (interface.rst, Registers). The reads begin one edge later in each of four transmits, so
  // that they land at each edge after the previous pulse's last east sample.

  // Shared with the polling process
  bit status_polling_on = 1'b0;
  longint status_read_edges[$];
  bit [31:0] status_read_values[$];

  task automatic status_handover_cases();
    echo_scene scene;
    bit [31:0] data;
    longint start_edge;
    longint done_edge;
    int waits_before;
    bit seen_after[8];

    watchdog_limit = cycle + 200000;
    east_always_ready = 1'b0;
    write_settings(1'b1, 8, 102);
    scene = speckle_scene();
    foreach (seen_after[index])
      seen_after[index] = 1'b0;

    fork
      while (!stop_reading) begin
        if (status_polling_on) begin
          axi_read(STATUS_ADDRESS, data);
          status_read_edges.push_back(read_job.accept_edge);
          status_read_values.push_back(data);
        end else
          step(1);
      end
    join_none

    for (int offset = 0; offset < 4; offset++) begin
      longint mark;
      phase = $sformatf("STATUS polled as a waiting second pulse takes over, polling offset %0d", offset);
      mark = west_pushed;
      waits_before = waits_seen;
      push_pulse(scene, 1'b0);
      push_pulse(scene, 1'b1);
      push_pulse(scene, 1'b0);
      push_pulse(scene, 1'b1);
      // hf_ready low from the combined pulse's last west sample, so that it is still leaving when
      // the next second pulse starts
      wait_accepted(mark + 2 * PULSE_SAMPLES);
      east_hold_low = 1'b1;
      // Reads back to back, one every four edges, begin one edge later in each transmit
      wait_accepted(mark + 3 * PULSE_SAMPLES - 40);
      step(offset);
      status_read_edges.delete();
      status_read_values.delete();
      status_polling_on = 1'b1;
      wait_accepted(mark + 3 * PULSE_SAMPLES + 1);
      start_edge = cycle;
      step(20);
      flow_checks++;
      if (waits_seen == waits_before)
        fail("test: the second pulse's bf_start did not find the combined pulse still leaving");
      east_hold_low = 1'b0;
      while (east_done_edge <= start_edge)
        step(1);
      done_edge = east_done_edge;
      step(12);
      status_polling_on = 1'b0;
      $display("%s: polling offset %0d: bf_start at edge %0d, last east sample of the previous pulse at %0d, %0d STATUS reads",
               test_name, offset, start_edge, done_edge, status_read_edges.size());
      foreach (status_read_edges[index]) begin
        longint after = status_read_edges[index] - done_edge;
        if (after >= 0 && after < 8)
          seen_after[after] = 1'b1;
        if (status_read_edges[index] > start_edge && !status_read_values[index][1])
          fail($sformatf("STATUS read at edge %0d (L + %0d) returned %08h while the second pulse of edge %0d waits",
                         status_read_edges[index], after, status_read_values[index], start_edge));
      end
      wait_west_done();
      wait_quiet();
    end
    stop_reading = 1'b1;
    flow_checks++;
    for (int after = 1; after <= 4; after++)
      if (!seen_after[after])
        fail($sformatf("test: no STATUS read landed at edge L + %0d after the last east sample", after));
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    scene_random = new(longint'(seed));
    drive_random = new(longint'(seed) + 1000);
    model = new();
    foreach (status_after[slot])
      status_after[slot] = 2'b00;

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "bubbles": run_bubbles();
      "framing": run_framing();
      "framing_enable": run_framing_enable();
      "lags": run_lags();
      "saturation": run_saturation();
      "random": run_random();
      "counters": run_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    phase = "final register check";
    wait_quiet();
    read_all_registers();
    step(4);
    finish_run();
  end

  task automatic finish_run();
    if (model.east.size() != 0 || model.north.size() != 0)
      fail($sformatf("%0d east samples and %0d north results never sent", model.east.size(), model.north.size()));
    // Tracking is reported, not judged: the model decides every lag bit for bit
    if (track_lags && tracked_strong > 0) begin
      $display("%s: lag tracking, %0d of %0d results strong, %0d%% of them within one sample of the profile, mean error %0d/16",
               test_name, tracked_strong, tracked_results, 100 * tracked_close / tracked_strong, tracked_error_sum / tracked_strong);
      if (tracked_close * 10 < tracked_strong * 8)
        $display("%s: note: fewer than 80%% of the strong lags are within one sample of the profile", test_name);
    end
    $display("%s: %0d edges, %0d west samples, %0d combined pulses, %0d samples taken during rst_n",
             test_name, cycle, west_accepted, combined_count, samples_in_reset);
    $display("%s: checks: %0d east samples, %0d north results, %0d register reads, %0d AXI handshake, %0d output level, %0d flow, %0d issue timing, %0d reset",
             test_name, east_checks, north_checks, register_checks, handshake_checks, level_checks, flow_checks,
             issue_checks, reset_checks);
    $display("%s: %0d drains watched, pauses up to %0d cycles, %0d combined pulses timed at full rate, combine latency up to %0d cycles",
             test_name, drains_checked, drain_pause_most, timed_pulses, combine_latency_most);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
