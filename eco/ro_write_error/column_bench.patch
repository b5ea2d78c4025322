--- a/tb/doppler_column_tb.sv
+++ b/tb/doppler_column_tb.sv
@@ -277,6 +277,17 @@
     return word <= 11 || (word >= 16 && word <= 47);
   endfunction
 
+  function automatic bit read_only(logic [11:0] address);
+    int word;
+    word = int'(address[11:2]);
+    return word == 0 || (word >= 8 && word <= 11) || (word >= 16 && word <= 47);
+  endfunction
+
+  // pslverr of an access clear of resets
+  function automatic bit refused(bit write, logic [11:0] address);
+    return !mapped(address) || (write && read_only(address));
+  endfunction
+
   function automatic logic [31:0] reset_value(logic [11:0] address);
     case (address[11:2])
       10'd0:   return 32'h4450_4531;
@@ -377,8 +388,8 @@
                        what, apb_error[copy], apb_read_data[copy]));
     end else if (clean) begin
       apb_outcome[copy] = NORMAL;
-      if (apb_error[copy] !== !mapped(address))
-        fail($sformatf("%s ended with pslverr %b", what, apb_error[copy]));
+      if (apb_error[copy] !== refused(write, address))
+        fail($sformatf("%s ended with pslverr %b, expected %b", what, apb_error[copy], refused(write, address)));
       else if (!write && !apb_error[copy] && $isunknown(apb_read_data[copy]))
         fail($sformatf("%s returned %h", what, apb_read_data[copy]));
       else if (!write && apb_error[copy] && apb_read_data[copy] !== 32'd0)
@@ -387,7 +398,9 @@
       apb_outcome[copy] = OVERLAPPED;
       if ($isunknown(apb_error[copy]))
         fail($sformatf("%s near a reset ended with pslverr %b", what, apb_error[copy]));
-      else if (apb_error[copy] && mapped(address) && apb_read_data[copy] !== 32'd0)
+      // A read-only write that the register file refuses returns the register's
+      // value on prdata, so only a refusal by the reset is held to 0 there.
+      else if (apb_error[copy] && mapped(address) && !(write && read_only(address)) && apb_read_data[copy] !== 32'd0)
         fail($sformatf("%s refused near a reset returned prdata %h, not 0", what, apb_read_data[copy]));
     end
   endfunction
@@ -641,7 +654,10 @@
     bit         cut_made;
     logic [3:0] strobe_symbol [0:STROBE_DEPTH-1];
     logic [7:0] kind;
-    folder = {"tests/cases/", name};
+    // the cases that the model of this function writes
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    folder = {folder, "/", name};
     for (int i = 0; i < STIMULUS_DEPTH; i++)
       stimulus[i] = '0;
     for (int i = 0; i < EXPECTED_DEPTH; i++)
