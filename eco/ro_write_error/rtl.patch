--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -63,6 +63,7 @@
 
   logic [31:0] read_word;
   logic        listed;
+  logic        read_only;
 
   logic [4:0]  status;
   logic [15:0] overrun_count;
@@ -121,12 +122,16 @@
   always_comb begin
     read_word = '0;
     listed    = 1'b0;
+    read_only = 1'b0;
     if (access_address[9:6] == 4'h0)
       case (access_address[5:4])
         2'd0: begin
           listed = 1'b1;
           case (access_address)
-            ADDRESS_ID:             read_word = IDENTIFIER;
+            ADDRESS_ID: begin
+              read_word = IDENTIFIER;
+              read_only = 1'b1;
+            end
             ADDRESS_TAP_SHIFT:      read_word[4:0] = tap_shift;
             ADDRESS_THRESHOLD:      read_word = threshold;
             ADDRESS_CLUSTER_CONFIG: read_word = {18'd0, window, 5'd0, gap};
@@ -134,28 +139,43 @@
             ADDRESS_STATUS:         read_word[4:0] = status;
             ADDRESS_OVERRUN_COUNT:  read_word[15:0] = overrun_count;
             ADDRESS_INGEST_ERRORS:  read_word[15:0] = ingest_errors;
-            ADDRESS_TRACK_LIVE:     read_word[15:0] = track_live;
-            ADDRESS_DOPPLER_VALID:  read_word[15:0] = doppler_valid;
-            ADDRESS_POSITION_VALID: read_word = position_valid;
-            ADDRESS_PROFILE_COUNT:  read_word[15:0] = profile_count;
+            ADDRESS_TRACK_LIVE: begin
+              read_word[15:0] = track_live;
+              read_only = 1'b1;
+            end
+            ADDRESS_DOPPLER_VALID: begin
+              read_word[15:0] = doppler_valid;
+              read_only = 1'b1;
+            end
+            ADDRESS_POSITION_VALID: begin
+              read_word = position_valid;
+              read_only = 1'b1;
+            end
+            ADDRESS_PROFILE_COUNT: begin
+              read_word[15:0] = profile_count;
+              read_only = 1'b1;
+            end
             default:                listed = 1'b0;
           endcase
         end
         2'd1: begin
           listed    = 1'b1;
+          read_only = 1'b1;
           read_word = {{16{doppler[access_address[3:0]][15]}}, doppler[access_address[3:0]]};
         end
         2'd2: begin
           listed    = 1'b1;
+          read_only = 1'b1;
           read_word = step[access_address[3:0]];
         end
         default: ;
       endcase
   end
 
+  // A write to a read-only register ends with an error and changes nothing
   always_ff @(posedge clk)
     if (pending) begin
-      response_error     <= !listed;
+      response_error     <= !listed || (access_write && read_only);
       response_read_data <= read_word;
     end
 
