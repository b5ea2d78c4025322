--- a/model/datapath.py
+++ b/model/datapath.py
@@ -33,6 +33,10 @@
      INGEST_ERRORS, TRACK_LIVE, DOPPLER_VALID, POSITION_VALID, PROFILE_COUNT]
     + [DOPPLER_BASE + 4 * i for i in range(16)]
     + [STEP_BASE + 4 * i for i in range(16)])
+READ_ONLY_ADDRESSES = tuple(
+    [ID, TRACK_LIVE, DOPPLER_VALID, POSITION_VALID, PROFILE_COUNT]
+    + [DOPPLER_BASE + 4 * i for i in range(16)]
+    + [STEP_BASE + 4 * i for i in range(16)])
 
 TAPS = 64
 SAMPLES = 512
@@ -252,7 +256,8 @@
             self.overrun_count = 0
         elif address == INGEST_ERRORS:
             self.ingest_errors = 0
-        elif address not in REGISTER_ADDRESSES:
+        else:
+            # read-only or unlisted
             return True
         return False
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -13,8 +13,8 @@
 from model.channel import Path, block_beats, degrees, estimates, impulse
 from model.datapath import (CLUSTER_CONFIG, DOPPLER_BASE, DOPPLER_VALID, ID,
                             INGEST_ERRORS, OVERRUN_COUNT, POSITION_VALID, PROFILE_COUNT,
-                            REGISTER_ADDRESSES, SPACING, STATUS, STEP_BASE, TAP_SHIFT,
-                            THRESHOLD, TRACK_LIVE)
+                            READ_ONLY_ADDRESSES, REGISTER_ADDRESSES, SPACING, STATUS,
+                            STEP_BASE, TAP_SHIFT, THRESHOLD, TRACK_LIVE)
 from model.run import APB_SPACING, STROBE_MARGIN, STROBE_SPACING, Access, Stimulus, run
 from model.timeline import Span, schedule
 
@@ -315,11 +315,12 @@
             time = builder.write(time, address, value)
             time = builder.read(time, address)
 
-    # every other register ignores the write or clears
+    # every other register clears, or refuses the write if it is read-only
     for address in REGISTER_ADDRESSES:
         if address not in patterns:
-            time = builder.write(time, address, 0xFFFFFFFF)
+            time = builder.write(time, address, 0xFFFFFFFF, error=address in READ_ONLY_ADDRESSES)
             time = builder.read(time, address)
+    time = builder.reads(time, [TAP_SHIFT, THRESHOLD, CLUSTER_CONFIG, SPACING])
 
     # byte address bits 1:0 are ignored
     time = builder.write(time, TAP_SHIFT | 3, 0x13)
@@ -366,6 +367,14 @@
                                       DOPPLER_VALID, POSITION_VALID, PROFILE_COUNT]
                          + [DOPPLER_BASE + 4 * i for i in range(4)]
                          + [STEP_BASE + 4 * i for i in range(4)])
+
+    # read-only registers keep the blocks' values, and no other register changes
+    for address in READ_ONLY_ADDRESSES:
+        time = builder.write(time, address, 0xFFFFFFFF, error=True)
+        time = builder.read(time, address)
+    time = builder.reads(time, [TAP_SHIFT, THRESHOLD, CLUSTER_CONFIG, SPACING, STATUS,
+                                OVERRUN_COUNT, INGEST_ERRORS])
+
     time = builder.write(time, STATUS, 0x05)
     time = builder.read(time, STATUS)
     time = builder.write(time, STATUS, 0xFFFFFFFF)
@@ -373,10 +382,6 @@
     time = builder.write(time, INGEST_ERRORS, 0)
     time = builder.write(time, OVERRUN_COUNT, 0x1234)
     time = builder.reads(time, [INGEST_ERRORS, OVERRUN_COUNT, STATUS])
-    for address in (TRACK_LIVE, DOPPLER_VALID, POSITION_VALID, PROFILE_COUNT, DOPPLER_BASE,
-                    STEP_BASE):
-        time = builder.write(time, address, 0)
-        time = builder.read(time, address)
     result = builder.finish(end_after(builder, time + 500))
 
     final = result.reads
@@ -495,12 +500,26 @@
     blocks = builder.blocks()
     posts = [block.post() for block in blocks]
 
+    # read-only registers refuse writes while the next block streams in
+    streams = [Span(block.full.hi - 255, block.full.lo) for block in blocks[2:]]
+    require(all(span.hi - span.lo > 2 * APB_SPACING for span in streams),
+            "beat windows %s" % streams)
+    time = builder.write(streams[0].lo + 10, PROFILE_COUNT, 0xFFFFFFFF, error=True)
+    builder.read(time, PROFILE_COUNT)
+    time = builder.write(streams[1].lo + 10, POSITION_VALID, 0xFFFFFFFF, error=True)
+    builder.read(time, POSITION_VALID)
+    time = builder.write(streams[2].lo + 10, DOPPLER_BASE + 4, 0xFFFFFFFF, error=True)
+    builder.write(time, STEP_BASE + 8, 0xFFFFFFFF, error=True)
+    time = builder.write(streams[3].lo + 10, TRACK_LIVE, 0xFFFFFFFF, error=True)
+    builder.write(time, DOPPLER_VALID, 0xFFFFFFFF, error=True)
+
     # nothing is live before the second profile
     builder.strobe(posts[0].hi + STROBE_MARGIN + 1)
     time = builder.reads(posts[0].hi + 20, [TRACK_LIVE, STATUS])
     builder.strobe(posts[1].hi + STROBE_MARGIN + 1)
     builder.strobe(posts[2].hi + STROBE_MARGIN + 1)
-    builder.reads(posts[2].hi + 20, [TRACK_LIVE, STATUS])
+    builder.reads(posts[2].hi + 20, [TRACK_LIVE, STATUS, DOPPLER_BASE + 4, STEP_BASE + 8])
+    builder.reads(posts[3].hi + 20, [TRACK_LIVE, DOPPLER_VALID])
     builder.strobe(posts[3].hi + STROBE_MARGIN + 1, next_slot=True)
     builder.reads(posts[4].hi + 20, [TRACK_LIVE, STATUS])
 
@@ -593,6 +612,9 @@
     builder.strobe(blocks[1].post().hi + STROBE_MARGIN + 1)
     builder.reset(preset_time, 2)
     builder.write(preset_time + 17, TAP_SHIFT, 5, error=True)
+    # the first access after each reset is a write to a read-only register
+    time = builder.write(preset_time + 200, PROFILE_COUNT, 0xFFFFFFFF, error=True)
+    builder.read(time, PROFILE_COUNT)
     builder.reads(blocks[2].post().hi + 20, [TAP_SHIFT, SPACING, THRESHOLD, PROFILE_COUNT,
                                              TRACK_LIVE])
 
@@ -604,8 +626,9 @@
     builder.reset(reset_time, 1)
     builder.read(reset_time + 20, ID, error=True)
     builder.tready(reset_time + 100, 1)
-    time = builder.reads(reset_time + 200, [TAP_SHIFT, SPACING, TRACK_LIVE, POSITION_VALID,
-                                            PROFILE_COUNT, STATUS, DOPPLER_BASE, STEP_BASE])
+    time = builder.write(reset_time + 200, TRACK_LIVE, 0xFFFFFFFF, error=True)
+    time = builder.reads(time, [TAP_SHIFT, SPACING, TRACK_LIVE, POSITION_VALID, PROFILE_COUNT,
+                                STATUS, DOPPLER_BASE, STEP_BASE])
     builder.strobe(reset_time + 1200)
     time = configure(time)
     time += 100
@@ -620,7 +643,8 @@
     reset_time = time + 2 * STROBE_SPACING
     builder.reset(reset_time, 3)
     builder.write(reset_time + 17, SPACING, 7, error=True)
-    time = builder.reads(reset_time + 200, [SPACING, TRACK_LIVE, PROFILE_COUNT])
+    time = builder.write(reset_time + 200, ID, 0xFFFFFFFF, error=True)
+    time = builder.reads(time, [ID, SPACING, TRACK_LIVE, PROFILE_COUNT])
     time = configure(time)
     time = builder.block(time + 100, 0, 3, values(0, 3))
     blocks = builder.blocks()
--- a/model/run.py
+++ b/model/run.py
@@ -19,7 +19,8 @@
 
 class Access(namedtuple("Access", "time write address data error")):
     """An APB access; error marks one that must end with apb_pslverr (unlisted
-    address, or started while a reset is asserted)."""
+    address, write to a read-only register, or started while a reset is
+    asserted)."""
 
 
 class Stimulus:
