--- a/model/datapath.py
+++ b/model/datapath.py
@@ -25,7 +25,8 @@
 TAP_SATURATED = 1 << 2
 CLUSTER_OVERFLOW = 1 << 3
 TRACK_OVERFLOW = 1 << 4
-STATUS_BITS = 0x1F
+WRITE_REFUSED = 1 << 5              # from release 2.1
+STATUS_BITS = 0x3F
 
 CONFIG_REGISTERS = (THRESHOLD, CLUSTER_CONFIG, SPACING)
 REGISTER_ADDRESSES = tuple(
@@ -258,6 +259,7 @@
             self.ingest_errors = 0
         else:
             # read-only or unlisted
+            self.flag(WRITE_REFUSED)
             return True
         return False
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,7 +14,7 @@
 from model.datapath import (CLUSTER_CONFIG, DOPPLER_BASE, DOPPLER_VALID, ID,
                             INGEST_ERRORS, OVERRUN_COUNT, POSITION_VALID, PROFILE_COUNT,
                             READ_ONLY_ADDRESSES, REGISTER_ADDRESSES, SPACING, STATUS,
-                            STEP_BASE, TAP_SHIFT, THRESHOLD, TRACK_LIVE)
+                            STEP_BASE, TAP_SHIFT, THRESHOLD, TRACK_LIVE, WRITE_REFUSED)
 from model.run import APB_SPACING, STROBE_MARGIN, STROBE_SPACING, Access, Stimulus, run
 from model.timeline import Span, schedule
 
@@ -382,12 +382,30 @@
     time = builder.write(time, INGEST_ERRORS, 0)
     time = builder.write(time, OVERRUN_COUNT, 0x1234)
     time = builder.reads(time, [INGEST_ERRORS, OVERRUN_COUNT, STATUS])
+
+    # WRITE_REFUSED is set by a refused write alone, cleared by a 1 and kept by a 0
+    flag_from = len(builder.stimulus.apb)
+    time = builder.read(time, 0x034, error=True)
+    time = builder.read(time, STATUS)
+    time = builder.write(time, 0x0C0, 0x1, error=True)
+    time = builder.read(time, STATUS)
+    time = builder.write(time, STATUS, 0x1F)
+    time = builder.read(time, STATUS)
+    time = builder.write(time, STATUS, WRITE_REFUSED)
+    time = builder.read(time, STATUS)
+    time = builder.write(time, ID, 0xFFFFFFFF, error=True)
+    time = builder.read(time, STATUS)
     result = builder.finish(end_after(builder, time + 500))
 
     final = result.reads
     status_reads = [final[i][0] for i, access in enumerate(builder.stimulus.apb)
                     if access.address == STATUS and not access.write]
-    require(0x1F in status_reads, "STATUS never shows all five bits: %s" % status_reads)
+    require(any(value & 0x1F == 0x1F for value in status_reads),
+            "STATUS never shows all five event bits: %s" % status_reads)
+    flag_reads = [final[i][0] for i, access in enumerate(builder.stimulus.apb)
+                  if i >= flag_from and access.address == STATUS and not access.write]
+    require(flag_reads == [0, WRITE_REFUSED, WRITE_REFUSED, 0, WRITE_REFUSED],
+            "STATUS reads %s around refused writes" % flag_reads)
     return builder, result
 
 
--- a/model/run.py
+++ b/model/run.py
@@ -160,6 +160,7 @@
             during_reset = any(reset.time + 16 <= access.time <= reset.time + reset.length - 12
                                for reset in stimulus.resets)
             if access.error and during_reset:
+                # The bridge refuses it and sends no request, so WRITE_REFUSED stays as it is
                 if not access.write:
                     result.reads[payload] = (0, 0xFFFFFFFF)
                 changes = False
