--- a/tb/doppler_tb.sv
+++ b/tb/doppler_tb.sv
@@ -15,6 +15,7 @@
   localparam int  EXPECTED_DEPTH = 32768;
   localparam int  APB_TIMEOUT = 64;
   localparam int  ERROR_LIMIT = 20;
+  localparam int  PRESET_WINDOW_CYCLES = 2;           // clk cycles after a request rises in which presetn may stop it or not
 
   localparam logic [7:0] KIND_BEAT = 8'h01;
   localparam logic [7:0] KIND_SLOT = 8'h02;
@@ -30,8 +31,10 @@
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
   localparam logic [11:0] ADDRESS_CLUSTER_CONFIG = 12'h00C;
+  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
   localparam logic [11:0] ADDRESS_POSITION_VALID = 12'h028;
   localparam logic [11:0] ADDRESS_PROFILE_COUNT = 12'h02C;
+  localparam logic [31:0] WRITE_REFUSED = 32'h0000_0020;   // STATUS bit 5, from release 2.1
 
   // bridge state seen at a pclk edge
   localparam int OUT_OF_RESET = 0;
@@ -54,6 +57,7 @@
   localparam int STREAM_READY = 2;
   localparam int STREAM_APB = 3;
   localparam int STREAM_SLOT = 4;
+  localparam int STREAM_FLAG = 5;
 
   // DESIGN PORTS
   logic        clk = 1'b0;
@@ -122,7 +126,7 @@
   int          errors = 0;
   bit          judging = 1'b0;
   bit          run_over = 1'b0;
-  logic [31:0] random_state [0:4];
+  logic [31:0] random_state [0:5];
 
   real clk_ns = 0.941;
   real clk_high_ns = 0.470;
@@ -313,6 +317,52 @@
     endcase
   endfunction
 
+  // WRITE_REFUSED MODEL
+  // STATUS bit 5 as the bench expects it, compared at every STATUS read clear of
+  // resets. An access near a reset may or may not reach the register file, so it
+  // leaves the bit unknown unless it cannot change it, and the next clean read
+  // shows which way it went.
+  bit    flag_known = 1'b1;
+  bit    flag_expected = 1'b0;
+  string flag_cause = "the start-up reset";
+  int    rst_falls = 0;
+
+  always @(negedge rst_n) begin
+    rst_falls++;
+    flag_known = 1'b1;
+    flag_expected = 1'b0;
+    flag_cause = "rst_n";
+  end
+
+  // 'falls' is rst_falls at the start of the access. An access that rst_n met
+  // is cleared with the flag, so it changes nothing here.
+  function automatic void follow_flag(bit write, logic [11:0] address, logic [31:0] data,
+                                      logic [31:0] read_data, int outcome, int falls);
+    bit sets;
+    if (!rst_n || falls != rst_falls || outcome == ABORTED)
+      return;
+    if (!write) begin
+      if (outcome == NORMAL && address[11:2] == ADDRESS_STATUS[11:2]) begin
+        if (flag_known && read_data[5] !== flag_expected)
+          fail($sformatf("STATUS reads WRITE_REFUSED %b, expected %b after %s", read_data[5], flag_expected, flag_cause));
+        flag_known = !$isunknown(read_data[5]);
+        flag_expected = read_data[5];
+        flag_cause = $sformatf("the STATUS read at cycle %0d", cycle);
+      end
+      return;
+    end
+    sets = refused(1'b1, address);
+    if (!sets && !(address[11:2] == ADDRESS_STATUS[11:2] && data[5]))
+      return;
+    if (outcome == NORMAL) begin
+      flag_known = 1'b1;
+      flag_expected = sets;
+    end else if (!(flag_known && flag_expected == sets)) begin
+      flag_known = 1'b0;
+    end
+    flag_cause = $sformatf("the %s of 0x%03h at cycle %0d", sets ? "refused write" : "STATUS write", address, cycle);
+  endfunction
+
   // APB MASTER
   logic [31:0] apb_read_data;
   logic        apb_error;
@@ -327,6 +377,8 @@
     int  state;
     int  waits;
     bit  clean;
+    int  falls;
+    falls = rst_falls;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -380,6 +432,7 @@
       else if (apb_error && mapped(address) && !(write && read_only(address)) && apb_read_data !== 32'd0)
         fail($sformatf("APB access of 0x%03h refused near a reset returned prdata %h, not 0", address, apb_read_data));
     end
+    follow_flag(write, address, data, apb_read_data, apb_outcome, falls);
     #(PCLK_SKEW_NS);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -404,6 +457,16 @@
       fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, apb_read_data, expected));
   endtask
 
+  // A STATUS read whose WRITE_REFUSED the caller's sequence fixes
+  task automatic flag_expect(bit expected, string cause);
+    flag_known = 1'b1;
+    flag_expected = expected;
+    flag_cause = cause;
+    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0);
+    if (apb_outcome != NORMAL)
+      fail($sformatf("the STATUS read after %s was meant to be clear of resets", cause));
+  endtask
+
   // EAST AND WEST MONITORS
   int          beat_policy = BEATS_CHECKED;
   int          beats_received = 0;
@@ -961,6 +1024,7 @@
     real         delay_ns;
     bit          test_okay;
     bit          test_before_reset;
+    bit          request_held;
     bit          request_landed;
     realtime     test_setup_time;
     logic [31:0] test_data;
@@ -998,11 +1062,14 @@
     if (test_okay && pin_fell && edges_since_fall(use_rst) > (use_rst ? 3 : 1))
       fail($sformatf("%s: access completed with OKAY %0d pclk edges after the reset fell", what, edges_since_fall(use_rst)));
 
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
@@ -1029,7 +1096,7 @@
       expected_config = reset_value(ADDRESS_CLUSTER_CONFIG);
     end else begin
       expected_config = config_value;
-      if (!write || test_before_reset)
+      if (!write || test_before_reset || request_held)
         expected_threshold = old_value;
       else if (test_okay || request_landed)
         expected_threshold = written;
@@ -1155,10 +1222,11 @@
     apb_transfer(1'b1, ADDRESS_PROFILE_COUNT, 32'hFFFF_FFFF);
     if (apb_outcome != NORMAL || apb_error !== 1'b1)
       fail($sformatf("%s: the first access, a PROFILE_COUNT write, ended with pslverr %b", what, apb_error));
+    // that write has set WRITE_REFUSED
     for (int word = 0; word < 48; word++) begin
       address = 12'(word * 4);
       if (mapped(address))
-        apb_read_expect(address, reset_value(address), what);
+        apb_read_expect(address, address == ADDRESS_STATUS ? WRITE_REFUSED : reset_value(address), what);
     end
     shadow_reset();
   endtask
@@ -1239,8 +1307,185 @@
     apb_read_expect(ADDRESS_THRESHOLD, ~kept, {what, ", after a new write"});
   endtask
 
+  // DIRECTED RUN: WRITE_REFUSED
+  int refused_until [0:1];                            // latest pclk edge after a rise with a refused read, by use_rst
+  int accepted_from [0:1];                            // earliest with an accepted one
+
+  function automatic logic [11:0] unlisted_address();
+    if (below(STREAM_FLAG, 2) == 0)
+      return 12'h030 + 12'(4 * below(STREAM_FLAG, 4));
+    return 12'h0C0 + 12'(4 * below(STREAM_FLAG, 976));
+  endfunction
+
+  function automatic logic [11:0] refused_address();
+    if (below(STREAM_FLAG, 2) == 0)
+      return unlisted_address();
+    return read_only_address(below(STREAM_FLAG, 37));
+  endfunction
+
+  task automatic flag_accesses();
+    logic [11:0] address;
+    wait_bridge_ready();
+    pclk_step();
+    apb_write_checked(ADDRESS_STATUS, WRITE_REFUSED);
+    flag_expect(1'b0, "a STATUS write of 0x20");
+    address = unlisted_address();
+    apb_read_expect(address, 32'd0, "an unlisted read");
+    flag_expect(1'b0, $sformatf("a read of unlisted 0x%03h", address));
+    apb_write_checked(ADDRESS_THRESHOLD, draw(STREAM_FLAG));
+    flag_expect(1'b0, "a THRESHOLD write");
+
+    address = unlisted_address();
+    apb_write_checked(address, draw(STREAM_FLAG));
+    flag_expect(1'b1, $sformatf("a write to unlisted 0x%03h", address));
+    apb_write_checked(ADDRESS_STATUS, ~WRITE_REFUSED);
+    flag_expect(1'b1, "a STATUS write of 0xffffffdf");
+    apb_write_checked(ADDRESS_THRESHOLD, draw(STREAM_FLAG));
+    flag_expect(1'b1, "a THRESHOLD write with the flag set");
+    apb_write_checked(ADDRESS_STATUS, WRITE_REFUSED);
+    flag_expect(1'b0, "a STATUS write of 0x20 with the flag set");
+
+    address = read_only_address(below(STREAM_FLAG, 37));
+    apb_write_checked(address, draw(STREAM_FLAG));
+    flag_expect(1'b1, $sformatf("a write to read-only 0x%03h", address));
+    apb_write_checked(ADDRESS_THRESHOLD, reset_value(ADDRESS_THRESHOLD));
+  endtask
+
+  // Software's rule after a reset: ID is read until a read ends without an
+  // error, and only then are writes posted. 'rise_edge' is the pclk edge before
+  // the pin rose.
+  task automatic read_until_accepted(bit use_rst, int rise_edge, string what);
+    int tries;
+    int edge_after;
+    tries = 0;
+    do begin
+      apb_transfer(1'b0, ADDRESS_ID, 32'd0);
+      edge_after = apb_setup_edge - rise_edge;
+      if (apb_error === 1'b1 && edge_after > refused_until[use_rst])
+        refused_until[use_rst] = edge_after;
+      tries++;
+    end while (apb_error !== 1'b0 && tries < 8);
+    if (apb_error !== 1'b0 || apb_read_data !== reset_value(ADDRESS_ID))
+      fail($sformatf("%s: the reads of ID after the reset still end with pslverr %b, prdata %h after %0d tries",
+                     what, apb_error, apb_read_data, tries));
+    else begin
+      $display("NOTE %s: %0d reads refused, the first accepted began %0d pclk edges after the rise", what, tries - 1, edge_after);
+      if (edge_after < accepted_from[use_rst])
+        accepted_from[use_rst] = edge_after;
+    end
+  endtask
+
+  // One pulse of a reset pin, rising 'phase_ns' after a pclk edge, with
+  // WRITE_REFUSED set or clear before it. The first access after it begins at
+  // pclk edge 'first_edge' after the rise: a refused write at edge 1, which the
+  // bridge must refuse without a request, and otherwise the first read of ID.
+  task automatic flag_across_reset(bit use_rst, bit flag_before, int first_edge, real phase_ns);
+    logic [11:0] address;
+    int          rise_edge;
+    string       what;
+    wait_bridge_ready();
+    pclk_step();
+    if (flag_before) begin
+      address = refused_address();
+      apb_write_checked(address, draw(STREAM_FLAG));
+      flag_expect(1'b1, $sformatf("a refused write to 0x%03h", address));
+    end else begin
+      apb_write_checked(ADDRESS_STATUS, WRITE_REFUSED);
+      flag_expect(1'b0, "a STATUS write of 0x20");
+    end
+
+    // reset pulse
+    @(posedge pclk);
+    #(phase_ns);
+    if (use_rst)
+      rst_n = 1'b0;
+    else
+      presetn = 1'b0;
+    #(RESET_NS);
+    if (use_rst)
+      rst_n = 1'b1;
+    else
+      presetn = 1'b1;
+    rise_edge = pclk_edge;
+    if (use_rst)
+      what = "rst_n";
+    else
+      what = "presetn alone";
+    what = $sformatf("%s rising %0.3f ns after a pclk edge with WRITE_REFUSED %b", what, phase_ns, flag_before);
+
+    // first access
+    if (first_edge == 1) begin
+      address = refused_address();
+      apb_transfer(1'b1, address, draw(STREAM_FLAG));
+      if (apb_setup_edge != rise_edge + 1 || apb_outcome != ABORTED)
+        fail($sformatf("%s: a write to 0x%03h in the first pclk cycle after it ended with pslverr %b, not refused by the bridge",
+                       what, address, apb_error));
+      what = $sformatf("%s and a write to 0x%03h in the first pclk cycle after it", what, address);
+    end else begin
+      repeat (first_edge - 1)
+        pclk_step();
+    end
+    read_until_accepted(use_rst, rise_edge, what);
+    flag_expect(use_rst ? 1'b0 : flag_before, what);
+
+    // the first posted write after the reads
+    address = refused_address();
+    apb_write_checked(address, draw(STREAM_FLAG));
+    flag_expect(1'b1, $sformatf("%s, then a refused write to 0x%03h", what, address));
+  endtask
+
+  // presetn falls 'lead_ns' after the setup edge of a refused write (before it
+  // where negative). Before that edge the bridge holds the request back. Later
+  // than PRESET_WINDOW_CYCLES clk cycles after it, the request has reached the
+  // register file, which sets WRITE_REFUSED although the bridge ends the access
+  // with its reset error. Inside the window either outcome is accepted.
+  task automatic preset_during_refused_write(real lead_ns);
+    logic [11:0] address;
+    real         measured_ns;
+    int          rise_edge;
+    string       what;
+    address = refused_address();
+    wait_bridge_ready();
+    pclk_step();
+    apb_write_checked(ADDRESS_STATUS, WRITE_REFUSED);
+    flag_expect(1'b0, "a STATUS write of 0x20");
+
+    // After idle pclk cycles the bridge raises the request at the setup edge,
+    // PCLK_NS - PCLK_SKEW_NS after this drive point.
+    repeat (2)
+      pclk_step();
+    pin_fell = 1'b0;
+    fork
+      automatic real wait_ns = PCLK_NS - PCLK_SKEW_NS + lead_ns;
+      pulse_pin(1'b0, wait_ns);
+    join_none
+    apb_transfer(1'b1, address, draw(STREAM_FLAG));
+    wait (pin_fell);
+    measured_ns = pin_fall_time - apb_setup_time;
+    what = $sformatf("presetn %0.3f ns after the setup edge of a write to 0x%03h", measured_ns, address);
+    if (apb_error !== 1'b1)
+      fail($sformatf("%s: the write ended with pslverr %b, not 1", what, apb_error));
+
+    wait (presetn === 1'b1);
+    rise_edge = pclk_edge;
+    read_until_accepted(1'b0, rise_edge, what);
+    if (measured_ns < 0.0) begin
+      flag_expect(1'b0, what);
+    end else if (measured_ns > PRESET_WINDOW_CYCLES * clk_ns) begin
+      flag_expect(1'b1, what);
+    end else begin
+      flag_known = 1'b0;
+      apb_transfer(1'b0, ADDRESS_STATUS, 32'd0);
+      if (apb_outcome != NORMAL)
+        fail($sformatf("%s: the STATUS read was meant to be clear of resets", what));
+      $display("NOTE %s, inside the window: WRITE_REFUSED reads %b", what, apb_read_data[5]);
+    end
+  endtask
+
   task automatic run_reset_apb();
-    int lengths [0:1];
+    int  lengths [0:1];
+    real fraction;
+    real phase_ns;
     ready_mode = 2;
     output_backpressure = 1'b1;
     beat_policy = BEATS_FORBIDDEN;
@@ -1258,6 +1503,35 @@
     for (int delay = 0; delay < TAP_WRITE_WINDOW; delay++)
       reset_after_release(delay);
 
+    // WRITE_REFUSED by accesses, with presetn in each pclk cycle of a refused
+    // write and in steps through the window, and across each reset
+    flag_accesses();
+    for (int slot_cycle = 0; slot_cycle <= lengths[1] + 1; slot_cycle++) begin
+      fraction = 0.05 + 0.9 * (below(STREAM_FLAG, 1000) / 1000.0);
+      if (slot_cycle == 0 && fraction < 0.3)
+        fraction = fraction + 0.3;
+      preset_during_refused_write((slot_cycle - 1 + fraction) * PCLK_NS);
+    end
+    for (int step = 0; step < 10; step++)
+      preset_during_refused_write(-0.45 + step * clk_ns / 3.0);
+    for (int use_rst = 0; use_rst <= 1; use_rst++) begin
+      refused_until[use_rst] = 0;
+      accepted_from[use_rst] = 1000;
+    end
+
+    // A pin that rises late in a pclk cycle releases the pclk copy of rst_n one
+    // edge later than one that rises early, so the pulses take both.
+    for (int first_edge = 1; first_edge <= 4; first_edge++)
+      for (int flag_before = 1; flag_before >= 0; flag_before--)
+        for (int use_rst = 1; use_rst >= 0; use_rst--) begin
+          phase_ns = (flag_before == 1) ? 2.6 + below(STREAM_FLAG, 1100) / 1000.0 : 0.3 + below(STREAM_FLAG, 1700) / 1000.0;
+          flag_across_reset(use_rst[0], flag_before[0], first_edge, phase_ns);
+        end
+    $display("NOTE rst_n: reads of ID refused up to pclk edge %0d after the rise, accepted from edge %0d",
+             refused_until[1], accepted_from[1]);
+    $display("NOTE presetn: reads of ID refused up to pclk edge %0d after the rise, accepted from edge %0d",
+             refused_until[0], accepted_from[0]);
+
     for (int word = 1; word <= 4; word++)
       apb_write_checked(12'(word * 4), reset_value(12'(word * 4)));
     shadow_reset();
@@ -1320,7 +1594,7 @@
     if (!$value$plusargs("period_ns=%f", clk_ns))
       clk_ns = 0.941;
     test_mode = $test$plusargs("test_mode");
-    for (int stream = 0; stream <= 4; stream++)
+    for (int stream = 0; stream <= 5; stream++)
       random_state[stream] = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
     if (test_name == "resets" || test_name == "reset_apb")
       pclk_offset_ns = 0.211 + below(STREAM_MAIN, 3571) / 1000.0;
