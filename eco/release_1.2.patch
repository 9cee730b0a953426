diff --git a/model/wagtail_model_pkg.sv b/model/wagtail_model_pkg.sv
index a8f9a3e..4180e38 100644
--- a/model/wagtail_model_pkg.sv
+++ b/model/wagtail_model_pkg.sv
@@ -35,6 +35,17 @@ package wagtail_model_pkg;
   localparam int LAG_LIMIT = 192;
   localparam bit [31:0] SETTINGS_RESET = 32'h0066_0801;
 
+  // Registers
+  localparam bit [15:0] ID_CODE = 16'h5750;
+  localparam bit [7:0] REVISION = 8'h02;
+  localparam int COUNTER_LIMIT = 'hFFFF;
+
+  // Counters in the order of the COUNTER_CLEAR bits
+  localparam int TRANSMITS_COUNTER = 0;
+  localparam int WEAK_COUNTER = 1;
+  localparam int FRAMING_COUNTER = 2;
+  localparam int ORPHANS_COUNTER = 3;
+
   typedef enum {
     NO_PULSE,
     FIRST_PULSE,
@@ -63,6 +74,19 @@ package wagtail_model_pkg;
     return issuable;
   endfunction
 
+  function automatic bit [31:0] id_word(int lag_count);
+    return {ID_CODE, 8'(lag_count), REVISION};
+  endfunction
+
+  // A counter after events counted at one clk_axi edge. FRAMING and ORPHANS stop at 0xFFFF and
+  // lose the events that would take them past it, and TRANSMITS and WEAK wrap.
+  function automatic int counter_after(int counter, int value, int events);
+    int sum = value + events;
+    if (counter == FRAMING_COUNTER || counter == ORPHANS_COUNTER)
+      return sum > COUNTER_LIMIT ? COUNTER_LIMIT : sum;
+    return sum & COUNTER_LIMIT;
+  endfunction
+
   // Reduction
   function automatic int reduce(int sample, int shift);
     int magnitude = sample < 0 ? -sample : sample;
@@ -92,7 +116,8 @@ package wagtail_model_pkg;
   // Counters follow event order. The register counts an event at the first
   // clk_axi edge after it, so a read or clear at clk_axi edge A sees exactly
   // the events at clk edges before the previous clk_axi edge. The bench makes
-  // its counter calls at that point.
+  // its counter calls at that point. A saturating counter reaches the same
+  // value whether one edge's events are added one at a time or together.
   //
   // A core reset drops every output not yet sent, and the specification
   // doesn't say how many edges pass before the internal reset acts. So the
@@ -179,7 +204,7 @@ package wagtail_model_pkg;
     endfunction
 
     function int transmits();
-      return transmit_count & 'hffff;
+      return transmit_count;
     endfunction
 
     function int weak_count();
@@ -187,11 +212,11 @@ package wagtail_model_pkg;
     endfunction
 
     function int framing();
-      return framing_count & 'hffff;
+      return framing_count;
     endfunction
 
     function int orphans();
-      return orphan_count & 'hffff;
+      return orphan_count;
     endfunction
 
     // STATUS
@@ -243,7 +268,7 @@ package wagtail_model_pkg;
       bit had_first = first_stored;
 
       if (kind != NO_PULSE) begin
-        framing_count++;
+        framing_count = counter_after(FRAMING_COUNTER, framing_count, 1);
         end_pulse();
       end
 
@@ -258,11 +283,11 @@ package wagtail_model_pkg;
         incoming_threshold = threshold;
       end else if (had_first) begin
         kind = COMBINED_PULSE;
-        transmit_count++;
+        transmit_count = counter_after(TRANSMITS_COUNTER, transmit_count, 1);
         start_combined();
       end else begin
         kind = DISCARDED_PULSE;
-        orphan_count++;
+        orphan_count = counter_after(ORPHANS_COUNTER, orphan_count, 1);
       end
     endfunction
 
diff --git a/model/wagtail_model_selftest.sv b/model/wagtail_model_selftest.sv
index d3b4736..c13f322 100644
--- a/model/wagtail_model_selftest.sv
+++ b/model/wagtail_model_selftest.sv
@@ -707,10 +707,10 @@ module wagtail_model_selftest;
     expect_int("ORPHANS cleared", model.orphans(), 0);
     for (int index = 0; index < 65537; index++)
       model.west_sample(16'h0, 1, 1);
-    expect_int("ORPHANS wrapped", model.orphans(), 1);
-    expect_int("FRAMING wrapped", model.framing(), 0);
+    expect_int("ORPHANS saturated", model.orphans(), 'hFFFF);
+    expect_int("FRAMING saturated", model.framing(), 'hFFFF);
     model.west_sample(16'h0, 1, 1);
-    expect_int("FRAMING after wrap", model.framing(), 1);
+    expect_int("FRAMING after saturation", model.framing(), 'hFFFF);
 
     // AXI reset
     model.set_settings(0, 3, 7);
@@ -721,6 +721,74 @@ module wagtail_model_selftest;
     end_case();
   endfunction
 
+  // FRAMING and ORPHANS stop at 0xFFFF until a clear or an AXI reset, and TRANSMITS and WEAK wrap.
+  // One-sample orphans are each an orphan and, after the first, an early start, and a one-sample
+  // first pulse is an early start alone.
+  function automatic void case_saturating_counters();
+    wagtail_model model = new();
+    begin_case("saturating counters");
+
+    // one clk_axi edge's events
+    expect_int("FRAMING 0xFFFE and one event", counter_after(FRAMING_COUNTER, 'hFFFE, 1), 'hFFFF);
+    expect_int("FRAMING 0xFFFE and two events", counter_after(FRAMING_COUNTER, 'hFFFE, 2), 'hFFFF);
+    expect_int("ORPHANS 0xFFFD and two events", counter_after(ORPHANS_COUNTER, 'hFFFD, 2), 'hFFFF);
+    expect_int("ORPHANS 0xFFFC and two events", counter_after(ORPHANS_COUNTER, 'hFFFC, 2), 'hFFFE);
+    expect_int("ORPHANS 0xFFFF and one event", counter_after(ORPHANS_COUNTER, 'hFFFF, 1), 'hFFFF);
+    expect_int("FRAMING 0xFFFF and no event", counter_after(FRAMING_COUNTER, 'hFFFF, 0), 'hFFFF);
+    expect_int("TRANSMITS 0xFFFF and one event", counter_after(TRANSMITS_COUNTER, 'hFFFF, 1), 0);
+    expect_int("TRANSMITS 0xFFFE and two events", counter_after(TRANSMITS_COUNTER, 'hFFFE, 2), 0);
+    expect_int("WEAK 0xFFFF and two events", counter_after(WEAK_COUNTER, 'hFFFF, 2), 1);
+    expect_int("ID with nine lags", int'(id_word(9)), 32'h5750_0902);
+    expect_int("ID with seven lags", int'(id_word(7)), 32'h5750_0702);
+
+    // climb to the top
+    for (int index = 0; index < 'hFFFE; index++)
+      model.west_sample(16'h0, 1, 1);
+    expect_int("ORPHANS below the top", model.orphans(), 'hFFFE);
+    expect_int("FRAMING below the top", model.framing(), 'hFFFD);
+    model.west_sample(16'h0, 1, 1);
+    expect_int("ORPHANS at the top", model.orphans(), 'hFFFF);
+    expect_int("FRAMING one below the top", model.framing(), 'hFFFE);
+    model.west_sample(16'h0, 1, 0);
+    expect_int("FRAMING at the top", model.framing(), 'hFFFF);
+    expect_int("ORPHANS after a first pulse", model.orphans(), 'hFFFF);
+    for (int index = 0; index < 3; index++)
+      model.west_sample(16'h0, 1, 1);
+    expect_int("ORPHANS held", model.orphans(), 'hFFFF);
+    expect_int("FRAMING held", model.framing(), 'hFFFF);
+
+    // a core reset keeps them and ends the pulse in progress
+    model.core_reset();
+    model.west_sample(16'h0, 1, 1);
+    expect_int("ORPHANS after a core reset", model.orphans(), 'hFFFF);
+    expect_int("FRAMING after a core reset", model.framing(), 'hFFFF);
+
+    // a clear, then events
+    model.clear_counters(4'b0100);
+    expect_int("FRAMING cleared at the top", model.framing(), 0);
+    expect_int("ORPHANS kept at the top", model.orphans(), 'hFFFF);
+    model.west_sample(16'h0, 1, 1);
+    expect_int("FRAMING after its clear", model.framing(), 1);
+    expect_int("ORPHANS still at the top", model.orphans(), 'hFFFF);
+    model.clear_counters(4'b1000);
+    model.west_sample(16'h0, 1, 1);
+    model.west_sample(16'h0, 1, 1);
+    expect_int("ORPHANS after its clear", model.orphans(), 2);
+    expect_int("FRAMING counts on", model.framing(), 3);
+
+    // an AXI reset clears a saturated counter
+    for (int index = 0; index < 'hFFFF; index++)
+      model.west_sample(16'h0, 1, 1);
+    expect_int("ORPHANS at the top again", model.orphans(), 'hFFFF);
+    model.axi_reset();
+    expect_int("ORPHANS after an AXI reset", model.orphans(), 0);
+    expect_int("FRAMING after an AXI reset", model.framing(), 0);
+    model.west_sample(16'h0, 1, 1);
+    expect_int("ORPHANS counts after an AXI reset", model.orphans(), 1);
+    expect_int("FRAMING counts after an AXI reset", model.framing(), 1);
+    end_case();
+  endfunction
+
   // Core reset in the middle of a silent combined pulse. After 3000 samples
   // the results of rows 0 to 22 (92, all weak) are queued and five have been
   // sent. The reset drops the rest, which WEAK must not count.
@@ -785,6 +853,7 @@ module wagtail_model_selftest;
     case_clamp_and_energy();
     case_short_second_pulse();
     case_framing();
+    case_saturating_counters();
     case_core_reset();
     case_issue_inputs();
 
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index eaa6d0e..03d49b2 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -44,8 +44,9 @@ module axi_regs #(
 );
 
   localparam logic [15:0] ID_CODE = 16'h5750;
-  // Revision 0x01 from the metal-programmable field's tie cells
-  localparam logic [7:0]  REVISION = 8'h01;
+  // Revision 0x02 from the metal-programmable field's tie cells (release 1.2, in the metal
+  // layers; releases 1.0 and 1.1 read 0x01)
+  localparam logic [7:0]  REVISION = 8'h02;
   logic [7:0] revision;
 
   revision_field #(
@@ -204,14 +205,34 @@ module axi_regs #(
     end
   end
 
-  // Counters, cleared before the pending events are added
+  // Counters, cleared before the pending events are added. TRANSMITS and WEAK wrap.
+  // FRAMING and ORPHANS saturate at 0xFFFF until they are cleared (release 1.2). They
+  // limit the amount that they add rather than the sum, because release 1.2 makes the
+  // change in metal with spare gates on the amount's two bits: from 0xFFFE up, after
+  // the clear, at most one event is added, and none at 0xFFFF. That is exact for up to
+  // two events at a bus edge, all that can come while clk_axi_en is high in every
+  // second clk cycle, and the assertion below holds the design to it.
+  localparam logic [3:0] SATURATES = 4'b1100;
   logic        clear_write;
   logic [3:0]  counter_clear;
   logic [15:0] counter [4];
+  logic [15:0] counter_base [4];
+  logic [1:0]  counted [4];
 
   assign clear_write = write_fire & (write_word == WORD_COUNTER_CLEAR) & write_strobe[0];
   assign counter_clear = clear_write ? write_data[3:0] : 4'b0000;
 
+  always_comb begin
+    for (int index = 0; index < 4; index++) begin
+      counter_base[index] = counter_clear[index] ? 16'd0 : counter[index];
+      if (SATURATES[index] && (&counter_base[index][15:1])) begin
+        counted[index] = {1'b0, ~counter_base[index][0] & (|event_pending[index])};
+      end else begin
+        counted[index] = event_pending[index];
+      end
+    end
+  end
+
   always_ff @(posedge clk_axi or negedge rst_n) begin
     if (!rst_n) begin
       for (int index = 0; index < 4; index++) begin
@@ -219,7 +240,16 @@ module axi_regs #(
       end
     end else begin
       for (int index = 0; index < 4; index++) begin
-        counter[index] <= (counter_clear[index] ? 16'd0 : counter[index]) + {14'd0, event_pending[index]};
+        counter[index] <= counter_base[index] + {14'd0, counted[index]};
+      end
+    end
+  end
+
+  // at most two events of one counter at a bus edge
+  always @(posedge clk) begin
+    if (reset_seen && rst_n && clk_axi_en) begin
+      for (int index = 0; index < 4; index++) begin
+        assert (event_pending[index] != 2'd3);
       end
     end
   end
diff --git a/tb/wagtail_tb.sv b/tb/wagtail_tb.sv
index 1ca20ef..761a34a 100644
--- a/tb/wagtail_tb.sv
+++ b/tb/wagtail_tb.sv
@@ -5,6 +5,8 @@ module wagtail_tb;
   import wagtail_model_pkg::wagtail_model;
   import wagtail_model_pkg::east_sample_t;
   import wagtail_model_pkg::north_result_t;
+  import wagtail_model_pkg::counter_after;
+  import wagtail_model_pkg::id_word;
   import wagtail_tb_pkg::*;
 
   // Register map
@@ -471,28 +473,35 @@ module wagtail_tb;
     endcase
   endfunction
 
+  // The events of one clk_axi edge are added together, as the model's counter_after() takes them
   function automatic void count_events();
+    int counted[4] = '{0, 0, 0, 0};
     while (optional_events.size() > 0 && counting_edge(optional_events[0]) <= cycle) begin
       counter_optional[optional_counters[0]]++;
       void'(optional_events.pop_front());
       void'(optional_counters.pop_front());
     end
     while (transmit_events.size() > 0 && counting_edge(transmit_events[0]) <= cycle) begin
-      counter_shadow[TRANSMITS] = (counter_shadow[TRANSMITS] + 1) & 'hFFFF;
+      counted[TRANSMITS]++;
       void'(transmit_events.pop_front());
     end
     while (weak_events.size() > 0 && counting_edge(weak_events[0]) <= cycle) begin
-      counter_shadow[WEAK] = (counter_shadow[WEAK] + 1) & 'hFFFF;
+      counted[WEAK]++;
       void'(weak_events.pop_front());
     end
     while (framing_events.size() > 0 && counting_edge(framing_events[0]) <= cycle) begin
-      counter_shadow[FRAMING] = (counter_shadow[FRAMING] + 1) & 'hFFFF;
+      counted[FRAMING]++;
       void'(framing_events.pop_front());
     end
     while (orphan_events.size() > 0 && counting_edge(orphan_events[0]) <= cycle) begin
-      counter_shadow[ORPHANS] = (counter_shadow[ORPHANS] + 1) & 'hFFFF;
+      counted[ORPHANS]++;
       void'(orphan_events.pop_front());
     end
+    foreach (counted[counter]) begin
+      if (trace && counted[counter] > 0)
+        $display("trace %0d: counter %0d counts %0d at %04h", cycle, counter, counted[counter], counter_shadow[counter]);
+      counter_shadow[counter] = counter_after(counter, counter_shadow[counter], counted[counter]);
+    end
   endfunction
 
   // Model calls of the last edge
@@ -547,9 +556,9 @@ module wagtail_tb;
 
     model.west_sample(action.data, action.start, action.second);
 
-    if ((model.transmits() != transmits_before) != expect_transmit ||
-        (model.framing() != framing_before) != expect_framing ||
-        (model.orphans() != orphans_before) != expect_orphan)
+    if (model.transmits() != counter_after(TRANSMITS, transmits_before, int'(expect_transmit)) ||
+        model.framing() != counter_after(FRAMING, framing_before, int'(expect_framing)) ||
+        model.orphans() != counter_after(ORPHANS, orphans_before, int'(expect_orphan)))
       fail($sformatf("bench and model disagree on the counters at the bf_start of edge %0d", action.moment));
     if (expect_transmit)
       record_event(TRANSMITS, action.moment);
@@ -959,11 +968,13 @@ module wagtail_tb;
   endfunction
 
   int read_counter = -1;
+  int read_optional = 0;
 
   function automatic void counter_choices(int counter);
     read_counter = counter;
-    for (int extra = 0; extra <= counter_optional[counter]; extra++)
-      read_choices.push_back(32'((counter_shadow[counter] + extra) & 'hFFFF));
+    read_optional = counter_optional[counter];
+    for (int extra = 0; extra <= read_optional; extra++)
+      read_choices.push_back(32'(counter_after(counter, counter_shadow[counter], extra)));
   endfunction
 
   function automatic void expect_read(bit [7:0] address);
@@ -972,7 +983,7 @@ module wagtail_tb;
     read_mask = 32'hFFFF_FFFF;
     case (address[7:2])
       6'd0: begin
-        read_choices.push_back({16'h5750, 8'(lag_count), 8'h01});
+        read_choices.push_back(id_word(lag_count));
         if (!lag_count_known)
           read_mask = 32'hFFFF_00FF;
       end
@@ -987,19 +998,22 @@ module wagtail_tb;
     endcase
   endfunction
 
+  // A counter read settles the open events counted before the edge that took it. Events counted since
+  // that edge stay in the shadow, and open ones since then stay open.
   function automatic void check_read_data();
-    bit matched = 1'b0;
+    int settled = -1;
     foreach (read_choices[index])
-      if ((axi_rdata & read_mask) == (read_choices[index] & read_mask))
-        matched = 1'b1;
+      if (settled < 0 && (axi_rdata & read_mask) == (read_choices[index] & read_mask))
+        settled = index;
     register_checks++;
     if (trace)
       $display("trace %0d: read %02h returns %08h", cycle, read_job.address, axi_rdata);
-    if (!matched)
+    if (settled < 0)
       fail($sformatf("read of %02h returned %08h, expected %08h", read_job.address, axi_rdata, read_choices[0]));
-    else if (read_counter >= 0 && counter_optional[read_counter] > 0) begin
-      counter_shadow[read_counter] = int'(axi_rdata[15:0]);
-      counter_optional[read_counter] = 0;
+    else if (read_counter >= 0 && read_optional > 0) begin
+      counter_shadow[read_counter] = counter_after(read_counter, counter_shadow[read_counter], settled);
+      counter_optional[read_counter] -= read_optional;
+      read_optional = 0;
     end
   endfunction
 
@@ -1021,6 +1035,8 @@ module wagtail_tb;
           if (held_data[counter]) begin
             counter_shadow[counter] = 0;
             counter_optional[counter] = 0;
+            if (counter == read_counter)
+              read_optional = 0;
           end
         action.kind = CLEAR_ACTION;
         action.moment = cycle;
@@ -1761,9 +1777,48 @@ module wagtail_tb;
     read_check(ORPHANS_ADDRESS);
   endtask
 
+  // FRAMING and ORPHANS climb to the top through rst_axi_n, which clears them, and rst_n, which keeps
+  // them, and saturate with two events each, FRAMING at 0xFFFD and ORPHANS at 0xFFFE. rst_axi_n
+  // then clears them at 0xFFFF while early starts go on. The first start after rst_n ends no pulse,
+  // so FRAMING falls one behind ORPHANS, which lets the top-up reach the targets.
+  task automatic climb_through_resets();
+    longint mark;
+    phase = "climb to FRAMING 0xFFFD and ORPHANS 0xFFFE, rst_axi_n after 16,000 starts";
+    axi_write(CLEAR_ADDRESS, 32'hC);
+    mark = west_accepted;
+    start_climb('hFFFE, 'hFFFE);
+    wait_accepted(mark + 16000, 20000);
+    pull_resets(1'b0, 1'b1);
+    phase = "climb with rst_n after 40,000 starts";
+    wait_accepted(mark + 40000, 30000);
+    pull_resets(1'b1, 1'b0);
+    finish_climb('hFFFD, 'hFFFE);
+
+    phase = "FRAMING saturates with two events at 0xFFFD and ORPHANS with two at 0xFFFE";
+    starts_meet_read("oo", FRAMING_ADDRESS);
+    expect_counters('hFFFF, 'hFFFF);
+    phase = "events at 0xFFFF";
+    starts_meet_read("fo", ORPHANS_ADDRESS);
+    expect_counters('hFFFF, 'hFFFF);
+
+    phase = "rst_axi_n at 0xFFFF among early starts";
+    mark = west_accepted;
+    repeat (60)
+      push_beat(16'(drive_random.next()), 1'b1, 1'b1);
+    wait_accepted(mark + 20);
+    pull_resets(1'b0, 1'b1);
+    wait_west_done();
+    while (axi_window.open)
+      step(1);
+    read_check(FRAMING_ADDRESS);
+    read_check(ORPHANS_ADDRESS);
+    if (counter_shadow[FRAMING] == 'hFFFF || counter_shadow[ORPHANS] == 'hFFFF || counter_shadow[ORPHANS] == 0)
+      fail("test: rst_axi_n did not fall among the early starts");
+  endtask
+
   task automatic run_resets();
     prologue();
-    watchdog_limit = cycle + 45000;
+    watchdog_limit = cycle + 150000;
     east_always_ready = 1'b1;
 
     // Counters with something to lose
@@ -1779,6 +1834,7 @@ module wagtail_tb;
     sweep_both_resets();
     write_settings(1'b1, 8, 102);
     resets_in_traffic();
+    climb_through_resets();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2489,7 +2545,7 @@ module wagtail_tb;
   endtask
 
   // ---------------------------------------------------------------------------
-  // counters: two events in one clk_axi cycle, clears that meet them, and 16-bit wrapping
+  // counters: two events in one clk_axi cycle, clears that meet them, saturation at 0xFFFF and WEAK wrapping
 
   // Orphan starts on consecutive samples, the first one on edge start
   task automatic consecutive_starts(longint start, int count);
@@ -2552,12 +2608,178 @@ module wagtail_tb;
     end
   endtask
 
+  // Saturation of FRAMING and ORPHANS
+
+  // Starts on consecutive edges that take FRAMING and ORPHANS from their values after every event so
+  // far to the targets. An orphan raises both, a one-sample first pulse FRAMING alone, and a start
+  // that finds no pulse in progress is no early start. Returns 0 when FRAMING would have to fall
+  // further behind ORPHANS.
+  function automatic bit push_climb(int framing_target, int orphans_target);
+    int orphans = orphans_target - counter_shadow[ORPHANS];
+    int starts = framing_target - counter_shadow[FRAMING] + (pulse_kind == NO_PULSE_IN ? 1 : 0);
+    if (orphans < 0 || starts < orphans)
+      return 1'b0;
+    repeat (starts - orphans)
+      push_beat(16'(drive_random.next()), 1'b1, 1'b0);
+    repeat (orphans)
+      push_beat(16'(drive_random.next()), 1'b1, 1'b1);
+    return 1'b1;
+  endfunction
+
+  // FRAMING is cleared first when it would have to fall behind ORPHANS
+  task automatic start_climb(int framing_target, int orphans_target);
+    if (push_climb(framing_target, orphans_target))
+      return;
+    axi_write(CLEAR_ADDRESS, 32'h4);
+    if (!push_climb(framing_target, orphans_target))
+      fail($sformatf("test: no climb from FRAMING %04h and ORPHANS %04h to %04h and %04h",
+                     counter_shadow[FRAMING], counter_shadow[ORPHANS], framing_target, orphans_target));
+  endtask
+
+  // Waits for the climb's starts and their counts, and tops the climb up after a reset took events from it
+  task automatic finish_climb(int framing_target, int orphans_target);
+    for (int round = 0; ; round++) begin
+      wait_west_done(80000);
+      step(8);
+      read_check(FRAMING_ADDRESS);
+      read_check(ORPHANS_ADDRESS);
+      if (counter_shadow[FRAMING] == framing_target && counter_shadow[ORPHANS] == orphans_target)
+        return;
+      if (round == 2)
+        break;
+      start_climb(framing_target, orphans_target);
+    end
+    fail($sformatf("test: the climb ended at FRAMING %04h and ORPHANS %04h, not %04h and %04h",
+                   counter_shadow[FRAMING], counter_shadow[ORPHANS], framing_target, orphans_target));
+  endtask
+
+  // Starts from an odd edge, so that two on consecutive edges are counted at one clk_axi edge, with a
+  // read of address at that edge and a clear of mask landing there. In pattern 'o' is an orphan, 'f' a
+  // one-sample first pulse and '.' an edge without a sample.
+  task automatic starts_meet_read(string pattern, bit [7:0] address, bit [3:0] mask = 4'b0000);
+    bit [31:0] data;
+    longint start;
+    longint counted;
+    int idle = 0;
+    step_to_axi_edge();
+    start = cycle + 9;
+    counted = counting_edge(start + pattern.len() - 1);
+    for (longint moment = cycle + 1; moment <= counted - 2; moment++) begin
+      step_to(moment);
+      if (moment == start - 1)
+        foreach (pattern[index])
+          if (pattern[index] == ".")
+            idle++;
+          else begin
+            push_beat(16'(drive_random.next()), 1'b1, pattern[index] == "o", idle);
+            idle = 0;
+          end
+      if (moment == counted - 2) begin
+        axi_read_start(address);
+        if (mask != 0)
+          axi_write_start(CLEAR_ADDRESS, {28'h0, mask});
+      end
+    end
+    axi_read_wait(data);
+    if (mask != 0)
+      axi_write_wait();
+    if (read_job.accept_edge != counted || (mask != 0 && write_job.accept_edge != counted) ||
+        last_start_edge != start + pattern.len() - 1)
+      fail($sformatf("test: starts up to %0d, read at %0d and clear at %0d, planned %0d and %0d",
+                     last_start_edge, read_job.accept_edge, write_job.accept_edge, start + pattern.len() - 1, counted));
+    read_check(FRAMING_ADDRESS);
+    read_check(ORPHANS_ADDRESS);
+  endtask
+
+  function automatic void expect_counters(int framing, int orphans);
+    if (counter_shadow[FRAMING] != framing || counter_shadow[ORPHANS] != orphans)
+      fail($sformatf("test: FRAMING %04h and ORPHANS %04h, planned %04h and %04h",
+                     counter_shadow[FRAMING], counter_shadow[ORPHANS], framing, orphans));
+  endfunction
+
+  // Two climbs to the top. In the first FRAMING saturates with one event at 0xFFFE and ORPHANS with
+  // two at 0xFFFD, and both are cleared at 0xFFFF at an edge that counts new events. In the second
+  // FRAMING saturates with two events at 0xFFFE and ORPHANS with one, and both stay at 0xFFFF through
+  // rst_n. A read meets each count that saturates a counter.
+  task automatic saturating_climbs();
+    phase = "climb to FRAMING 0xFFFE and ORPHANS 0xFFFC";
+    axi_write(CLEAR_ADDRESS, 32'hC);
+    start_climb('hFFFE, 'hFFFC);
+    finish_climb('hFFFE, 'hFFFC);
+    phase = "FRAMING saturates with one event at 0xFFFE";
+    starts_meet_read("o", FRAMING_ADDRESS);
+    expect_counters('hFFFF, 'hFFFD);
+    phase = "ORPHANS saturates with two events at 0xFFFD";
+    starts_meet_read("oo", ORPHANS_ADDRESS);
+    expect_counters('hFFFF, 'hFFFF);
+    phase = "events at 0xFFFF";
+    starts_meet_read("of", FRAMING_ADDRESS);
+    starts_meet_read("o.o", ORPHANS_ADDRESS);
+    phase = "FRAMING and ORPHANS cleared at 0xFFFF where two events are counted";
+    starts_meet_read("fo", FRAMING_ADDRESS, 4'b1100);
+    expect_counters(2, 1);
+
+    phase = "climb to FRAMING and ORPHANS 0xFFFE";
+    start_climb('hFFFE, 'hFFFE);
+    finish_climb('hFFFE, 'hFFFE);
+    phase = "FRAMING saturates with two events at 0xFFFE and ORPHANS with one";
+    starts_meet_read("fo", ORPHANS_ADDRESS);
+    expect_counters('hFFFF, 'hFFFF);
+    phase = "rst_n at 0xFFFF";
+    pull_resets(1'b1, 1'b0);
+    step(12);
+    starts_meet_read("o", FRAMING_ADDRESS);
+    starts_meet_read("oo", ORPHANS_ADDRESS);
+    phase = "ORPHANS cleared at 0xFFFF where two events are counted";
+    starts_meet_read("oo", ORPHANS_ADDRESS, 4'b1000);
+    expect_counters('hFFFF, 2);
+  endtask
+
+  // 257 silent transmits at full rate send 65,792 weak results, so WEAK wraps. It is read on the way,
+  // back to back from 0xFFC0 until it wraps, and once after the wrap.
+  task automatic weak_wraps();
+    echo_scene scene = new();
+    longint deadline;
+    phase = "WEAK wraps";
+    for (int line = 0; line < LINES; line++)
+      scene.set_content(line, 0, SEGMENTS - 1, SILENT);
+    scene.build(scene_random);
+    axi_write(CLEAR_ADDRESS, 32'h3);
+
+    // The last two transmits are queued together, so that the wrap comes while the reads wait for it
+    for (int transmit = 0; transmit < 257; transmit++) begin
+      push_pulse(scene, 1'b0);
+      push_pulse(scene, 1'b1);
+      if (transmit < 255)
+        wait_accepted(west_pushed - PULSE_SAMPLES, 3 * PULSE_SAMPLES);
+      if (transmit % 32 == 0) begin
+        read_check(WEAK_ADDRESS);
+        read_check(TRANSMITS_ADDRESS);
+      end
+    end
+
+    deadline = cycle + 4 * PULSE_SAMPLES;
+    while (counter_shadow[WEAK] < 'hFFC0 && cycle < deadline)
+      step(1);
+    while (counter_shadow[WEAK] >= 'hFFC0 && cycle < deadline)
+      read_check(WEAK_ADDRESS);
+    read_check(WEAK_ADDRESS);
+    if (cycle >= deadline)
+      fail($sformatf("test: WEAK at %04h, not wrapped within %0d edges of the last transmit", counter_shadow[WEAK], 4 * PULSE_SAMPLES));
+    wait_west_done();
+    wait_quiet();
+    read_check(WEAK_ADDRESS);
+    read_check(TRANSMITS_ADDRESS);
+    if (counter_shadow[WEAK] != 257 * 256 - 65536 || counter_shadow[TRANSMITS] != 257)
+      fail($sformatf("test: WEAK %0d and TRANSMITS %0d after 257 silent transmits, planned 256 and 257",
+                     counter_shadow[WEAK], counter_shadow[TRANSMITS]));
+  endtask
+
   task automatic run_counters();
     longint start;
     longint counted;
-    longint mark;
     prologue();
-    watchdog_limit = cycle + 140000;
+    watchdog_limit = cycle + 4500000;
     east_always_ready = 1'b1;
 
     phase = "two events in one clk_axi cycle";
@@ -2613,23 +2835,8 @@ module wagtail_tb;
       end
 
     weak_meets_clear();
-
-    // 65,540 early starts in a row, read on the way and after both counters wrap
-    phase = "counters wrap";
-    axi_write(CLEAR_ADDRESS, 32'hF);
-    mark = west_pushed;
-    for (int index = 0; index < 65540; index++)
-      push_beat(16'(index), 1'b1, 1'b1);
-    wait_accepted(mark + 30000, 80000);
-    read_check(ORPHANS_ADDRESS);
-    wait_accepted(mark + 65530, 80000);
-    read_check(FRAMING_ADDRESS);
-    wait_west_done(2000);
-    step(8);
-    read_check(ORPHANS_ADDRESS);
-    read_check(FRAMING_ADDRESS);
-    if (counter_shadow[ORPHANS] != 65540 - 65536)
-      fail($sformatf("test: ORPHANS was expected to wrap to 4, the bench has %0d", counter_shadow[ORPHANS]));
+    saturating_climbs();
+    weak_wraps();
   endtask
 
   // ---------------------------------------------------------------------------
