--- a/model/czc.py
+++ b/model/czc.py
@@ -88,6 +88,10 @@
     return (256 * num) // den
 
 
+def angle_out_of_range(angle, anchor0, anchor1):
+    return anchor0 != anchor1 and not min(anchor0, anchor1) <= angle <= max(anchor0, anchor1)
+
+
 # Gains
 
 def gain_row(lm_words_or_model, s0, s1, a, row):
@@ -288,6 +292,7 @@
         self.early_sof = 0
         self.long_frame = 0
         self.framing = 0
+        self.angle_range = 0
         self.frame = None
         self.x = 0
         self.y = 0
@@ -295,12 +300,14 @@
     # Status
 
     def status(self):
-        return {"early_sof": self.early_sof, "long_frame": self.long_frame, "framing": self.framing}
+        return {"early_sof": self.early_sof, "long_frame": self.long_frame, "framing": self.framing,
+                "angle_range": self.angle_range}
 
     def clear_status(self):
         self.early_sof = 0
         self.long_frame = 0
         self.framing = 0
+        self.angle_range = 0
 
     # Pixel stream
 
@@ -309,6 +316,9 @@
             if self.frame is not None:
                 self.early_sof = 1
             angle, select, anchors = self.captured
+            s0, s1 = slot_pair(select)
+            if angle_out_of_range(angle, anchors[s0], anchors[s1]):
+                self.angle_range = 1
             self.frame = _Frame(self.width, self.height, self.bank, angle, select, anchors, self.tables)
             self.x = 0
             self.y = 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,8 @@
 
 import pytest
 
-from czc import (Czc, angle_weight, apply_gain, blend, filter_frame, gain_row, pixel_gain, slot_pair,
-                 window_sum, zone_select)
+from czc import (Czc, angle_out_of_range, angle_weight, apply_gain, blend, filter_frame, gain_row, pixel_gain,
+                 slot_pair, window_sum, zone_select)
 
 
 # Table encoders, written from the storage layouts
@@ -397,7 +397,7 @@
     assert counts[258:383] == [1] * 125
     assert counts[383] == 127
     assert outputs == expected_frame(128, 3, 5)
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
 
 
 def test_early_sof():
@@ -419,7 +419,7 @@
         for result in feed_row(block, y, 128, 2, sof=(y == 0)):
             outputs.extend(result)
     assert outputs == expected_frame(128, 3, 2)
-    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0}
+    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 0}
 
 
 def test_early_sof_returns_nothing():
@@ -437,7 +437,7 @@
     assert feed_frame(block, 128, 2, 1) == expected_frame(128, 2, 1)
     for n in range(300):
         assert block.pixel(tagged(n % 128, 9, 9), 0, n % 128 == 0) == []
-    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0}
     # discarded pixels leave the next frame alone
     assert feed_frame(block, 128, 2, 3) == expected_frame(128, 2, 3)
 
@@ -463,23 +463,23 @@
                 assert block.status()["framing"] == 0
     # pixels used at their counted positions
     assert outputs == expected_frame(128, 3, 4)
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0}
 
 
 def test_sof_without_sor():
     block = unity_block()
     assert block.commit(128, 2, 0, (0, 0, 0))
     block.pixel(tagged(0, 0, 1), 1, 0)
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0}
 
 
 def test_pixels_before_first_sof():
     block = unity_block()
     assert block.commit(128, 2, 0, (0, 0, 0))
     assert block.pixel(tagged(0, 0, 1), 0, 1) == []
-    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0}
     block.clear_status()
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
     assert feed_frame(block, 128, 2, 2) == expected_frame(128, 2, 2)
 
 
@@ -573,9 +573,9 @@
     block.chain_sync(150, 0)
     feed_row(block, 0, 128, 1, sof=True)
     block.pixel(tagged(0, 9, 1), 1, 0)
-    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 1}
+    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 1, "angle_range": 0}
     block.core_reset()
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
     assert block.read_table(2, 0) == CHAIN_GAINS[0]
 
     # W 1024 and a = 0 after reset: the first output comes with input (2, 1), gain 1.0
@@ -591,6 +591,114 @@
     assert block.status()["framing"] == 0
 
 
+# Angle range flag
+
+def normalized_out_of_range(angle, anchor0, anchor1):
+    num = angle - anchor0
+    den = anchor1 - anchor0
+    if den < 0:
+        num, den = -num, -den
+    return den != 0 and (num < 0 or num > den)
+
+
+def test_angle_range_against_num_den():
+    values = (0, 1, 99, 100, 101, 199, 200, 201, 4095)
+    for angle in values:
+        for anchor0 in values:
+            for anchor1 in values:
+                assert angle_out_of_range(angle, anchor0, anchor1) == normalized_out_of_range(angle, anchor0, anchor1)
+
+
+def test_angle_range_means_saturated_weight():
+    for angle in range(0, 4096, 7):
+        if angle_out_of_range(angle, 1000, 3000):
+            assert angle_weight(angle, 1000, 3000) in (0, 256)
+            assert angle_weight(angle, 3000, 1000) in (0, 256)
+
+
+# anchors 1000, 2000 and 3000: select 0 rises, select 2 falls from 3000 to 1000
+@pytest.mark.parametrize("angle, select, anchors, expected", [
+    (999, 0, (1000, 2000, 3000), 1),
+    (2001, 0, (1000, 2000, 3000), 1),
+    (999, 2, (1000, 2000, 3000), 1),
+    (3001, 2, (1000, 2000, 3000), 1),
+    (0, 1, (1000, 2000, 3000), 1),
+    (4095, 1, (1000, 2000, 3000), 1),
+    (1000, 0, (1000, 2000, 3000), 0),
+    (2000, 0, (1000, 2000, 3000), 0),
+    (3000, 2, (1000, 2000, 3000), 0),
+    (1000, 2, (1000, 2000, 3000), 0),
+    (1500, 0, (1000, 2000, 3000), 0),
+    (2500, 2, (1000, 2000, 3000), 0),
+    (4095, 3, (1000, 2000, 3000), 0),
+    (0, 3, (1000, 2000, 3000), 0),
+    (4095, 0, (1500, 1500, 3000), 0),
+    (0, 0, (1500, 1500, 3000), 0),
+])
+def test_angle_range_by_frame(angle, select, anchors, expected):
+    block = unity_block()
+    assert block.commit(128, 2, 0, anchors)
+    block.chain_sync(angle, select)
+    feed_frame(block, 128, 2, 1)
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": expected}
+
+
+def test_angle_range_sticky_clear_and_reset():
+    block = unity_block()
+    assert block.commit(128, 2, 0, (1000, 2000, 3000))
+    block.chain_sync(500, 0)
+    feed_frame(block, 128, 2, 1)
+    block.chain_sync(1500, 0)
+    feed_frame(block, 128, 2, 2)
+    assert block.status()["angle_range"] == 1
+    block.clear_status()
+    assert block.status()["angle_range"] == 0
+    feed_frame(block, 128, 2, 3)
+    assert block.status()["angle_range"] == 0
+
+    # set again, then a core reset in mid-frame
+    block.chain_sync(2500, 0)
+    feed_frame(block, 128, 2, 4)
+    feed_row(block, 0, 128, 5, sof=True)
+    assert block.status()["angle_range"] == 1
+    block.core_reset()
+    assert block.status()["angle_range"] == 0
+
+    # the reset's captured values (angle 0, anchors 0) never set it
+    feed_frame(block, 1024, 2, 6)
+    assert block.status()["angle_range"] == 0
+
+
+def test_angle_range_sync_during_frame():
+    block = unity_block()
+    assert block.commit(128, 2, 0, (1000, 2000, 3000))
+    block.chain_sync(1500, 0)
+    for y in range(2):
+        for x in range(128):
+            if (x, y) == (10, 0):
+                block.chain_sync(3500, 0)
+            block.pixel(tagged(x, y, 1), x == 0 and y == 0, x == 0)
+    assert block.status()["angle_range"] == 0
+    feed_frame(block, 128, 2, 2)
+    assert block.status()["angle_range"] == 1
+
+
+def test_angle_range_cut_frame():
+    block = unity_block()
+    assert block.commit(128, 3, 0, (1000, 2000, 3000))
+    block.chain_sync(2100, 0)
+    feed_row(block, 0, 128, 1, sof=True)
+    block.chain_sync(1500, 0)
+    assert block.status()["angle_range"] == 1
+    block.clear_status()
+
+    # an in-range frame cut by one outside
+    feed_row(block, 0, 128, 2, sof=True)
+    block.chain_sync(900, 0)
+    feed_frame(block, 128, 3, 3)
+    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 1}
+
+
 def test_table_access():
     block = Czc()
     assert block.write_table(1, 63, 5)
