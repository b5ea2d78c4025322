diff -ruN a/rtl/cluster.sv b/rtl/cluster.sv
--- a/rtl/cluster.sv	2026-12-26 14:36:00.490625058 +0000
+++ b/rtl/cluster.sv	2026-12-26 14:36:00.506666374 +0000
@@ -19,7 +19,7 @@
 
   // SLOT TIMING
   input  logic                 slot_strobe,
-  input  logic [1:0]           slot_number,      // slot number modulo 4
+  input  logic [1:0]           slot_position,    // slot strobes since reset, modulo 4
 
   // TRANSFORM
   output logic                 hold,
@@ -158,8 +158,7 @@
   logic [3:0][3:0][3:0] history_valid;
   logic [3:0]       clearing;
 
-  // A slot clear that is still pending from the cycle before is applied to
-  // the snapshot too.
+  // A slot clear at the same edge is applied to the snapshot too.
   always_ff @(posedge clk) begin
     if (state == IDLE && profile_done) begin
       antenna           <= done_antenna;
@@ -168,7 +167,7 @@
       gap_sampled       <= gap;
       window_sampled    <= window;
       spacing_sampled   <= spacing;
-      slot_sampled      <= slot_number;
+      slot_sampled      <= slot_position;
       for (int track_index = 0; track_index < 4; track_index++)
         snapshot[track_index] <= history_valid[done_antenna][track_index] & ~clearing;
     end
@@ -432,25 +431,18 @@
 
   // VALID BITS
   // These flops run on the free clock because a slot strobe must clear them
-  // while post-processing is idle. slot_number changes at the edge that ends
-  // the strobe cycle, so the clear is applied one cycle late. The set from an
-  // entry write is delayed with it, so that a write in the strobe cycle still
-  // wins. The write's antenna, track and slot stay unchanged in WAIT.
-  logic clear_pending;
-  logic write_pending;
-
+  // while post-processing is idle. The strobe clears the position of the slot
+  // that it starts at the edge that ends the strobe cycle, the edge at which
+  // the rotator takes the live tracks, and a set by an entry write at that
+  // edge wins.
   always_ff @(posedge clk_free) begin
     if (rst) begin
-      clear_pending <= 1'b0;
-      write_pending <= 1'b0;
       history_valid <= '0;
     end else begin
-      clear_pending <= slot_strobe;
-      write_pending <= entry_write;
       for (int antenna_index = 0; antenna_index < 4; antenna_index++) begin
         for (int track_index = 0; track_index < 4; track_index++) begin
           for (int slot_index = 0; slot_index < 4; slot_index++) begin
-            if (write_pending && antenna == 2'(antenna_index) && track == 2'(track_index) && slot_sampled == 2'(slot_index))
+            if (entry_write && antenna == 2'(antenna_index) && track == 2'(track_index) && slot_sampled == 2'(slot_index))
               history_valid[antenna_index][track_index][slot_index] <= 1'b1;
             else if (clearing[slot_index])
               history_valid[antenna_index][track_index][slot_index] <= 1'b0;
@@ -462,7 +454,7 @@
 
   always_comb begin
     for (int slot_index = 0; slot_index < 4; slot_index++)
-      clearing[slot_index] = clear_pending && slot_number == 2'(slot_index);
+      clearing[slot_index] = slot_strobe && slot_position + 2'd1 == 2'(slot_index);
   end
 
   always_comb begin
@@ -513,7 +505,6 @@
       assert (!(hold && elapsed == 10'd1022));
       assert (!(profile_done && state != IDLE));
       assert (!(correlate_done && state != WAIT));
-      assert (!(write_pending && state != WAIT));
     end
   end
 
diff -ruN a/rtl/doppler.sv b/rtl/doppler.sv
--- a/rtl/doppler.sv	2026-12-26 14:36:00.490837946 +0000
+++ b/rtl/doppler.sv	2026-12-26 14:36:00.506913637 +0000
@@ -240,6 +240,7 @@
   ingest u_ingest (
     .clk            (clk),
     .rst            (rst_front),
+    .rst_port       (rst_clk),
     .s_axis_tdata   (s_axis_tdata),
     .s_axis_tuser   (s_axis_tuser),
     .s_axis_tlast   (s_axis_tlast),
@@ -416,7 +417,7 @@
 
   logic       slot_strobe;
   logic [3:0] symbol_index;
-  logic [1:0] slot_number;
+  logic [1:0] slot_position;
 
   slot_timing u_slot_timing (
     .clk           (clk),
@@ -426,7 +427,7 @@
     .symbol_strobe (symbol_strobe),
     .slot_strobe   (slot_strobe),
     .symbol_index  (symbol_index),
-    .slot_number   (slot_number)
+    .slot_position (slot_position)
   );
 
   // POST-PROCESSING
@@ -473,7 +474,7 @@
     .window                    (window),
     .spacing                   (spacing),
     .slot_strobe               (slot_strobe),
-    .slot_number               (slot_number),
+    .slot_position             (slot_position),
     .hold                      (hold),
     .hold_antenna              (hold_antenna),
     .post_read                 (post_read),
diff -ruN a/rtl/ingest.sv b/rtl/ingest.sv
--- a/rtl/ingest.sv	2026-12-26 14:36:00.490952982 +0000
+++ b/rtl/ingest.sv	2026-12-26 14:36:00.507154327 +0000
@@ -2,6 +2,7 @@
 module ingest (
   input  logic        clk,
   input  logic        rst,
+  input  logic        rst_port,       // the synchronizer's output, asserted with rst_n
 
   // Estimate stream
   input  logic [63:0] s_axis_tdata,
@@ -81,7 +82,6 @@
       release_pointer <= 1'b0;
       beat_count      <= 8'd0;
       discard         <= 1'b0;
-      s_axis_tready   <= 1'b0;
       buffer_write    <= 2'b00;
       ingest_error    <= 1'b0;
     end else begin
@@ -90,7 +90,6 @@
       running         <= running_next;
       take_pointer    <= take_pointer ^ block_take;
       release_pointer <= release_pointer ^ buffer_release;
-      s_axis_tready   <= ~(full_next[fill_next] | running_next[fill_next]);
       buffer_write    <= store ? (fill ? 2'b10 : 2'b01) : 2'b00;
       ingest_error    <= reject;
 
@@ -106,6 +105,18 @@
         beat_count <= beat_count + 8'd1;
     end
 
+  // READY
+  // The ready flop also takes the synchronizer's output, which asserts with
+  // rst_n, so that the stream stops at the second edge after the fall and not
+  // when the registered copy of the reset arrives. The flop may resolve late
+  // at that edge; its readers are the source, a cycle later, and ingest's
+  // flops, which the registered reset clears before any result is used.
+  always_ff @(posedge clk)
+    if (rst || rst_port)
+      s_axis_tready <= 1'b0;
+    else
+      s_axis_tready <= ~(full_next[fill_next] | running_next[fill_next]);
+
   // DATA REGISTERS
   // The beat is taken without an enable, so that s_axis_tvalid does not fan out to 72 flops.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/slot_timing.sv b/rtl/slot_timing.sv
--- a/rtl/slot_timing.sv	2026-12-26 14:36:00.491380602 +0000
+++ b/rtl/slot_timing.sv	2026-12-26 14:36:00.507761093 +0000
@@ -7,7 +7,7 @@
   output logic        symbol_strobe,
   output logic        slot_strobe,
   output logic [3:0]  symbol_index,
-  output logic [1:0]  slot_number     // slot number modulo 4
+  output logic [1:0]  slot_position   // slot strobes since reset, modulo 4
 );
 
   // BUS REGISTER
@@ -27,11 +27,14 @@
     end
   end
 
+  // HISTORY POSITION
+  // Counted from the strobes and not taken from the slot number, so that aging
+  // holds for any numbering of the slots.
   always_ff @(posedge clk) begin
     if (rst) begin
-      slot_number <= '0;
+      slot_position <= '0;
     end else if (slot_strobe) begin
-      slot_number <= slot_out[7:6];
+      slot_position <= slot_position + 2'd1;
     end
   end
 
