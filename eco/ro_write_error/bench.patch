--- a/tb/doppler_tb.sv
+++ b/tb/doppler_tb.sv
@@ -272,6 +272,26 @@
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
+  // ID, TRACK_LIVE to PROFILE_COUNT, then DOPPLER[i] and STEP[i], for index 0 to 36
+  function automatic logic [11:0] read_only_address(int index);
+    if (index == 0)
+      return ADDRESS_ID;
+    if (index <= 4)
+      return 12'h01C + 12'(4 * index);
+    return 12'h02C + 12'(4 * index);
+  endfunction
+
   function automatic logic [31:0] reset_value(logic [11:0] address);
     case (address[11:2])
       10'd0:   return 32'h4450_4531;
@@ -344,8 +364,9 @@
                        write ? "write" : "read", address, apb_error, apb_read_data));
     end else if (clean) begin
       apb_outcome = NORMAL;
-      if (apb_error !== !mapped(address))
-        fail($sformatf("APB %s of 0x%03h ended with pslverr %b", write ? "write" : "read", address, apb_error));
+      if (apb_error !== refused(write, address))
+        fail($sformatf("APB %s of 0x%03h ended with pslverr %b, expected %b",
+                       write ? "write" : "read", address, apb_error, refused(write, address)));
       else if (!write && !apb_error && $isunknown(apb_read_data))
         fail($sformatf("APB read of 0x%03h returned %h", address, apb_read_data));
       else if (!write && apb_error && apb_read_data !== 32'd0)
@@ -354,7 +375,9 @@
       apb_outcome = OVERLAPPED;
       if ($isunknown(apb_error))
         fail($sformatf("APB access of 0x%03h near a reset ended with pslverr %b", address, apb_error));
-      else if (apb_error && mapped(address) && apb_read_data !== 32'd0)
+      // A read-only write that the register file refuses returns the register's
+      // value on prdata, so only a refusal by the reset is held to 0 there.
+      else if (apb_error && mapped(address) && !(write && read_only(address)) && apb_read_data !== 32'd0)
         fail($sformatf("APB access of 0x%03h refused near a reset returned prdata %h, not 0", address, apb_read_data));
     end
     #(PCLK_SKEW_NS);
@@ -1129,6 +1152,9 @@
     logic [11:0] address;
     wait_bridge_ready();
     pclk_step();
+    apb_transfer(1'b1, ADDRESS_PROFILE_COUNT, 32'hFFFF_FFFF);
+    if (apb_outcome != NORMAL || apb_error !== 1'b1)
+      fail($sformatf("%s: the first access, a PROFILE_COUNT write, ended with pslverr %b", what, apb_error));
     for (int word = 0; word < 48; word++) begin
       address = 12'(word * 4);
       if (mapped(address))
@@ -1171,6 +1197,48 @@
       clk_step();
   endtask
 
+  // DIRECTED RUN: READ-ONLY WRITE AS THE FIRST ACCESS AFTER A RESET
+  // The write starts 'delay' pclk edges after the pin rises, so that the
+  // delays reach from a refusal by the reset to a plain completion. It must
+  // end with an error in each case and change nothing.
+  task automatic read_only_after_reset(bit use_rst, int delay);
+    logic [11:0] address;
+    logic [31:0] kept;
+    string       what;
+    address = read_only_address(below(STREAM_MAIN, 37));
+    kept = draw(STREAM_MAIN);
+    what = $sformatf("read-only write to 0x%03h %0d pclk edges after %s rose",
+                     address, delay, use_rst ? "rst_n" : "presetn");
+    wait_bridge_ready();
+    pclk_step();
+    apb_write_checked(ADDRESS_THRESHOLD, kept);
+    apb_read_expect(address, reset_value(address), {what, ", before the reset"});
+
+    // reset pin, then the write
+    if (use_rst)
+      rst_n = 1'b0;
+    else
+      presetn = 1'b0;
+    #(RESET_NS);
+    if (use_rst)
+      rst_n = 1'b1;
+    else
+      presetn = 1'b1;
+    repeat (delay)
+      pclk_step();
+    apb_transfer(1'b1, address, ~reset_value(address));
+    if (apb_error !== 1'b1)
+      fail($sformatf("%s: the write ended with pslverr %b, not 1", what, apb_error));
+
+    // nothing changed
+    wait_bridge_ready();
+    pclk_step();
+    apb_read_expect(address, reset_value(address), what);
+    apb_read_expect(ADDRESS_THRESHOLD, use_rst ? reset_value(ADDRESS_THRESHOLD) : kept, what);
+    apb_write_checked(ADDRESS_THRESHOLD, ~kept);
+    apb_read_expect(ADDRESS_THRESHOLD, ~kept, {what, ", after a new write"});
+  endtask
+
   task automatic run_reset_apb();
     int lengths [0:1];
     ready_mode = 2;
@@ -1200,6 +1268,9 @@
     random_round(300 + below(STREAM_MAIN, 1200));
     random_round(8400 + below(STREAM_MAIN, 1000));
     random_round(9500 + below(STREAM_MAIN, 3000));
+    for (int use_rst = 1; use_rst >= 0; use_rst--)
+      for (int delay = 0; delay <= 5; delay++)
+        read_only_after_reset(use_rst[0], delay);
     end_run();
   endtask
 
