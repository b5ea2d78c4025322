--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -65,7 +65,7 @@
   logic        listed;
   logic        read_only;
 
-  logic [4:0]  status;
+  logic [5:0]  status;
   logic [15:0] overrun_count;
   logic [15:0] ingest_errors;
   logic [15:0] profile_count;
@@ -77,7 +77,9 @@
   logic        write_status;
   logic        write_overrun_count;
   logic        write_ingest_errors;
-  logic [4:0]  status_events;
+  logic [5:0]  status_events;
+  logic        refused;
+  logic        write_refused;
 
   // HANDSHAKE
 
@@ -136,7 +138,7 @@
             ADDRESS_THRESHOLD:      read_word = threshold;
             ADDRESS_CLUSTER_CONFIG: read_word = {18'd0, window, 5'd0, gap};
             ADDRESS_SPACING:        read_word[3:0] = spacing;
-            ADDRESS_STATUS:         read_word[4:0] = status;
+            ADDRESS_STATUS:         read_word[5:0] = status;
             ADDRESS_OVERRUN_COUNT:  read_word[15:0] = overrun_count;
             ADDRESS_INGEST_ERRORS:  read_word[15:0] = ingest_errors;
             ADDRESS_TRACK_LIVE: begin
@@ -173,9 +175,11 @@
   end
 
   // A write to a read-only register ends with an error and changes nothing
+  assign refused = !listed || (access_write && read_only);
+
   always_ff @(posedge clk)
     if (pending) begin
-      response_error     <= !listed || (access_write && read_only);
+      response_error     <= refused;
       response_read_data <= read_word;
     end
 
@@ -226,14 +230,17 @@
 
   // STATUS AND COUNTERS
 
-  // An event in the cycle of a clearing write leaves its bit set
-  assign status_events = {track_overflow, cluster_overflow, tap_saturated, ingest_error, overrun};
+  // An event in the cycle of a clearing write leaves its bit set. Bit 5 records a write that
+  // the register file refuses, on the condition that sets response_error; a refused write is
+  // never a write to STATUS, so it cannot meet its own clearing write.
+  assign write_refused = pending && access_write && refused;
+  assign status_events = {write_refused, track_overflow, cluster_overflow, tap_saturated, ingest_error, overrun};
 
   always_ff @(posedge clk)
     if (rst)
       status <= '0;
     else if (write_status)
-      status <= (status & ~access_data[4:0]) | status_events;
+      status <= (status & ~access_data[5:0]) | status_events;
     else
       status <= status | status_events;
 
