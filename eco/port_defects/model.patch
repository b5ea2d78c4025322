--- a/model/datapath.py	2026-12-26 14:14:26.163503306 +0000
+++ b/model/datapath.py	2026-12-26 14:24:44.722266129 +0000
@@ -194,7 +194,7 @@
         self.position_valid = [[False] * 8 for _ in range(4)]
         self.position_number = [[0] * 8 for _ in range(4)]
         self.history = [[[None] * 4 for _ in range(4)] for _ in range(4)]
-        self.slot_number = 0
+        self.slot_position = 0      # slot strobes since reset, modulo 4
         self.tracks = [Track() for _ in range(16)]
         self.buffered = 0
         self.pending = []
@@ -308,7 +308,7 @@
             self.flag(CLUSTER_OVERFLOW)
 
         # association
-        current = self.slot_number & 3
+        current = self.slot_position
         live = [self.track_live(4 * antenna + t) for t in range(4)]
         latest = [self.latest_entry(antenna, t, current) for t in range(4)]
         used = set()
@@ -367,11 +367,11 @@
         slot_strobe = (value >> 1) & 1
         live_before = [self.track_live(i) for i in range(16)]
         if slot_strobe:
-            self.slot_number = (value >> 6) & 0x3FF
-            h = self.slot_number & 3
+            # the position counts strobes, whatever the slot number on the bus
+            self.slot_position = (self.slot_position + 1) & 3
             for antenna in range(4):
                 for track in range(4):
-                    self.history[antenna][track][h] = None
+                    self.history[antenna][track][self.slot_position] = None
         if not symbol_strobe:
             return []
         live = [self.track_live(i) for i in range(16)] if self.sweep_sees_slot_clear else live_before
--- a/model/selftest.py	2026-12-26 14:24:39.724419449 +0000
+++ b/model/selftest.py	2026-12-26 14:24:34.963454982 +0000
@@ -197,6 +197,40 @@
 
 
 @check
+def aging_by_strobes():
+    # a frame numbers its slots 0 to 9, and the track still dies at the
+    # fourth strobe after its entry, whose sweep carries it once more
+    for numbers in ([n % 10 for n in range(13)], [7] * 13, [900, 3, 512, 40, 41, 0, 6, 2, 2, 77, 1, 5, 8]):
+        datapath = Datapath()
+        for number in numbers[:7]:
+            datapath.slot_bus(number << 6 | 3, 0)
+        profile(datapath, 0, 0, taps_with({20}))
+        sent = []
+        live = []
+        for number in numbers[7:]:
+            sent.append(len(datapath.slot_bus(number << 6 | 3, 0)))
+            live.append(datapath.read(0x020)[0])
+        assert sent == [1, 1, 1, 1, 0, 0] and live == [1, 1, 1, 0, 0, 0], (numbers, sent, live)
+
+
+@check
+def latest_across_wrap():
+    # entries of slots 7 and 9: in slot 0 the one of slot 9 is the latest
+    datapath = Datapath()
+    datapath.write(0x00C, 4 << 8)
+    for number in range(8):
+        datapath.slot_bus(number << 6 | 3, 0)
+    profile(datapath, 0, 0, taps_with({10}))
+    datapath.slot_bus(8 << 6 | 3, 0)
+    datapath.slot_bus(9 << 6 | 3, 0)
+    profile(datapath, 0, 1, taps_with({14}))
+    datapath.slot_bus(0 << 6 | 3, 0)
+    _, assigned = profile(datapath, 0, 2, taps_with({18}))
+    assert [(t, c.peak, new) for t, c, new in assigned] == [(0, 18, False)], assigned
+    assert datapath.read(0x020)[0] == 1
+
+
+@check
 def physical_spacing():
     # one path turning 40 degrees per reference interval, a reference every
     # four OFDM symbols: the phasor must turn 10 degrees per symbol
