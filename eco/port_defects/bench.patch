--- a/tb/doppler_tb.sv	2026-12-26 14:14:26.156800680 +0000
+++ b/tb/doppler_tb.sv	2026-12-26 14:37:47.830458114 +0000
@@ -3,8 +3,7 @@
 module doppler_tb;
 
   // CONSTANTS
-  localparam int  LANES = 6;                          // design default
-  localparam int  GROUPS_PER_PROFILE = (64 + LANES - 1) / LANES;
+  localparam int  DESIGN_LANES = 6;
   localparam real GROUP_CYCLES_LIMIT = 520.0;
   localparam real PCLK_NS = 4.0;
   localparam real PCLK_SKEW_NS = 1.0;
@@ -29,9 +28,13 @@
   localparam logic [7:0] KIND_FIGURE = 8'h03;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
+  localparam logic [11:0] ADDRESS_TAP_SHIFT = 12'h004;
   localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
   localparam logic [11:0] ADDRESS_CLUSTER_CONFIG = 12'h00C;
+  localparam logic [11:0] ADDRESS_SPACING = 12'h010;
   localparam logic [11:0] ADDRESS_STATUS = 12'h014;
+  localparam logic [11:0] ADDRESS_INGEST_ERRORS = 12'h01C;
+  localparam logic [11:0] ADDRESS_TRACK_LIVE = 12'h020;
   localparam logic [11:0] ADDRESS_POSITION_VALID = 12'h028;
   localparam logic [11:0] ADDRESS_PROFILE_COUNT = 12'h02C;
   localparam logic [31:0] WRITE_REFUSED = 32'h0000_0020;   // STATUS bit 5, from release 2.1
@@ -128,6 +131,12 @@
   bit          run_over = 1'b0;
   logic [31:0] random_state [0:5];
 
+  // The bench cannot set the macro's LANES. A copy of the macro built with
+  // another default is run with +lanes=N.
+  int lanes = DESIGN_LANES;
+  int groups_per_profile = (64 + DESIGN_LANES - 1) / DESIGN_LANES;
+  int profile_cycles = 512 * groups_per_profile;       // transform of one block
+
   real clk_ns = 0.941;
   real clk_high_ns = 0.470;
   real clk_low_ns = 0.471;
@@ -477,6 +486,7 @@
   bit          in_sweep = 1'b0;
   bit          stalled_since_strobe = 1'b1;
   bit          stalled_since_beat = 1'b1;
+  logic [15:0] tracks_sent = '0;                      // by index 4a + t, cleared by directed runs
 
   logic [127:0] expected [0:EXPECTED_DEPTH-1];
   int           expected_count = 0;
@@ -542,13 +552,17 @@
         fail($sformatf("slot_out is %h, expected %h from the previous cycle", slot_out, slot_in_sampled));
 
       // Reset reaches the ports through the synchronizer and two fan-out
-      // stages, so the ports are judged from the fifth edge on.
+      // stages, so the ports are judged from the fifth edge on. The ready
+      // flop also takes the synchronizer's reset, so no beat may be taken
+      // from the second edge on.
       if (!rst_n && rst_low_edges >= 5) begin
         if (s_axis_tready !== 1'b0)
           fail("s_axis_tready is high while rst_n is low");
         if (m_axis_tvalid !== 1'b0)
           fail("m_axis_tvalid is high while rst_n is low");
       end
+      if (!rst_n && rst_low_edges >= 2 && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0)
+        fail($sformatf("s_axis took a beat at rising clk edge %0d after rst_n fell", rst_low_edges));
       if (rst_n && rst_high_edges == 7 && s_axis_tready !== 1'b1)
         fail("s_axis_tready has not risen 6 cycles after rst_n rose");
       if (!rst_n && rst_low_edges == 5 && beat_policy == BEATS_CHECKED)
@@ -569,6 +583,7 @@
         in_sweep = !m_axis_tlast;
         beat_cycle = cycle;
         stalled_since_beat = 1'b0;
+        tracks_sent[{m_axis_tuser[5:4], m_axis_tuser[7:6]}] = 1'b1;
         receive_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
       end
       if (slot_in[0] === 1'b1) begin
@@ -721,7 +736,7 @@
     int  cycles;
     real group_cycles;
     cycles = figure_cycle - first_beat_cycle;
-    group_cycles = real'(cycles) / real'(figure_profiles * GROUPS_PER_PROFILE);
+    group_cycles = real'(cycles) / real'(figure_profiles * groups_per_profile);
     $display("FIGURE group_cycles %0.2f", group_cycles);
     $display("FIGURE profile_cycles %0.2f", real'(cycles) / real'(figure_profiles));
     if (group_cycles > GROUP_CYCLES_LIMIT)
@@ -1502,6 +1517,7 @@
     preset_behind_request();
     for (int delay = 0; delay < TAP_WRITE_WINDOW; delay++)
       reset_after_release(delay);
+    reset_stream();
 
     // WRITE_REFUSED by accesses, with presetn in each pclk cycle of a refused
     // write and in steps through the window, and across each reset
@@ -1583,9 +1599,377 @@
     slot_in = '0;
     repeat (4)
       clk_step();
+
+    // history around each entry write, and aging by the strobes
+    history_at_strobe(1'b0);
+    slot_aging();
     end_run();
   endtask
 
+  // DIRECTED RUNS: SLOT HISTORY
+  // Offsets count clk cycles from the edge that takes a block's last beat.
+  // The block's post-processing has ended by post_end_cycles: the transform,
+  // then the latest start (8 cycles) and completion (64) that the case rules
+  // allow, then the specification's 1,024 cycles of post-processing.
+  localparam real PI = 3.14159265358979;
+  localparam int  SLOT_GAP = 300;                     // cycles from a strobe to the next step
+  localparam int  SWEPT_TRACKS = 2;
+
+  int post_end_cycles = 0;
+
+  task automatic restart();
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES)
+      clk_step();
+    rst_n = 1'b1;
+    wait_bridge_ready();
+    pclk_step();
+  endtask
+
+  task automatic slot_strobe(int slot);
+    slot_in = {8'd0, 10'(slot), 4'd0, 2'b11};
+    clk_step();
+    slot_in[1:0] = 2'b00;
+  endtask
+
+  task automatic history_setup();
+    beat_policy = BEATS_FREE;
+    ready_mode = 1;
+    restart();
+    apb_write_checked(ADDRESS_TAP_SHIFT, 32'd20);
+    apb_write_checked(ADDRESS_THRESHOLD, 32'h0010_0000);
+    apb_write_checked(ADDRESS_CLUSTER_CONFIG, 32'h0000_0400);   // GAP 0, WINDOW 4
+    apb_write_checked(ADDRESS_SPACING, 32'd1);
+    clk_step();
+  endtask
+
+  function automatic logic [15:0] round16(real value);
+    return 16'($rtoi($floor(value + 0.5)));
+  endfunction
+
+  // One block at full rate with up to two paths, each a tone that puts a
+  // cluster at its tap. Returns after the edge that takes the last beat.
+  task automatic send_paths(int antenna, int symbol, int tap_a, real gain_a, real phase_a,
+                            int tap_b, real gain_b, real phase_b);
+    bit  accepted;
+    int  n;
+    real angle_a;
+    real angle_b;
+    for (int beat = 0; beat < 256; beat++) begin
+      for (int half = 0; half < 2; half++) begin
+        n = 2 * beat + half;
+        angle_a = phase_a + 2.0 * PI * tap_a * n / 512.0;
+        angle_b = phase_b + 2.0 * PI * tap_b * n / 512.0;
+        s_axis_tdata[32 * half +: 32] = {round16(gain_a * $cos(angle_a) + gain_b * $cos(angle_b)),
+                                         round16(gain_a * $sin(angle_a) + gain_b * $sin(angle_b))};
+      end
+      s_axis_tuser = {6'(symbol), 2'(antenna)};
+      s_axis_tlast = (beat == 255);
+      s_axis_tvalid = 1'b1;
+      do begin
+        @(posedge clk);
+        accepted = (s_axis_tready === 1'b1);
+        #(clk_skew_ns);
+      end while (!accepted);
+    end
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast = 1'b0;
+  endtask
+
+  task automatic read_live(output logic [31:0] live, input string what);
+    apb_transfer(1'b0, ADDRESS_TRACK_LIVE, 32'd0);
+    live = apb_read_data;
+    if (apb_outcome != NORMAL)
+      fail($sformatf("the TRACK_LIVE read %s was meant to be clear of resets", what));
+  endtask
+
+  // HISTORY ENTRY AT A SLOT STROBE
+  // Clusters at taps 12 and 33 allocate tracks 0 and 1 of antenna 0 in slot 8,
+  // and the strobe of slot 12 follows the block by 'offset' cycles. Each track
+  // must be in that strobe's sweep or live after it, and with the history
+  // position counted from the strobes both entries outlive it. With four
+  // strobes (slots 9 to 12, one a cycle) the last one clears the position that
+  // the entries are written to, and an entry written at its edge must stay.
+  logic [SWEPT_TRACKS-1:0] history_swept [int];      // single strobes, by offset
+  logic [SWEPT_TRACKS-1:0] history_swept_four [int];
+  int          history_misses = 0;
+  int          history_miss_offset = 0;
+  logic [31:0] history_miss_live = '0;
+
+  task automatic history_probe(int offset, int strobes, output logic [SWEPT_TRACKS-1:0] swept);
+    int          block_end;
+    logic [31:0] live;
+    string       what;
+    if (strobes == 1 && history_swept.exists(offset)) begin
+      swept = history_swept[offset];
+      return;
+    end
+    if (strobes == 4 && history_swept_four.exists(offset)) begin
+      swept = history_swept_four[offset];
+      return;
+    end
+    history_setup();
+    slot_strobe(8);
+    send_paths(0, 0, 12, 6000.0, 0.5, 33, 5000.0, -0.3);
+    block_end = cycle;
+    clk_until(block_end + offset - strobes + 1);
+    tracks_sent = '0;
+    for (int slot = 13 - strobes; slot <= 12; slot++)
+      slot_strobe(slot);
+    while (cycle < block_end + offset + SLOT_GAP || cycle < block_end + post_end_cycles)
+      clk_step();
+    if (strobes == 1)
+      what = $sformatf("the sweep of the strobe of slot 12 %0d cycles after the block", offset);
+    else
+      what = $sformatf("the sweeps of the strobes of slots %0d to 12, one a cycle, the last %0d cycles after the block",
+                       13 - strobes, offset);
+    read_live(live, {"after ", what});
+    swept = tracks_sent[SWEPT_TRACKS-1:0];
+    for (int track = 0; track < SWEPT_TRACKS; track++)
+      if (!swept[track] && live[track] !== 1'b1)
+        fail($sformatf("track %0d has no beat in %s, and TRACK_LIVE reads %h after it", track, what, live));
+    if (strobes == 4)
+      history_swept_four[offset] = swept;
+    if (strobes == 1) begin
+      history_swept[offset] = swept;
+      if (live !== 32'h0000_0003) begin
+        if (history_misses == 0) begin
+          history_miss_offset = offset;
+          history_miss_live = live;
+        end
+        history_misses++;
+      end
+    end
+  endtask
+
+  // A track is in the sweep once the strobe follows its entry write, so the
+  // first offset that sweeps it is found by bisection. Probes made so far
+  // narrow the interval.
+  task automatic first_swept(int track, output int first);
+    int         low;
+    int         high;
+    int         middle;
+    logic [SWEPT_TRACKS-1:0] swept;
+    low = profile_cycles;
+    high = post_end_cycles;
+    foreach (history_swept[offset]) begin
+      if (history_swept[offset][track] && offset < high)
+        high = offset;
+      if (!history_swept[offset][track] && offset > low)
+        low = offset;
+    end
+    while (high - low > 1) begin
+      middle = low + (high - low) / 2;
+      history_probe(middle, 1, swept);
+      if (swept[track])
+        high = middle;
+      else
+        low = middle;
+    end
+    first = high;
+  endtask
+
+  // 'every_cycle' places the strobe at every offset from the end of the
+  // transform to past the last entry write, else only around each write.
+  task automatic history_at_strobe(bit every_cycle);
+    logic [SWEPT_TRACKS-1:0] swept;
+    int first [SWEPT_TRACKS];
+    int last_write;
+
+    // after the post-processing, every track is swept
+    history_probe(post_end_cycles, 1, swept);
+    if (swept !== '1)
+      fail($sformatf("the sweep of the strobe of slot 12 %0d cycles after the block carries tracks %b, expected both",
+                     post_end_cycles, swept));
+    last_write = profile_cycles;
+    for (int track = 0; track < SWEPT_TRACKS; track++) begin
+      first_swept(track, first[track]);
+      if (first[track] > last_write)
+        last_write = first[track];
+    end
+
+    if (every_cycle) begin
+      for (int offset = profile_cycles; offset <= last_write + 32; offset++)
+        history_probe(offset, 1, swept);
+    end
+    for (int track = 0; track < SWEPT_TRACKS; track++)
+      for (int offset = first[track] - 2; offset <= first[track] + 1; offset++) begin
+        history_probe(offset, 1, swept);
+        history_probe(offset, 4, swept);
+      end
+    $display("NOTE strobe of slot 12 placed at %0d offsets, tracks first swept at %0d and %0d cycles after the block",
+             history_swept.num(), first[0], first[1]);
+    if (history_misses > 0)
+      fail($sformatf("TRACK_LIVE reads %h after the strobe of slot 12 %0d cycles after the block, expected 00000003 (%0d of %0d offsets)",
+                     history_miss_live, history_miss_offset, history_misses, history_swept.num()));
+  endtask
+
+  // TRACK AGING
+  // One cluster at tap 20 allocates track 0 of antenna 0 in the slot of strobe
+  // 6. The track is live until strobe 10, the fourth after that slot, whose
+  // sweep still carries it, and no later sweep does.
+  task automatic aging(int numbers [13], string numbering);
+    logic [31:0] live;
+    bit          sent_expected;
+    bit          live_expected;
+    int          block_end;
+    history_setup();
+    for (int strobe = 0; strobe <= 6; strobe++) begin
+      slot_strobe(numbers[strobe]);
+      repeat (SLOT_GAP)
+        clk_step();
+    end
+    send_paths(0, 0, 20, 6000.0, 0.9, 0, 0.0, 0.0);
+    block_end = cycle;
+    clk_until(block_end + post_end_cycles);
+    read_live(live, numbering);
+    if (live !== 32'h0000_0001)
+      fail($sformatf("%s: TRACK_LIVE reads %h after the block of slot %0d, expected 00000001",
+                     numbering, live, numbers[6]));
+
+    for (int strobe = 7; strobe <= 12; strobe++) begin
+      clk_step();
+      tracks_sent = '0;
+      slot_strobe(numbers[strobe]);
+      repeat (SLOT_GAP)
+        clk_step();
+      read_live(live, numbering);
+      live_expected = (strobe <= 9);
+      sent_expected = (strobe <= 10);
+      if (live !== 32'(live_expected))
+        fail($sformatf("%s: TRACK_LIVE reads %h after the strobe of slot %0d, expected %h",
+                       numbering, live, numbers[strobe], 32'(live_expected)));
+      if (tracks_sent !== 16'(sent_expected))
+        fail($sformatf("%s: the sweep of the strobe of slot %0d carries tracks %h, expected %h",
+                       numbering, numbers[strobe], tracks_sent, 16'(sent_expected)));
+    end
+  endtask
+
+  // LATEST ENTRY ACROSS THE WRAP OF THE SLOT NUMBER
+  // Track 0 takes entries in slot 7 (tap 10) and slot 9 (tap 14). In slot 0 a
+  // cluster at tap 18 is within WINDOW of the entry of slot 9 only. That entry
+  // is the latest, so the cluster matches track 0 and allocates no other.
+  task automatic latest_across_wrap();
+    logic [31:0] live;
+    int          block_end;
+    history_setup();
+    for (int slot = 0; slot <= 7; slot++) begin
+      slot_strobe(slot);
+      repeat (SLOT_GAP)
+        clk_step();
+    end
+    send_paths(0, 0, 10, 6000.0, 0.2, 0, 0.0, 0.0);
+    block_end = cycle;
+    clk_until(block_end + post_end_cycles);
+    for (int slot = 8; slot <= 9; slot++) begin
+      slot_strobe(slot);
+      repeat (SLOT_GAP)
+        clk_step();
+    end
+    send_paths(0, 1, 14, 6000.0, 0.4, 0, 0.0, 0.0);
+    block_end = cycle;
+    clk_until(block_end + post_end_cycles);
+    slot_strobe(0);
+    repeat (SLOT_GAP)
+      clk_step();
+    send_paths(0, 2, 18, 6000.0, 0.6, 0, 0.0, 0.0);
+    block_end = cycle;
+    clk_until(block_end + post_end_cycles);
+
+    read_live(live, "after the cluster of slot 0");
+    if (live !== 32'h0000_0001)
+      fail($sformatf("TRACK_LIVE reads %h after a cluster at tap 18 in slot 0, expected 00000001: the latest entry of track 0 is the one of slot 9 at tap 14",
+                     live));
+    clk_step();
+    tracks_sent = '0;
+    symbol_strobe(1);
+    repeat (SLOT_GAP)
+      clk_step();
+    if (tracks_sent !== 16'h0001)
+      fail($sformatf("the sweep after the cluster of slot 0 carries tracks %h, expected 0001", tracks_sent));
+  endtask
+
+  task automatic slot_aging();
+    int numbers [13];
+    for (int strobe = 0; strobe < 13; strobe++)
+      numbers[strobe] = strobe % 10;
+    aging(numbers, "slots numbered 0 to 9, 0, 1, 2");
+    for (int strobe = 0; strobe < 13; strobe++)
+      numbers[strobe] = below(STREAM_SLOT, 1024);
+    aging(numbers, "slots numbered at random");
+    latest_across_wrap();
+  endtask
+
+  // DIRECTED RUN: RST_N DURING A BLOCK AT FULL RATE
+  // rst_n falls 'phase' of a clk period after the edge that takes beat
+  // 'fall_beat', with s_axis_tvalid high in every cycle. Only the beat at the
+  // first rising edge after the fall may be taken. A new block follows at
+  // once from the rise, and ingest must take it whole.
+  task automatic reset_in_stream(int fall_beat, real phase);
+    bit    accepted;
+    int    beat;
+    int    taken;
+    int    latest_edge;
+    string what;
+    what = $sformatf("rst_n %0.3f ns after the edge that took beat %0d of a block at full rate",
+                     phase * clk_ns, fall_beat);
+    while (s_axis_tready !== 1'b1)
+      clk_step();
+    beat = 0;
+    taken = 0;
+    latest_edge = 0;
+    pin_fell = 1'b0;
+    s_axis_tuser = 8'h01;
+    s_axis_tvalid = 1'b1;
+    do begin
+      s_axis_tdata = {32'(beat), ~32'(beat)};
+      s_axis_tlast = (beat == 255);
+      @(posedge clk);
+      accepted = (s_axis_tready === 1'b1);
+      if (accepted && pin_fell && !rst_n) begin
+        taken++;
+        latest_edge = rst_low_edges;
+      end
+      if (accepted && beat == fall_beat && !pin_fell) begin
+        fork
+          automatic real wait_ns = phase * clk_ns;
+          pulse_pin(1'b1, wait_ns);
+        join_none
+      end
+      #(clk_skew_ns);
+      if (accepted)
+        beat++;
+    end while (!(pin_fell && rst_n));
+    if (latest_edge >= 2)
+      fail($sformatf("%s: s_axis took %0d beats while rst_n was low, the last at rising clk edge %0d after the fall",
+                     what, taken, latest_edge));
+
+    // block from the rise
+    s_axis_tuser = 8'h05;
+    for (beat = 0; beat < 256; beat++) begin
+      s_axis_tdata = {~32'(beat), 32'(beat)};
+      s_axis_tlast = (beat == 255);
+      do begin
+        @(posedge clk);
+        accepted = (s_axis_tready === 1'b1);
+        #(clk_skew_ns);
+      end while (!accepted);
+    end
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast = 1'b0;
+    wait_bridge_ready();
+    pclk_step();
+    apb_read_expect(ADDRESS_INGEST_ERRORS, 32'd0, {what, ", then a block from the rise"});
+    clk_step();
+  endtask
+
+  task automatic reset_stream();
+    beat_policy = BEATS_FORBIDDEN;
+    for (int fall_beat = 0; fall_beat < 256; fall_beat += 85)
+      for (int step = 0; step < 4; step++)
+        reset_in_stream(fall_beat, 0.1 + 0.25 * step);
+  endtask
+
   // START
   initial begin
     int watchdog_cycles;
@@ -1594,12 +1978,16 @@
     if (!$value$plusargs("period_ns=%f", clk_ns))
       clk_ns = 0.941;
     test_mode = $test$plusargs("test_mode");
+    void'($value$plusargs("lanes=%d", lanes));
+    groups_per_profile = (64 + lanes - 1) / lanes;
+    profile_cycles = 512 * groups_per_profile;
+    post_end_cycles = profile_cycles + 8 + 64 + 1024;
     for (int stream = 0; stream <= 5; stream++)
       random_state[stream] = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
     if (test_name == "resets" || test_name == "reset_apb")
       pclk_offset_ns = 0.211 + below(STREAM_MAIN, 3571) / 1000.0;
-    $display("NOTE test %s, seed %0d, clk %0.3f ns, pclk offset %0.3f ns, test_mode %b",
-             test_name, seed, clk_ns, pclk_offset_ns, test_mode);
+    $display("NOTE test %s, seed %0d, clk %0.3f ns, pclk offset %0.3f ns, test_mode %b, LANES %0d",
+             test_name, seed, clk_ns, pclk_offset_ns, test_mode, lanes);
     clocks_set = 1'b1;
 
     case (test_name)
@@ -1608,7 +1996,7 @@
         input_gaps = 1'b1;
         output_backpressure = 1'b1;
       end
-      "reset_apb", "slot": ;
+      "reset_apb", "slot", "slot_history", "slot_aging", "reset_stream": ;
       default: begin
         $display("BENCH FAIL: unknown test '%s'", test_name);
         $finish;
@@ -1630,9 +2018,16 @@
     watchdog_cycles = 60000;
     if (test_name == "reset_apb")
       watchdog_cycles = 120000 + TAP_WRITE_WINDOW * 8000;
+    if (test_name == "slot")
+      watchdog_cycles = 60000 + 40 * (post_end_cycles + 1000);
+    if (test_name == "slot_history")
+      watchdog_cycles = 200 * (post_end_cycles + 1000);
+    if (test_name == "slot_aging")
+      watchdog_cycles = 10 * (post_end_cycles + 1000);
     fork
       begin
-        if (test_name != "reset_apb" && test_name != "slot") begin
+        if (test_name != "reset_apb" && test_name != "slot" && test_name != "slot_history"
+            && test_name != "slot_aging" && test_name != "reset_stream") begin
           wait (end_cycle >= 0);
           watchdog_cycles = end_cycle + 20000;
         end
@@ -1645,6 +2040,18 @@
     case (test_name)
       "reset_apb": run_reset_apb();
       "slot": run_slot();
+      "slot_history": begin
+        history_at_strobe(1'b1);
+        end_run();
+      end
+      "slot_aging": begin
+        slot_aging();
+        end_run();
+      end
+      "reset_stream": begin
+        reset_stream();
+        end_run();
+      end
       default: play_case(test_name);
     endcase
   end
