--- a/tb/ecc_tb.sv
+++ b/tb/ecc_tb.sv
@@ -24,12 +24,13 @@
   localparam int CORE_RESET_CYCLES = 16;
   localparam int FABRIC_RESET_CYCLES = 4;
 
-  // clk edges after rst_n falls before in_ready and out_valid must be low: two synchronizer
-  // stages and the registered reset put the top's core logic into reset at the fourth edge
-  localparam int ENTRY_EDGES = 4;
+  // clk edges after rst_n falls at which beats may still move. The registered core reset, behind
+  // two synchronizer stages, pulls in_ready and out_valid low at the third edge, and the logic
+  // behind the ports enters reset at the fourth.
+  localparam int ENTRY_EDGES = 3;
 
   // in test_mode rst_n bypasses the synchronizer
-  localparam int TEST_MODE_ENTRY_EDGES = 2;
+  localparam int TEST_MODE_ENTRY_EDGES = 1;
 
   // out_last and out_error come from the frame unit through the output slice
   localparam int OUTPUT_ENTRY_EDGES = 6;
@@ -57,9 +58,20 @@
   localparam int ALONE_FIXED_CYCLES = 128;
   localparam int ALONE_PASS_CYCLES = 128;
 
+  // The reset window: rst_n falls in each of these cycles, counted from the edge at which input
+  // beat 500 of a frame moves, so that the reset's edges meet the frame's last beats, the beats
+  // taken in the column transfer and the stall after them, while the output is mid-frame.
+  localparam int WINDOW_BEAT = 500;
+  localparam int WINDOW_CYCLES = 20;
+
+  // in test_mode the window starts later, at the frame's last beats
+  localparam int TEST_MODE_WINDOW_START = 10;
+
   // inputs change this long after the clock edge that launches them
   localparam real SKEW_NS = 0.1;
 
+  localparam real WATCHDOG_NS = 400_000.0;
+
   localparam real HCLK_HALF_NS = 1.0;
   localparam real HCLK_PHASE_NS = 0.37;
 
@@ -226,16 +238,39 @@
   realtime core_released_at;
   realtime fabric_released_at;
   bit core_resetting;
+  bit powered_up;
   int entry_edges;
   int core_low_edges;
   int core_high_edges;
+  realtime edges_counted_at;
   int fabric_low_edges;
 
+  // what the last core reset met at the ports
+  bit entry_input_moved;
+  bit entry_output_moved;
+  bit cut_seen;
+  int cut_beats;
+  bit cut_withdrawn;
+
+  // tests of a list
+  string test_names [$];
+  bit test_last;
+  int test_errors;
+  bit abandoning;
+  realtime test_started_at;
+
+  // A test of a list that reaches the error limit is given up, and the next one starts from a
+  // reset of both domains. The last or only test ends the run there.
   function automatic void fail(string text);
     errors++;
+    test_errors++;
     $display("ERROR at %0.1f ns: %s", $realtime, text);
-    if (errors >= 20) begin
+    if (test_errors >= 20 && !abandoning) begin
       $display("too many errors");
+      if (!test_last) begin
+        abandoning = 1;
+        return;
+      end
       $display("BENCH FAIL");
       $finish;
     end
@@ -455,7 +490,11 @@
     bit next_valid;
     beat_t next_data;
     bit next_last;
+    count_edges();
     taken = in_valid && (in_ready === 1'b1);
+    if (taken && rst_n === 1'b0 && core_low_edges == entry_edges) begin
+      entry_input_moved = 1;
+    end
     next_valid = in_valid;
     next_data = in_data;
     next_last = in_last;
@@ -549,14 +588,34 @@
 
   always @(posedge clk) begin : sink_side
     bit next_ready;
+    bit closing;
+    count_edges();
     begin
-      if (offer_pending && !core_resetting && (out_valid !== 1'b1 || out_data !== offered_data || out_last !== offered_last
-                                               || out_error !== offered_error)) begin
-        fail("out_valid fell or its beat changed before the beat was taken");
+      // A core reset ends the open frame without out_last. out_valid falls at the last edge at which
+      // beats may move, whether or not its beat was taken, and that is the one withdrawal allowed.
+      closing = rst_n === 1'b0 && core_low_edges == entry_edges + 1;
+      if (offer_pending && !(closing && out_valid === 1'b0) && (out_valid !== 1'b1 || out_data !== offered_data
+                                                                 || out_last !== offered_last
+                                                                 || out_error !== offered_error)) begin
+        if (rst_n === 1'b0) begin
+          fail($sformatf("out_valid fell or its beat changed before the beat was taken, clk edge %0d of a core reset",
+                         core_low_edges));
+        end else begin
+          fail("out_valid fell or its beat changed before the beat was taken");
+        end
+      end
+      if (closing) begin
+        cut_seen = 1;
+        cut_beats = out_beat;
+        cut_withdrawn = offer_pending && out_valid === 1'b0;
       end
       offer_pending = 0;
-      // a frame that a core reset meets is dropped, so beats in the reset's first edges are not compared
-      if (out_valid === 1'b1 && !core_resetting) begin
+      // Beats that move in the reset's first edges still belong to the open frame, and later ones
+      // are port errors. The reset at power-up starts from no frame at all.
+      if (out_valid === 1'b1 && !(rst_n === 1'b0 && (core_low_edges > entry_edges || !powered_up))) begin
+        if (out_ready === 1'b1 && rst_n === 1'b0 && core_low_edges == entry_edges) begin
+          entry_output_moved = 1;
+        end
         if (expected.size() > 0 && out_beat == 0 && !expected[0].offered) begin
           frame_model first;
           int bound;
@@ -605,7 +664,12 @@
 
   // reset behaviour at the ports
 
-  always @(posedge clk) begin : core_reset_check
+  // the monitors on clk count its edges here, whichever of them runs first at an edge
+  function automatic void count_edges();
+    if (edges_counted_at == $realtime) begin
+      return;
+    end
+    edges_counted_at = $realtime;
     if (rst_n === 1'b0) begin
       core_low_edges++;
       core_high_edges = 0;
@@ -613,9 +677,22 @@
       core_high_edges++;
       core_low_edges = 0;
     end
+  endfunction
+
+  always @(posedge clk) begin : core_reset_check
+    count_edges();
     begin
       if (rst_n === 1'b0 && core_low_edges > entry_edges && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
-        fail($sformatf("in_ready %b out_valid %b at clk edge %0d of a core reset", in_ready, out_valid, core_low_edges));
+        string moved;
+        moved = "";
+        if (in_valid === 1'b1 && in_ready === 1'b1) begin
+          moved = {moved, ", input beat taken"};
+        end
+        if (out_valid === 1'b1 && out_ready === 1'b1) begin
+          moved = {moved, ", output beat taken"};
+        end
+        fail($sformatf("in_ready %b out_valid %b at clk edge %0d of a core reset%s", in_ready, out_valid, core_low_edges,
+                       moved));
       end
       if (rst_n === 1'b1 && core_high_edges <= EXIT_EDGES && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
         fail($sformatf("in_ready %b out_valid %b at clk edge %0d after a core reset", in_ready, out_valid, core_high_edges));
@@ -697,6 +774,11 @@
   task automatic core_reset_pulse();
     rst_n = 1'b0;
     core_resetting = 1;
+    entry_input_moved = 0;
+    entry_output_moved = 0;
+    cut_seen = 0;
+    cut_beats = 0;
+    cut_withdrawn = 0;
     #(CORE_RESET_CYCLES * period_ns);
     rst_n = 1'b1;
     core_reset_released();
@@ -710,6 +792,7 @@
     core_reset_pulse();
   end
 
+  // the sink drops its open frame and the decoder every frame that it holds
   function automatic void core_reset_released();
     expected.delete();
     input_last_times.delete();
@@ -725,6 +808,7 @@
     count_corrected = 0;
     corrected_known = 1;
     core_resetting = 0;
+    powered_up = 1;
     limit_settled(ctrl_shadow);
     ready_awaited = 1;
     ready_deadline = $realtime + CORE_CONFIGURED_NS + period_ns;
@@ -1734,15 +1818,115 @@
     check_counters();
   endtask
 
-  // main
+  // rst_n falling in every cycle of a window with in_valid and out_ready high throughout, so that
+  // a beat is also offered in the first cycle after each reset
+  task automatic test_reset_window();
+    for (int mode = 0; mode < 2; mode++) begin
+      int input_moves;
+      int output_moves;
+      int resets;
+      string mode_name;
+      mode_name = "functional mode";
+      if (mode == 1) begin
+        mode_name = "test_mode";
+      end
+      input_moves = 0;
+      output_moves = 0;
+      resets = 0;
+      test_mode = mode[0];
+      entry_edges = (mode == 1) ? TEST_MODE_ENTRY_EDGES : ENTRY_EDGES;
+      for (int d = (mode == 1) ? TEST_MODE_WINDOW_START : 0; d < WINDOW_CYCLES; d++) begin
+        int target;
+        keep_traffic(4);
+        target = frames_in + 2;
+        while (frames_in < target || in_beat < WINDOW_BEAT) begin
+          @(posedge clk);
+          #(SKEW_NS);
+        end
+        repeat (d) begin
+          @(posedge clk);
+        end
+        #((0.2 + 0.05 * (d % 12)) * period_ns);
+        core_reset_pulse();
+        if (in_valid !== 1'b1) begin
+          fail("no input beat offered as the core reset ended");
+        end
+        resets++;
+        input_moves += entry_input_moved;
+        output_moves += entry_output_moved;
+        wait_limit(ctrl_shadow, core_released_at);
+      end
+      $display("reset window in %s: %0d resets, beats moved at edge %0d on the input in %0d, on the output in %0d",
+               mode_name, resets, entry_edges, input_moves, output_moves);
+      if (output_moves != resets || input_moves == 0 || input_moves == resets) begin
+        fail("the window did not meet the output in flight and the input both moving and stalled");
+      end
+    end
+    test_mode = 1'b0;
+    entry_edges = ENTRY_EDGES;
+    drain();
+    check_counters();
+  endtask
 
-  initial begin : main
-    errors = 0;
-    seed = 1;
-    test_name = "workload";
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    init();
+  // rst_n asserted with output beat 0, 200 or 511 on the port and the sink ready, and with beat 511
+  // held by the sink while both slots are full, each followed by a clean frame that must come out whole
+  task automatic test_reset_output_cut();
+    int beats [4];
+    beats = '{0, 200, 511, 511};
+    for (int k = 0; k < 4; k++) begin
+      bit held;
+      int frames_before;
+      string sink_state;
+      held = (k == 3);
+      sink_state = "ready";
+      if (held) begin
+        sink_state = "holding";
+      end
+      send(random_frame(48));
+      if (held) begin
+        send(random_frame(48));
+        hold_last = 1;
+      end
+      while (!(out_valid === 1'b1 && out_beat == beats[k])) begin
+        @(posedge clk);
+        #(SKEW_NS);
+      end
+      if (held) begin
+        wait_cycles(1200);
+        #(SKEW_NS);
+      end
+      frames_before = frames_out;
+      #(0.3 * period_ns);
+      core_reset_pulse();
+      hold_last = 0;
+      $display("output cut at beat %0d, sink %s: %0d frames ended, %0d beats of an open frame, out_valid withdrawn %b",
+               beats[k], sink_state, frames_out - frames_before, cut_beats, cut_withdrawn);
+      if (!cut_seen) begin
+        fail("the core reset was not seen to close the output");
+      end else if (held) begin
+        if (!cut_withdrawn || cut_beats != beats[k] || frames_out != frames_before) begin
+          fail("the held beat was not withdrawn at the end of its frame");
+        end
+      end else if (beats[k] == 511) begin
+        if (frames_out != frames_before + 1 || cut_beats != 0) begin
+          fail("the frame's last beat did not move at the reset's first edge");
+        end
+      end else if (cut_beats <= beats[k] || cut_beats > beats[k] + ENTRY_EDGES || frames_out != frames_before) begin
+        fail("the reset did not cut the frame at the beat intended");
+      end
+      wait_limit(ctrl_shadow, core_released_at);
+      frames_before = frames_out;
+      send(clean_frame());
+      drain();
+      if (frames_out != frames_before + 1) begin
+        fail($sformatf("%0d frames out after the reset, one sent", frames_out - frames_before));
+      end
+    end
+    check_counters();
+  endtask
+
+  // bench state and ports as at power-up
+  task automatic start_test();
     begin
       bit [63:0] name_hash;
       name_hash = 64'(seed);
@@ -1752,6 +1936,8 @@
       source = new(name_hash);
     end
     pacing = new(64'(seed) + 64'd77);
+    send_data.delete();
+    send_last.delete();
     gap_percent = 0;
     gap_longest = 1;
     gap_left = 0;
@@ -1763,13 +1949,18 @@
     dropping = 0;
     frames_in = 0;
     beats_taken = 0;
+    expected.delete();
     out_beat = 0;
     frames_out = 0;
     mismatch_reports = 0;
+    last_beat_times.delete();
+    first_beat_latencies.delete();
     offer_pending = 0;
     hold_last = 0;
     release_last = 0;
     idle_beat = '0;
+    input_last_times.delete();
+    beats_after_last.delete();
     core_resetting = 0;
     entry_edges = ENTRY_EDGES;
     ready_awaited = 0;
@@ -1780,7 +1971,13 @@
     fabric_released_at = 0;
     core_low_edges = 0;
     core_high_edges = 0;
+    edges_counted_at = -1.0;
     fabric_low_edges = 0;
+    entry_input_moved = 0;
+    entry_output_moved = 0;
+    cut_seen = 0;
+    cut_beats = 0;
+    cut_withdrawn = 0;
     count_frames = 0;
     count_uncorrectable = 0;
     count_framing = 0;
@@ -1790,6 +1987,8 @@
     irq_events = 0;
     limit_now = 8;
     limit_other = 8;
+    transfers.delete();
+    read_data.delete();
 
     rst_n = 1'b0;
     hresetn = 1'b0;
@@ -1815,12 +2014,14 @@
     end
     hresetn = 1'b1;
     fabric_released();
-    #(CORE_RESET_CYCLES * period_ns - $realtime);
+    #(CORE_RESET_CYCLES * period_ns - ($realtime - test_started_at));
     rst_n = 1'b1;
     core_reset_released();
     $display("test %s seed %0d", test_name, seed);
     wait_limit(8, core_released_at);
+  endtask
 
+  task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "backpressure": test_backpressure();
@@ -1834,10 +2035,80 @@
       "review": test_review();
       "random": test_random();
       "irq_race": test_irq_race();
+      "reset_window": test_reset_window();
+      "reset_output_cut": test_reset_output_cut();
       default: fail({"no test named ", test_name});
     endcase
+  endtask
+
+  // The next test of a list starts where both clocks are in their phase of time 0, so that it
+  // runs as it would alone. After a test given up, a core reset begun beside the main process
+  // ends first.
+  task automatic next_test_start();
+    realtime span;
+    realtime start;
+    if (abandoning) begin
+      #(CORE_RESET_CYCLES * period_ns);
+    end
+    span = 2.0 * HCLK_HALF_NS;
+    while (span < 1000.0) begin
+      real cycles;
+      cycles = span / period_ns;
+      if (cycles - $rtoi(cycles + 0.5) < 1.0e-6 && $rtoi(cycles + 0.5) - cycles < 1.0e-6) begin
+        break;
+      end
+      span += 2.0 * HCLK_HALF_NS;
+    end
+    start = span * ($rtoi($realtime / span) + 1);
+    #(start - $realtime);
+  endtask
+
+  // main
+
+  initial begin : main
+    string tests;
+    int from;
+    errors = 0;
+    seed = 1;
+    tests = "workload";
+    void'($value$plusargs("test=%s", tests));
+    void'($value$plusargs("seed=%d", seed));
+    from = 0;
+    for (int i = 0; i <= tests.len(); i++) begin
+      if (i == tests.len() || tests[i] == ",") begin
+        test_names.push_back(tests.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    init();
+    abandoning = 0;
+    test_started_at = 0;
+
+    foreach (test_names[t]) begin
+      test_name = test_names[t];
+      test_last = (t == test_names.size() - 1);
+      if (t > 0) begin
+        next_test_start();
+      end
+
+      // A test that ended normally leaves the decoder idle, so the reset before the next one
+      // is checked as any core reset. One given up may leave a frame on the output.
+      if (t == 0 || abandoning) begin
+        powered_up = 0;
+      end
+      abandoning = 0;
+      test_started_at = $realtime;
+      test_errors = 0;
+      start_test();
+
+      fork
+        run_test();
+        wait (abandoning);
+      join_any
+      disable fork;
+      $display("%0d frames in, %0d out, %0d beats taken", frames_in, frames_out, beats_taken);
+    end
 
-    $display("%0d frames in, %0d out, %0d beats taken", frames_in, frames_out, beats_taken);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1846,9 +2117,14 @@
     $finish;
   end
 
-  // watchdog
-  initial begin
-    #(400_000.0);
+  // watchdog, restarted by each test
+  initial begin : watchdog
+    realtime deadline;
+    deadline = WATCHDOG_NS;
+    while ($realtime < deadline) begin
+      #(deadline - $realtime);
+      deadline = test_started_at + WATCHDOG_NS;
+    end
     $display("ERROR: watchdog at %0.1f ns", $realtime);
     $display("BENCH FAIL");
     $finish;
