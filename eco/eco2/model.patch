--- a/model/czc.py
+++ b/model/czc.py
@@ -283,6 +283,10 @@
             raise ValueError("angle or select outside its chain field")
         self.captured = (angle, select, self.anchors)
 
+        # the running frame keeps its values
+        if self.frame is not None:
+            self.late_sync = 1
+
     def core_reset(self):
         self.width = MAX_WIDTH
         self.height = 2400
@@ -293,6 +297,7 @@
         self.long_frame = 0
         self.framing = 0
         self.angle_range = 0
+        self.late_sync = 0
         self.frame = None
         self.x = 0
         self.y = 0
@@ -301,13 +306,14 @@
 
     def status(self):
         return {"early_sof": self.early_sof, "long_frame": self.long_frame, "framing": self.framing,
-                "angle_range": self.angle_range}
+                "angle_range": self.angle_range, "late_sync": self.late_sync}
 
     def clear_status(self):
         self.early_sof = 0
         self.long_frame = 0
         self.framing = 0
         self.angle_range = 0
+        self.late_sync = 0
 
     # Pixel stream
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -397,7 +397,7 @@
     assert counts[258:383] == [1] * 125
     assert counts[383] == 127
     assert outputs == expected_frame(128, 3, 5)
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0, "late_sync": 0}
 
 
 def test_early_sof():
@@ -419,7 +419,7 @@
         for result in feed_row(block, y, 128, 2, sof=(y == 0)):
             outputs.extend(result)
     assert outputs == expected_frame(128, 3, 2)
-    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 0}
+    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 0, "late_sync": 0}
 
 
 def test_early_sof_returns_nothing():
@@ -437,7 +437,7 @@
     assert feed_frame(block, 128, 2, 1) == expected_frame(128, 2, 1)
     for n in range(300):
         assert block.pixel(tagged(n % 128, 9, 9), 0, n % 128 == 0) == []
-    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0, "late_sync": 0}
     # discarded pixels leave the next frame alone
     assert feed_frame(block, 128, 2, 3) == expected_frame(128, 2, 3)
 
@@ -463,23 +463,23 @@
                 assert block.status()["framing"] == 0
     # pixels used at their counted positions
     assert outputs == expected_frame(128, 3, 4)
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0, "late_sync": 0}
 
 
 def test_sof_without_sor():
     block = unity_block()
     assert block.commit(128, 2, 0, (0, 0, 0))
     block.pixel(tagged(0, 0, 1), 1, 0)
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 1, "angle_range": 0, "late_sync": 0}
 
 
 def test_pixels_before_first_sof():
     block = unity_block()
     assert block.commit(128, 2, 0, (0, 0, 0))
     assert block.pixel(tagged(0, 0, 1), 0, 1) == []
-    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0, "late_sync": 0}
     block.clear_status()
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0, "late_sync": 0}
     assert feed_frame(block, 128, 2, 2) == expected_frame(128, 2, 2)
 
 
@@ -573,9 +573,9 @@
     block.chain_sync(150, 0)
     feed_row(block, 0, 128, 1, sof=True)
     block.pixel(tagged(0, 9, 1), 1, 0)
-    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 1, "angle_range": 0}
+    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 1, "angle_range": 0, "late_sync": 0}
     block.core_reset()
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": 0, "late_sync": 0}
     assert block.read_table(2, 0) == CHAIN_GAINS[0]
 
     # W 1024 and a = 0 after reset: the first output comes with input (2, 1), gain 1.0
@@ -640,7 +640,7 @@
     assert block.commit(128, 2, 0, anchors)
     block.chain_sync(angle, select)
     feed_frame(block, 128, 2, 1)
-    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": expected}
+    assert block.status() == {"early_sof": 0, "long_frame": 0, "framing": 0, "angle_range": expected, "late_sync": 0}
 
 
 def test_angle_range_sticky_clear_and_reset():
@@ -696,7 +696,89 @@
     feed_row(block, 0, 128, 2, sof=True)
     block.chain_sync(900, 0)
     feed_frame(block, 128, 3, 3)
-    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 1}
+    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 1, "late_sync": 1}
+
+
+# Late sync flag
+
+def test_late_sync_in_blanking_and_on_start():
+    block = unity_block(gains=CHAIN_GAINS)
+    assert block.commit(128, 2, 0, (100, 300, 0))
+    block.chain_sync(150, 0)
+    assert flat_frame(block, 128, 2, 100) == {pack(75, 75, 75)}
+    block.chain_sync(300, 0)
+    assert flat_frame(block, 128, 2, 100) == {0}
+    assert block.status()["late_sync"] == 0
+
+
+def test_late_sync_after_start():
+    block = unity_block(gains=CHAIN_GAINS)
+    assert block.commit(128, 2, 0, (100, 300, 0))
+    block.chain_sync(150, 0)
+    outputs = []
+    for y in range(2):
+        for x in range(128):
+            outputs.extend(block.pixel(pack(100, 100, 100), x == 0 and y == 0, x == 0))
+            if (x, y) == (0, 0):
+                block.chain_sync(300, 0)
+    assert block.status()["late_sync"] == 1
+    assert {data for data, _, _ in outputs} == {pack(75, 75, 75)}
+    assert flat_frame(block, 128, 2, 100) == {0}
+
+
+@pytest.mark.parametrize("before_last, expected", [(True, 1), (False, 0)])
+def test_late_sync_at_the_last_pixel(before_last, expected):
+    block = unity_block()
+    assert block.commit(128, 2, 0, (100, 300, 0))
+    for y in range(2):
+        for x in range(128):
+            if before_last and (x, y) == (127, 1):
+                block.chain_sync(200, 0)
+            block.pixel(tagged(x, y, 1), x == 0 and y == 0, x == 0)
+    if not before_last:
+        block.chain_sync(200, 0)
+    assert block.status()["late_sync"] == expected
+
+
+def test_late_sync_cut_frame():
+    block = unity_block()
+    assert block.commit(128, 3, 0, (100, 300, 0))
+
+    # a sync just before the cutting start of frame
+    feed_row(block, 0, 128, 1, sof=True)
+    block.chain_sync(200, 0)
+    feed_frame(block, 128, 3, 2)
+    assert block.status() == {"early_sof": 1, "long_frame": 0, "framing": 0, "angle_range": 0, "late_sync": 1}
+
+
+def test_late_sync_long_frame():
+    block = unity_block()
+    assert block.commit(128, 2, 0, (100, 300, 0))
+    feed_frame(block, 128, 2, 1)
+    block.pixel(tagged(0, 2, 1), 0, 1)
+    block.chain_sync(200, 0)
+    block.pixel(tagged(1, 2, 1), 0, 0)
+    assert block.status() == {"early_sof": 0, "long_frame": 1, "framing": 0, "angle_range": 0, "late_sync": 0}
+
+
+def test_late_sync_clear_and_reset():
+    block = unity_block()
+    assert block.commit(128, 2, 0, (100, 300, 0))
+    feed_row(block, 0, 128, 1, sof=True)
+    block.chain_sync(200, 0)
+    feed_row(block, 1, 128, 1)
+    assert block.status()["late_sync"] == 1
+    block.clear_status()
+    assert block.status()["late_sync"] == 0
+
+    # set again, then a core reset in mid-frame
+    feed_row(block, 0, 128, 2, sof=True)
+    block.chain_sync(250, 0)
+    assert block.status()["late_sync"] == 1
+    block.core_reset()
+    assert block.status()["late_sync"] == 0
+    block.chain_sync(250, 0)
+    assert block.status()["late_sync"] == 0
 
 
 def test_table_access():
