--- a/tb/swt_top_tb_pkg.sv
+++ b/tb/swt_top_tb_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [4:0] REG_ACT_LINES = 5'h0D;
   localparam logic [4:0] REG_ACT_RECIP = 5'h0E;
   localparam logic [4:0] REG_ACT_GAIN  = 5'h0F;
+  localparam logic [4:0] REG_FRAMES    = 5'h10;
 
   localparam logic [15:0] CTRL_ENABLE  = 16'h0001;
   localparam logic [15:0] CTRL_RESTART = 16'h0002;
@@ -154,6 +155,8 @@
 
   typedef enum int {
     STEP_BRING_UP,
+    STEP_FRESH_START,
+    STEP_END_TEST,
     STEP_STREAM,
     STEP_PUSH_FRAME,
     STEP_PUSH_IDLE,
@@ -169,6 +172,7 @@
     STEP_SINK,
     STEP_SINK_HOLD,
     STEP_SINK_FREE,
+    STEP_SINK_AT_CLEAR,
     STEP_WAIT_STALLS,
     STEP_REGISTER,
     STEP_CONFIG,
@@ -193,6 +197,7 @@
     STEP_CHECK_DROPS,
     STEP_CHECK_SATURATED,
     STEP_CHECK_PACKETS,
+    STEP_CHECK_RELEASED,
     STEP_FIGURE
   } step_kind_t;
 
@@ -317,6 +322,7 @@
         "ring_reset": plan_ring_reset();
         "silent":     plan_silent();
         "packets":    plan_packets();
+        "frames":     plan_frames();
         default:      ;
       endcase
 
@@ -324,6 +330,9 @@
       ring_wait_all();
       wait_quiet();
       wait_ring(4);
+      settle();
+      reg_expect_model(REG_FRAMES);
+      add(STEP_END_TEST);
     endfunction
 
     function void add(input step_kind_t kind, input int count = 0);
@@ -341,6 +350,14 @@
       add(STEP_BRING_UP);
     endfunction
 
+    // Both domains go back into reset and the bench back to its state at
+    // time 0, so that the next test of the run starts as it would alone.
+    function void fresh_start();
+      core_reset_assert();
+      ring_reset_assert();
+      add(STEP_FRESH_START);
+    endfunction
+
     function void start_stream(input int frames, input frame_options_t options);
       step_t s;
       s       = blank_step(STEP_STREAM);
@@ -433,6 +450,16 @@
       add(STEP_SINK_FREE);
     endfunction
 
+    // axis_tready high from an edge next to the clearing edge of the next
+    // commit with CLEAR, with offset -1, 0 or 1
+    function void release_at_clear(input int offset);
+      add(STEP_SINK_AT_CLEAR, offset);
+    endfunction
+
+    function void check_released();
+      add(STEP_CHECK_RELEASED);
+    endfunction
+
     function void wait_stalls();
       add(STEP_WAIT_STALLS);
     endfunction
@@ -659,6 +686,7 @@
       wait_quiet();
       report_figure(5 * 512);
       status_expect(16'h0000);
+      reg_expect(REG_FRAMES, 16'd5);
       reg_expect(REG_FIFO, 16'h0000);
       reg_expect(REG_ACT_GAIN, 16'h0018);
     endfunction
@@ -1105,7 +1133,7 @@
       bring_up();
 
       // reads of unmapped addresses
-      unmapped = '{5'h06, 5'h07, 5'h10, 5'h1F};
+      unmapped = '{5'h06, 5'h07, 5'h11, 5'h1F};
       foreach (unmapped[i])
         ring_frame(ring_word(4'd0, 1'b0, 1'b0, unmapped[i], 16'hA5A5), 28'h060_0000, 28'h060_FFFF);
 
@@ -1621,6 +1649,160 @@
       reg_expect(REG_CTRL, 16'h0001);
     endfunction
 
+    function void plan_frames();
+      frame_options_t cut;
+      frame_options_t single;
+      bring_up();
+
+      // complete frames
+      reg_expect(REG_FRAMES, 16'h0000);
+      start_stream(3, plain_frame(64, 8));
+      wait_stream();
+      wait_quiet();
+      check_packets(3, 0);
+      settle();
+      reg_expect(REG_FRAMES, 16'd3);
+
+      // refused writes, and the addresses above FRAMES
+      reg_write(REG_FRAMES, 16'h5A5A, 1'b1);
+      reg_write(5'h11, 16'h0001, 1'b1);
+      ring_frame(ring_word(4'd0, 1'b0, 1'b0, 5'h11, 16'hA5A5), 28'h060_0000, 28'h060_FFFF);
+      ring_frame(ring_word(4'd0, 1'b0, 1'b0, 5'h1F, 16'hA5A5), 28'h060_0000, 28'h060_FFFF);
+      reg_expect(REG_FRAMES, 16'd3);
+
+      // frames cut short after 300 samples and after pixel 0
+      cut       = plain_frame(64, 8);
+      cut.count = 300;
+      queue_frame(cut);
+      cut.count = 1;
+      queue_frame(cut);
+      start_stream(1, plain_frame(64, 8));
+      wait_stream();
+      wait_quiet();
+      check_packets(1, 2, 1);
+      settle();
+      reg_expect(REG_FRAMES, 16'd6);
+
+      // CLEAR with the output idle
+      clear_status();
+      settle();
+      reg_expect(REG_FRAMES, 16'h0000);
+
+      // The last beat of a frame waits in the output register until
+      // axis_tready rises one edge before, at or one edge after the clearing
+      // edge. Only the first case loses the count.
+      for (int offset = -1; offset <= 1; offset++) begin
+        start_stream(1, plain_frame(64, 8));
+        wait_frames(1);
+        stall_at_pixel(512, 0);
+        wait_delivered();
+        wait_commit_done();
+        check_backlog(0);
+        release_at_clear(offset);
+        commit(CONFIG_DEFAULT, 3'b100);
+        settle();
+        check_released();
+        reg_expect(REG_FRAMES, (offset < 0) ? 16'h0000 : 16'h0001);
+      end
+      check_packets(3, 0);
+
+      // Core reset in mid-frame. The copy keeps the count during the reset,
+      // and the first read after it must find the count cleared.
+      start_stream(-1, plain_frame(64, 8));
+      wait_frames(3);
+      wait_cycles(200);
+      core_reset_assert();
+      reg_expect(REG_FRAMES, 16'd3);
+      drop_stimulus();
+      queue_idle(2);
+      start_stream(2, plain_frame(64, 8));
+      core_reset_release();
+      reg_expect(REG_FRAMES, 16'h0000);
+      wait_stream();
+      wait_quiet();
+      check_packets(4, 0);
+      settle();
+      reg_expect(REG_FRAMES, 16'd2);
+
+      // ring reset, read in the first frame the node can take
+      ring_reset_assert();
+      wait_ring(4);
+      ring_reset_release(1'b0);
+      ring_idle(2);
+      ring_frame(ring_word(4'd0, 1'b0, 1'b0, REG_FRAMES, 16'h0000), ring_word(4'd0, 1'b0, 1'b1, REG_FRAMES, 16'd2));
+
+      // the same in mid-traffic
+      start_stream(4, plain_frame(64, 8));
+      wait_frames(2);
+      ring_reset_assert();
+      wait_ring(4);
+      ring_reset_release(1'b0);
+      ring_idle(2);
+      ring_frame(ring_word(4'd0, 1'b0, 1'b0, REG_FRAMES, 16'h0000), 28'h040_0000, 28'h060_0000);
+      wait_stream();
+      wait_quiet();
+      check_packets(4, 0);
+      settle();
+      reg_expect(REG_FRAMES, 16'd6);
+
+      // A ring reset inside a core reset leaves the copy at its reset value,
+      // since no copy is taken while the core is in reset.
+      core_reset_assert();
+      reg_expect(REG_FRAMES, 16'd6);
+      ring_reset_pulse(4);
+      reg_expect(REG_FRAMES, 16'h0000);
+      core_reset_release();
+      settle();
+      reg_expect(REG_FRAMES, 16'h0000);
+
+      // frames that lose beats at the full FIFO
+      stalled_stream(2, 200, 40);
+      check_drops(1, 232);
+      check_packets(1, 1, 232);
+      settle();
+      reg_expect(REG_FRAMES, 16'd2);
+      stalled_stream(3, 480, 40);
+      check_drops(1, 0);
+      check_packets(2, 0);
+      settle();
+      reg_expect(REG_FRAMES, 16'd2);
+      stalled_stream(3, 472, 40);
+      check_drops(2, 32);
+      check_packets(1, 2, 32);
+      settle();
+      reg_expect(REG_FRAMES, 16'd3);
+
+      // Wrap. Each frame is cut short after pixel 0 by the next one, two
+      // cycles later, so every frame start but the first sends a closing
+      // beat. The idle cycle is a line gap, and GAPS saturates on the way.
+      // One stall leaves a beat of backlog, and the FIFO then holds one beat
+      // throughout instead of changing at every edge, which keeps the
+      // register history of the bench short.
+      clear_status();
+      single           = plain_frame(64, 8);
+      single.count     = 1;
+      single.frame_gap = 1;
+      start_stream(65536, single);
+      wait_cycles(100);
+      sink(READY_PERIODIC, 2, 100, 1);
+      wait_stream();
+      wait_quiet();
+      wait_commit_done();
+      settle();
+      reg_expect(REG_FRAMES, 16'hFFFF);
+      queue_frame(single);
+      wait_quiet();
+      settle();
+      reg_expect(REG_FRAMES, 16'h0000);
+      queue_frame(plain_frame(64, 8));
+      wait_quiet();
+      check_packets(1, 65537, 1);
+      settle();
+      reg_expect(REG_FRAMES, 16'h0002);
+      reg_expect(REG_GAPS, 16'hFFFF);
+      status_expect((16'h0001 << ST_SHORT) | (16'h0001 << ST_GAP));
+    endfunction
+
     function void plan_silent();
       config_t c;
       bring_up();
--- a/tb/swt_top_tb.sv
+++ b/tb/swt_top_tb.sv
@@ -103,6 +103,9 @@
   bit             bench_ready = 1'b0;
   real            period_ns;
   string          test_name;
+  string          tests [$];
+  int             test_index;
+  int             test_start;
   int unsigned    seed;
   int unsigned    random_state;
   int             errors;
@@ -219,7 +222,21 @@
   int             fifo_high;
   int             fifo_before;
   logic [15:0]    status_care;
-  value_history   reg_history [16];
+  value_history   reg_history [17];
+
+  // FRAMES reference
+  int             frames_count;
+  bit             clear_wanted;
+  int             clear_edge;
+  int             clear_edges;
+  int             clear_counted;
+  int             clear_before;
+  int             clear_after;
+  int             last_tlast_edge;
+  int             last_clear_edge;
+  bit             release_armed;
+  int             release_offset;
+  int             release_edge;
 
   // ring domain
   logic [2:0]     shadow_ctrl;
@@ -330,6 +347,7 @@
     publish(REG_DROPPED, 16'(dropped_count), early, late);
     publish(REG_GAPS, 16'(gap_count), early, late);
     publish(REG_FIFO, fifo_value(), early, late);
+    publish(REG_FRAMES, 16'(frames_count), early, late);
   endfunction
 
   function automatic void publish_active(input realtime early, input realtime late);
@@ -385,6 +403,30 @@
     publish(REG_GAPS, 16'(gap_count), t, t + copy_window());
   endfunction
 
+  function automatic void frames_step(input int e, input realtime t, input bit transfer);
+    bit clearing;
+    clearing = clear_wanted && e == clear_edge;
+    if (clearing) begin
+      clear_wanted = 1'b0;
+      frames_count = 0;
+      clear_edges++;
+      if (transfer)
+        clear_counted++;
+      if (last_tlast_edge == e - 1)
+        clear_before++;
+      last_clear_edge = e;
+    end
+
+    if (transfer) begin
+      frames_count    = (frames_count + 1) % 65536;
+      last_tlast_edge = e;
+      if (last_clear_edge == e - 1)
+        clear_after++;
+    end
+    if (clearing || transfer)
+      publish(REG_FRAMES, 16'(frames_count), t, t + copy_window());
+  endfunction
+
   function automatic void poison_lane(input int lane);
     lane_poison[lane] = 1'b1;
   endfunction
@@ -430,6 +472,15 @@
     status_care        = '1;
     clear_from         = $realtime;
     clear_until        = t + clk_time(COPY_BOUND + 1);
+
+    // The specification bounds the copy only to four cycles. The bench takes
+    // the design's timing for FRAMES, which clears at the fourth clk edge
+    // after the write takes effect: two synchronizer stages, the copy and the
+    // clear. Edge e rises at (e - 0.5) periods.
+    clear_wanted = 1'b1;
+    clear_edge   = int'($floor(t / period_ns + 0.5)) + 4;
+    if (release_armed)
+      release_edge = clear_edge + release_offset;
   endfunction
 
   // The write takes effect at t, the core copies the shadow set within
@@ -1303,6 +1354,8 @@
     fifo_high          = 0;
     clear_from         = 0.0;
     clear_until        = 0.0;
+    frames_count       = 0;
+    clear_wanted       = 1'b0;
 
     // The ring domain drops a commit while PENDING is set. Once the core has
     // acknowledged, whether the ring still sees PENDING is not known.
@@ -1372,6 +1425,7 @@
     reg_history[REG_DROPPED].push(16'h0000, t, t);
     reg_history[REG_GAPS].push(16'h0000, t, t);
     reg_history[REG_FIFO].push(16'h0000, t, t);
+    reg_history[REG_FRAMES].push(16'h0000, t, t);
     reg_history[REG_ACT_DEPTH].push({6'd0, CONFIG_DEFAULT.depth}, t, t);
     reg_history[REG_ACT_LINES].push({6'd0, CONFIG_DEFAULT.lines}, t, t);
     reg_history[REG_ACT_RECIP].push(CONFIG_DEFAULT.recip, t, t);
@@ -1474,6 +1528,12 @@
     end
     if (w.lane[0].valid && w.lane[0].sof)
       sof_count++;
+
+    // axis_tready back high next to the clearing edge
+    if (release_armed && e == release_edge) begin
+      ready_low_to  = e;
+      release_armed = 1'b0;
+    end
     ready                 = ready_for(e);
     axis_tready           = ready;
     ready_log[e % 4096]   = ready;
@@ -1485,6 +1545,8 @@
       else if (sink_valid === 1'b1 && ready)
         packet_beat(sink_user, sink_last, sink_data);
     end
+    if (!reset_now && !core_down)
+      frames_step(e, t, sink_valid === 1'b1 && ready && sink_last === 1'b1);
 
     // model of edge e
     if (!core_down && e >= accept_from) begin
@@ -1502,7 +1564,7 @@
   // ==========================================================================
 
   function automatic bit register_mapped(input logic [4:0] addr);
-    return addr <= REG_COMMIT || (addr >= REG_STATUS && addr <= REG_ACT_GAIN);
+    return addr <= REG_COMMIT || (addr >= REG_STATUS && addr <= REG_FRAMES);
   endfunction
 
   function automatic void ring_exec(input ring_transfer x, input int k, input realtime t);
@@ -1944,6 +2006,15 @@
       case (s.kind)
         STEP_BRING_UP:
           start_bench();
+        // The other inputs are driven again at every clock step.
+        STEP_FRESH_START: begin
+          scan_en   = 1'b0;
+          scan_mode = 1'b0;
+          scan_in   = '0;
+          init_reference();
+        end
+        STEP_END_TEST:
+          end_test();
 
         // stimulus
         STEP_STREAM: begin
@@ -2003,6 +2074,13 @@
         end
         STEP_SINK_FREE:
           ready_low_to = cycle + 1;
+        STEP_SINK_AT_CLEAR: begin
+          if (!out_full || !out_beat.last || fifo_q.size() != 0)
+            bench_fault("no last beat waits alone in the output register");
+          release_offset = s.count;
+          release_edge   = NEVER;
+          release_armed  = 1'b1;
+        end
         STEP_WAIT_STALLS:
           while (ready_stalls_left != 0)
             @(core_tick);
@@ -2121,6 +2199,11 @@
           complete_checked = packets_complete;
           closed_checked   = packets_closed;
         end
+        STEP_CHECK_RELEASED:
+          if (release_armed) begin
+            bench_fault("axis_tready found no clearing edge");
+            release_armed = 1'b0;
+          end
         STEP_CHECK_SATURATED:
           if (!sticky[ST_SAT])
             bench_fault("the frames did not saturate the displacement");
@@ -2141,12 +2224,10 @@
   // ==========================================================================
 
   task automatic init_bench();
-    errors       = 0;
-    cycle        = 0;
-    ring_cycle   = 0;
-    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
-    if (random_state == 0)
-      random_state = 32'h1;
+    errors     = 0;
+    cycle      = 0;
+    ring_cycle = 0;
+    test_index = 0;
 
     clk           = 1'b0;
     ring_clk      = 1'b0;
@@ -2159,15 +2240,30 @@
     ring_in_data  = 1'b0;
     ring_in_frame = 1'b0;
     for (int k = 0; k < 4; k++) begin
-      iq_data[k]      = '0;
-      iq_valid[k]     = 1'b0;
-      iq_sof[k]       = 1'b0;
-      iq_sol[k]       = 1'b0;
-      lane_model[k]   = new();
-      lane_phase[k]   = 6.2832 * real'(random_range(0, 999)) / 1000.0;
-      lane_axial[k]   = 0.12 + 0.07 * k + 0.0001 * random_range(0, 300);
-      lane_line[k]    = 0.35 * k;
-      lane_slow[k]    = 0.04 + 0.06 * k + 0.0001 * random_range(0, 200);
+      iq_data[k]  = '0;
+      iq_valid[k] = 1'b0;
+      iq_sof[k]   = 1'b0;
+      iq_sol[k]   = 1'b0;
+    end
+    init_reference();
+  endtask
+
+  // The state of the bench at time 0, with both domains in reset, to which
+  // a later test of the run returns. The mismatch count runs on, and so do
+  // the edge counts, because the FRAMES reference finds an edge from the
+  // time.
+  function automatic void init_reference();
+    test_start   = cycle;
+    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
+    if (random_state == 0)
+      random_state = 32'h1;
+
+    for (int k = 0; k < 4; k++) begin
+      lane_model[k]     = new();
+      lane_phase[k]     = 6.2832 * real'(random_range(0, 999)) / 1000.0;
+      lane_axial[k]     = 0.12 + 0.07 * k + 0.0001 * random_range(0, 300);
+      lane_line[k]      = 0.35 * k;
+      lane_slow[k]      = 0.04 + 0.06 * k + 0.0001 * random_range(0, 200);
       lane_poison[k]    = 1'b0;
       poison_bound[k]   = 0;
       channel_open[k]   = 1'b0;
@@ -2175,6 +2271,7 @@
       channel_in_gap[k] = 1'b0;
     end
 
+    stim_q.delete();
     stream_left       = 0;
     stream_serial     = 0;
     stim_taken        = 0;
@@ -2210,6 +2307,11 @@
     in_gap          = 1'b0;
     silent_session  = 1'b0;
     next_pin_time   = 0.0;
+    beat_data.delete();
+    beat_care.delete();
+    beat_zero.delete();
+    beat_sat.delete();
+    beat_maybe.delete();
 
     commit_active  = 1'b0;
     commit_time    = -1.0e9;
@@ -2221,6 +2323,8 @@
     clear_from     = 0.0;
     clear_until    = 0.0;
 
+    arrivals.delete();
+    fifo_q.delete();
     out_full       = 1'b0;
     out_beat       = '0;
     out_beat.care  = 4'hF;
@@ -2235,6 +2339,7 @@
     drops_checked  = 0;
     dropped_pixel  = -1;
 
+    frame_sizes.delete();
     sink_open        = 1'b0;
     sink_beats       = 0;
     packets_complete = 0;
@@ -2255,6 +2360,19 @@
     fifo_before        = 0;
     status_care        = '1;
 
+    frames_count    = 0;
+    clear_wanted    = 1'b0;
+    clear_edge      = 0;
+    clear_edges     = 0;
+    clear_counted   = 0;
+    clear_before    = 0;
+    clear_after     = 0;
+    last_tlast_edge = -2;
+    last_clear_edge = -2;
+    release_armed   = 1'b0;
+    release_offset  = 0;
+    release_edge    = NEVER;
+
     shadow_ctrl          = CTRL_ENABLE[2:0];
     shadow_depth         = CONFIG_DEFAULT.depth;
     shadow_lines         = CONFIG_DEFAULT.lines;
@@ -2269,22 +2387,47 @@
     ring_down            = 1'b1;
     ring_accept_from     = NEVER;
     ring_checking        = 1'b0;
+    tx_frame_q.delete();
+    tx_data_q.delete();
+    tx_transfer_q.delete();
+    tx_index_q.delete();
     tx_last_frame        = 1'b0;
+    expect_q.delete();
+    sent.delete();
+    sent_step.delete();
+    last_sent            = null;
 
     // register values before any copy
-    for (int a = 0; a < 16; a++)
+    for (int a = 0; a < 17; a++)
       reg_history[a] = new();
-    for (int a = 0; a < 16; a++)
+    for (int a = 0; a < 17; a++)
       reg_history[a].push(16'h0000, 0.0, 0.0);
     reg_history[REG_ACT_DEPTH].push({6'd0, CONFIG_DEFAULT.depth}, 0.0, 0.0);
     reg_history[REG_ACT_LINES].push({6'd0, CONFIG_DEFAULT.lines}, 0.0, 0.0);
     reg_history[REG_ACT_RECIP].push(CONFIG_DEFAULT.recip, 0.0, 0.0);
     reg_history[REG_ACT_GAIN].push({11'd0, CONFIG_DEFAULT.enable, CONFIG_DEFAULT.gain}, 0.0, 0.0);
     publish_shadow(0.0, 0.0);
-  endtask
+  endfunction
+
+  function automatic void end_test();
+    if (expect_q.size() != 0 || tx_frame_q.size() != 0)
+      fail("ring frames still outstanding at the end");
+    if (transfers == 0)
+      fail("no beat was checked");
+    $display("test %s seed %0d: %0d beats checked, %0d dropped, %0d frames, %0d clk cycles", tests[test_index], seed,
+             transfers, drops, frame_id, cycle - test_start);
+    $display("packets: %0d complete, %0d ended by a closing beat", packets_complete, packets_closed);
+    $display("clears: %0d, tlast transfers at the edge before %0d, at the clearing edge %0d, at the edge after %0d",
+             clear_edges, clear_before, clear_counted, clear_after);
+    test_index++;
+  endfunction
 
   initial begin
     run_plan runs;
+    real     watchdog;
+    int      start;
+    bit      long_run;
+    bit      silent_run;
     period_ns = 7.5;
     seed      = 1;
     test_name = "workload";
@@ -2294,6 +2437,26 @@
     init_bench();
     bench_ready = 1'b1;
 
+    // tests of the run, in order
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    long_run   = 1'b0;
+    silent_run = 1'b0;
+    foreach (tests[i]) begin
+      if (tests[i] == "frames")
+        long_run = 1'b1;
+      if (tests[i] == "silent")
+        silent_run = 1'b1;
+    end
+
+    // The wrap of FRAMES alone takes 131,072 cycles.
+    watchdog = long_run ? 3_000_000.0 : 1_000_000.0;
+
     // clocks and watchdog
     fork
       forever #(period_ns / 2.0) clk = !clk;
@@ -2302,34 +2465,35 @@
         forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
       end
       begin
-        #(1_000_000.0);
-        fail("watchdog: the run did not end within 1 ms");
+        #(watchdog);
+        fail($sformatf("watchdog: the run did not end within %0g ms", watchdog / 1.0e6));
         $display("BENCH FAIL");
         $finish;
       end
     join_none
 
-    case (test_name)
-      "workload", "stalls", "region28", "commit", "resets", "sessions", "errors", "fullscale", "core_reset",
-      "ring_reset", "silent", "packets": ;
-      default:
-        fail({"unknown test ", test_name});
-    endcase
-    if (test_name == "silent" && cordic(16'sd0, 16'sd0) !== 16'sh0000)
+    foreach (tests[i]) begin
+      case (tests[i])
+        "workload", "stalls", "region28", "commit", "resets", "sessions", "errors", "fullscale", "core_reset",
+        "ring_reset", "silent", "packets", "frames": ;
+        default:
+          fail({"unknown test ", tests[i]});
+      endcase
+    end
+    if (silent_run && cordic(16'sd0, 16'sd0) !== 16'sh0000)
       fail("the model gives cordic(0, 0) a nonzero angle, section 4.5 gives 0");
 
-    runs = new(seed);
-    runs.build(test_name);
-    plan = runs.steps;
+    // plans of the run, each from a fresh start
+    foreach (tests[i]) begin
+      runs = new(seed);
+      if (i > 0)
+        runs.fresh_start();
+      runs.build(tests[i]);
+      foreach (runs.steps[k])
+        plan.push_back(runs.steps[k]);
+    end
     play();
 
-    if (expect_q.size() != 0 || tx_frame_q.size() != 0)
-      fail("ring frames still outstanding at the end");
-    if (transfers == 0)
-      fail("no beat was checked");
-    $display("test %s seed %0d: %0d beats checked, %0d dropped, %0d frames, %0d clk cycles", test_name, seed,
-             transfers, drops, frame_id, cycle);
-    $display("packets: %0d complete, %0d ended by a closing beat", packets_complete, packets_closed);
     if (errors == 0)
       $display("BENCH PASS");
     else
