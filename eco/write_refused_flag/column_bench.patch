--- a/tb/doppler_column_tb.sv
+++ b/tb/doppler_column_tb.sv
@@ -17,6 +17,7 @@
   localparam int  ERROR_LIMIT = 20;
   localparam int  STREAMS = 5;
   localparam int  STROBE_DEPTH = 64;
+  localparam int  PRESET_WINDOW_CYCLES = 2;           // clk cycles after a request rises in which presetn may stop it or not
 
   localparam logic [7:0] KIND_BEAT = 8'h01;
   localparam logic [7:0] KIND_SLOT = 8'h02;
@@ -39,6 +40,7 @@
   localparam logic [11:0] ADDRESS_TRACK_LIVE = 12'h020;
   localparam logic [11:0] ADDRESS_POSITION_VALID = 12'h028;
   localparam logic [11:0] ADDRESS_PROFILE_COUNT = 12'h02C;
+  localparam logic [31:0] WRITE_REFUSED = 32'h0000_0020;   // STATUS bit 5, from release 2.1
 
   localparam logic [COPIES-1:0] ALL_COPIES = '1;
 
@@ -442,6 +444,17 @@
         fail($sformatf("u_carrier_%0d, %s: 0x%03h reads %h, expected %h", copy, what, address, apb_read_data[copy], expected));
   endtask
 
+  // STATUS of every copy, with only WRITE_REFUSED set and only in 'flagged'
+  task automatic flag_expect(input logic [COPIES-1:0] flagged, input string what);
+    logic [31:0] expected;
+    apb_transfer(ALL_COPIES, 1'b0, ADDRESS_STATUS, 32'd0);
+    for (int copy = 0; copy < COPIES; copy++) begin
+      expected = flagged[copy] ? WRITE_REFUSED : 32'd0;
+      if (apb_outcome[copy] != NORMAL || apb_read_data[copy] !== expected)
+        fail($sformatf("u_carrier_%0d: STATUS reads %h after %s, expected %h", copy, apb_read_data[copy], what, expected));
+    end
+  endtask
+
   // EAST AND WEST MONITORS
   logic [COPIES-1:0] playing = ALL_COPIES;            // copies that take part in the run
   int                beat_policy = BEATS_CHECKED;
@@ -614,6 +627,8 @@
   int           beat_count = 0;
   int           end_cycle = -1;
   int           cut_strobes = -1;                     // symbol strobes played by a cut run
+  logic [15:0]  cut_live = '0;                        // tracks in the sweep of a cut run's last strobe
+  bit           cut_after_slot = 1'b0;                // that strobe also started a slot
   int           beats_left [COPIES];
   int           apb_left = 0;
   int           figure_profiles = 0;
@@ -642,6 +657,8 @@
   // the symbol index of its strobe in tuser[3:0], and a strobe with no live
   // track sends no sweep, so the expected beats are those of the sweeps that
   // match the first strobes in turn. A wrong count fails the run on the RTL.
+  // A track leaves TRACK_LIVE only at a slot strobe or a reset, so at the end
+  // of a cut run every track of the last sweep must still read live.
   task automatic load_case(string name);
     string      folder;
     int         previous_time;
@@ -685,6 +702,7 @@
         end
         if (strobes < STROBE_DEPTH)
           strobe_symbol[strobes] = stimulus[stimulus_count][5:2];
+        cut_after_slot = stimulus[stimulus_count][1];
         strobes++;
       end
       if (kind == KIND_RESET && cut_strobes >= 0) begin
@@ -737,6 +755,7 @@
       last = 0;
       for (int strobe = 0; strobe < cut_strobes; strobe++) begin
         first = last;
+        cut_live = '0;
         if (first >= expected_count || expected[first][127:120] != KIND_OUT || expected[first][51:48] != strobe_symbol[strobe])
           continue;
         last = first;
@@ -748,9 +767,14 @@
         last++;
         sweeps++;
         beats += last - first;
+        for (int record = first; record < last; record++)
+          cut_live[{expected[record][53:52], expected[record][55:54]}] = 1'b1;
       end
       expected_count = last;
       figure_profiles = 0;
+      if (cut_after_slot)
+        fail($sformatf("a cut after %0d strobes follows a slot strobe, whose clear the last sweep does not show",
+                       cut_strobes));
       $display("NOTE case %s cut before symbol strobe %0d at cycle %0d: %0d sweeps, %0d expected beats",
                name, cut_strobes + 1, end_cycle, sweeps, beats);
     end
@@ -883,6 +907,16 @@
     end
     if (apb_left > 0)
       fail($sformatf("%0d APB accesses were not made by the END record", apb_left));
+
+    // live tracks at the cut
+    if (cut_strobes >= 0 && apb_left == 0) begin
+      apb_transfer(playing, 1'b0, ADDRESS_TRACK_LIVE, 32'd0);
+      for (int copy = 0; copy < COPIES; copy++)
+        if (playing[copy] && (apb_outcome[copy] != NORMAL || (apb_read_data[copy] & 32'(cut_live)) !== 32'(cut_live)))
+          fail($sformatf("u_carrier_%0d: TRACK_LIVE reads %h at the cut, without tracks %h of the last sweep",
+                         copy, apb_read_data[copy], cut_live));
+      $display("NOTE TRACK_LIVE read at the cut in copies %b, last sweep tracks %h", playing, cut_live);
+    end
     if (figure_profiles > 0 && figure_cycle < 0)
       fail($sformatf("PROFILE_COUNT never reached %0d", figure_profiles));
     for (int copy = COPIES - 1; copy >= 0; copy--)
@@ -1187,6 +1221,7 @@
     real         fraction;
     real         delay_ns;
     bit          test_before_reset;
+    bit          request_held;
     bit          request_landed;
     realtime     test_setup_time;
     string       what;
@@ -1226,11 +1261,14 @@
                        copy, what, edges_since_fall(use_rst)));
     end
 
-    // A request raised by the first access cycle has passed the two request
-    // flops and one more clk edge well before the clk copy of presetn asserts.
+    // The access follows the CLUSTER_CONFIG write with no idle pclk cycle, so
+    // the bridge raises its request one pclk cycle after the setup edge. A pin
+    // before that holds the request back, and a pin later than the window after
+    // it comes after the register file has taken the request.
     while (!pin_fell)
       pclk_step();
-    request_landed = write && !use_rst && pin_fall_time - test_setup_time > PCLK_NS + 5.0 * clk_ns;
+    request_held = pin_fall_time < test_setup_time + PCLK_NS;
+    request_landed = write && !use_rst && pin_fall_time - test_setup_time > PCLK_NS + PRESET_WINDOW_CYCLES * clk_ns;
 
     // a write during the reset must be refused and have no effect
     while (pin_low(use_rst) && edges_since_fall(use_rst) < 4)
@@ -1256,7 +1294,7 @@
       either_value[copy] = 1'b0;
       if (use_rst)
         expected_threshold[copy] = reset_value(ADDRESS_THRESHOLD);
-      else if (!write || test_before_reset)
+      else if (!write || test_before_reset || request_held)
         expected_threshold[copy] = old_value;
       else if (test_okay[copy] || request_landed)
         expected_threshold[copy] = written;
@@ -1540,6 +1578,14 @@
     wait_bridge_ready();
     select_each_copy();
 
+    // WRITE_REFUSED in the odd copies, which wrote to an unlisted address, and
+    // not in the even ones, which read one. A write of 0x20 clears it in copies
+    // 1 and 5, and one of 0x1f keeps it in copies 3 and 7.
+    flag_expect(8'b1010_1010, "an unlisted write in the odd copies and a read in the even ones");
+    apb_write_checked(8'b0010_0010, ADDRESS_STATUS, WRITE_REFUSED);
+    apb_write_checked(8'b1000_1000, ADDRESS_STATUS, 32'h0000_001F);
+    flag_expect(8'b1000_1000, "STATUS writes of 0x20 to copies 1 and 5 and of 0x1f to copies 3 and 7");
+
     // short blocks, copy k sending k + 1 of them
     for (int copy = 0; copy < COPIES; copy++)
       fork
@@ -1552,7 +1598,8 @@
     pclk_step();
     for (int copy = 0; copy < COPIES; copy++) begin
       apb_read_expect(COPIES'(1) << copy, ADDRESS_INGEST_ERRORS, 32'(copy + 1), "INGEST_ERRORS after short blocks");
-      apb_read_expect(COPIES'(1) << copy, ADDRESS_STATUS, 32'h0000_0002, "STATUS after short blocks");
+      apb_read_expect(COPIES'(1) << copy, ADDRESS_STATUS, 32'h0000_0002 | (copy % 4 == 3 ? WRITE_REFUSED : 32'd0),
+                      "STATUS after short blocks");
     end
 
     // A tag that changes for one beat and comes back must still reject the
