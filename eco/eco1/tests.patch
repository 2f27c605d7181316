--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,8 +22,8 @@
 ID, STATUS, FRAME_WIDTH, FRAME_HEIGHT, KERNEL_BANK = 0x00, 0x04, 0x08, 0x0C, 0x10
 ANCHOR = (0x14, 0x18, 0x1C)
 TABLE_ADDR, COMMAND, STAGING = 0x20, 0x24, 0x40
-ID_VALUE = 0x435A4301
-CORE_READY, FRAME_ACTIVE, EARLY_SOF, LONG_FRAME, FRAMING = 1, 2, 4, 8, 16
+ID_VALUE = 0x435A4302
+CORE_READY, FRAME_ACTIVE, EARLY_SOF, LONG_FRAME, FRAMING, ANGLE_RANGE = 1, 2, 4, 8, 16, 32
 COMMIT, TABLE_WRITE, TABLE_READ, CLEAR_STATUS = 0, 1, 2, 3
 
 # Bus encodings
@@ -392,13 +392,35 @@
     def status_bits(self):
         status = self.model.status()
         return ((EARLY_SOF if status["early_sof"] else 0) | (LONG_FRAME if status["long_frame"] else 0)
-                | (FRAMING if status["framing"] else 0))
+                | (FRAMING if status["framing"] else 0) | self.angle_range())
+
+    def angle_range(self):
+        return ANGLE_RANGE if self.model.status()["angle_range"] else 0
 
     def check_status(self):
         """Poll until the sticky bits show, then read them once more."""
         bits = CORE_READY | self.status_bits()
-        self.poll(STATUS, bits, 0x1D)
-        self.read(STATUS, bits, mask=0x1D)
+        self.poll(STATUS, bits, 0x3D)
+        self.read(STATUS, bits, mask=0x3D)
+
+    def status_around_start(self, ordinal, before, after, mask=0x3D):
+        """A STATUS read whose ANGLE_RANGE the bench judges by the hclk edges between the bit's
+        setting edge in the frame that starts with pixel ordinal and the read: the value before up to
+        the second, either on the third, the value after from the fourth on."""
+        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 19)
+        self.host_op(H_TRANSFER, flags, STATUS, after, mask, before, ordinal << 8)
+
+    def status_after_cut(self, ordinal, bits, mask=0x3D):
+        """A STATUS read whose ANGLE_RANGE the bench judges by the clk edges between the start of
+        frame at pixel ordinal and the next pixel, an early start of frame."""
+        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 21)
+        self.host_op(H_TRANSFER, flags, STATUS, bits, mask, 0, ordinal << 8)
+
+    def status_after_clear(self, ordinal, bits, mask=0x3D):
+        """A STATUS read whose ANGLE_RANGE the bench judges by the order of the setting edge of the
+        frame that starts with pixel ordinal and the last command, a status clear."""
+        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 20)
+        self.host_op(H_TRANSFER, flags, STATUS, bits, mask, 0, ordinal << 8)
 
     # Whole steps
 
@@ -744,7 +766,7 @@
 
     # reset values, word reads back to back
     case.read(ID, ID_VALUE)
-    case.read(STATUS, CORE_READY, mask=0x1D)
+    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
     case.read(FRAME_WIDTH, 1024)
     case.read(FRAME_HEIGHT, 2400)
     case.read(KERNEL_BANK, 0)
@@ -783,7 +805,7 @@
     case.transfer(ID, True, 0x11111111, response=ERROR)
     case.transfer(STATUS, True, 0xFFFFFFFF, response=ERROR)
     case.read(ID, ID_VALUE)
-    case.read(STATUS, CORE_READY, mask=0x1D)
+    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
     case.read(FRAME_WIDTH, 1024)
 
     # field widths
@@ -893,8 +915,8 @@
     case.send_frame(during, hooks={20: during_frame})
     case.send_frame(image(case.rng, width, height, 3))
     case.drained()
-    case.poll(STATUS, CORE_READY, 0x1F)
-    case.read(STATUS, CORE_READY, mask=0x1F)
+    case.poll(STATUS, CORE_READY | case.angle_range(), 0x3F)
+    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3F)
     case.table_read(KERNEL_STORE, 16 + 7)
     case.check_status()
 
@@ -940,7 +962,7 @@
     case.table_write(ZONE_MAP, 1, replacement, response=ERROR)
     case.table_write(KERNEL_STORE, 16 * bank + 2, case.rng.getrandbits(256), response=ERROR)
     case.table_write(LUMINANCE_MAP, 80 * 2 + 1, case.rng.getrandbits(256), response=ERROR)
-    case.read(STATUS, CORE_READY | FRAME_ACTIVE, mask=0x1F)
+    case.read(STATUS, CORE_READY | FRAME_ACTIVE | case.angle_range(), mask=0x3F)
     case.core_waits_host()
     case.sink(0)
     case.drained()
@@ -990,7 +1012,7 @@
         case.host_op(H_WAIT_CORE_RESET, extra=release)
         case.command(CLEAR_STATUS, EITHER)
         case.wait_core_ready()
-        case.read(STATUS, CORE_READY, mask=0x1D)
+        case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
         default_frame_then_commit(case, width, height, 2)
         case.check_status()
         case.clear_status()
@@ -1277,6 +1299,171 @@
     return case
 
 
+def run_angle_range():
+    case = Case("angle_range", 1616, "ANGLE_RANGE at and beyond the anchors, clears, resets, syncs and cut frames")
+    case.resets()
+    width, height = 128, 2
+    anchors = [1000, 2000, 3000]
+    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1, 2), anchors=anchors, angle=1500)
+    case.read(ID, ID_VALUE)
+    number = 0
+
+    # each frame starts once the host has checked and cleared what the one before set
+    def frame(angle, select, **options):
+        nonlocal number
+        number += 1
+        case.core_waits_host()
+        case.sync(angle, select)
+        case.idle(2)
+        case.send_frame(image(case.rng, width, height, number), **options)
+        case.drained()
+
+    # between and on the anchors, select 3: never set
+    for angle, select in ((1500, 0), (1000, 0), (2000, 0), (2500, 2), (3000, 2), (1000, 2), (0, 3), (4095, 3)):
+        frame(angle, select)
+        case.check_status()
+
+    # below and above, den positive (select 0, 1) and negative (select 2)
+    for angle, select in ((999, 0), (2001, 0), (999, 2), (3001, 2), (0, 1), (4095, 1)):
+        frame(angle, select)
+        case.check_status()
+        case.clear_status()
+        case.check_status()
+
+    # equal anchors, then the anchors back with the next sync
+    case.commit(width, height, 0, [1500, 1500, 3000])
+    case.core_waits_host()
+    frame(4095, 0)
+    frame(0, 0)
+    case.check_status()
+    case.commit(width, height, 0, anchors)
+    case.core_waits_host()
+
+    # reads on each hclk edge around the setting edge
+    case.sync(2500, 0)
+    case.idle(2)
+    case.host_waits_core()
+    start = case.ordinal
+    for _ in range(14):
+        case.status_around_start(start, CORE_READY, CORE_READY | ANGLE_RANGE)
+    number += 1
+    case.send_frame(image(case.rng, width, height, number), strict=True)
+    case.drained()
+    case.check_status()
+
+    # core reset in mid-frame with the flag set
+    frame(3500, 0)
+    case.check_status()
+    rows = image(case.rng, width, height, 40)
+    flat = [p for row in rows for p in row]
+    case.core_waits_host()
+    for index, data in enumerate(flat[:190]):
+        case.pixel(data, index == 0, index % width == 0, sof_rule=index == 0)
+    case.host_waits_core()
+    release = case.core_releases + 1
+    case.core_reset(16)
+    case.host_op(H_WAIT_CORE_RESET, extra=release)
+    case.wait_core_ready()
+    case.read(STATUS, CORE_READY, mask=0x3D)
+    case.commit(width, height, 0, anchors)
+    case.core_waits_host()
+
+    # core reset in the cycle after an outside frame's start of frame is taken: the frame's classify
+    # edge falls in the reset
+    case.sync(3500, 0)
+    case.idle(2)
+    case.pixel(flat[0], True, True, sof_rule=True)
+    case.host_waits_core()
+    release = case.core_releases + 1
+    case.core_reset(16)
+    case.host_op(H_WAIT_CORE_RESET, extra=release)
+    case.wait_core_ready()
+    case.read(STATUS, CORE_READY, mask=0x3D)
+    case.host_idle(20)
+    case.check_status()
+    case.commit(width, height, 0, anchors)
+    case.core_waits_host()
+
+    # fabric reset alone: the flag stays and shows from the first read
+    frame(500, 0)
+    case.check_status()
+    case.host_idle(2)
+    case.host_op(H_FABRIC_RESET, extra=(RESET_NOW << 8) | 2)
+    case.after_fabric_reset()
+    case.read(STATUS, CORE_READY | ANGLE_RANGE, mask=0x3D)
+    case.read(ID, ID_VALUE)
+    case.clear_status()
+    case.check_status()
+
+    # a sync during a frame counts from the next frame
+    case.core_waits_host()
+    case.sync(1500, 0)
+    case.idle(2)
+    number += 1
+    case.send_frame(image(case.rng, width, height, number), hooks={100: lambda: case.sync(3500, 0)})
+    case.drained()
+    case.check_status()
+    number += 1
+    case.send_frame(image(case.rng, width, height, number))
+    case.drained()
+    case.check_status()
+    case.clear_status()
+    case.check_status()
+
+    # an outside frame cut short by an inside one, then the other way round
+    for first, second in ((2500, 1500), (1500, 2500)):
+        case.core_waits_host()
+        case.sync(first, 0)
+        case.idle(2)
+        cut = image(case.rng, width, height, number)
+        case.send_frame([cut[0][:60]], hooks={30: lambda angle=second: case.sync(angle, 0)})
+        number += 1
+        case.send_frame(image(case.rng, width, height, number), first_waits=False)
+        case.drained()
+        case.check_status()
+        case.clear_status()
+        case.check_status()
+
+    # an outside frame of one pixel cut on the first or second edge after its start has no weight
+    # and sets nothing; cut on the third, it is judged and sets the bit
+    for pause in (0, 1, 2):
+        case.core_waits_host()
+        case.sync(2500, 0)
+        case.idle(2)
+        start = case.ordinal
+        case.pixel(pack(1, 2, 3), True, True, sof_rule=True)
+        case.sync(1500, 0)
+        case.idle(pause)
+        number += 1
+        case.send_frame(image(case.rng, width, height, number), first_waits=False)
+        case.drained()
+        case.status_after_cut(start, CORE_READY | EARLY_SOF)
+        case.clear_status()
+        case.check_status()
+
+    # a clear whose take edge sweeps across the setting edge, about one clk at a time: the bit stays
+    # set when the clear comes on that edge or before it, and is cleared when it comes after it
+    case.core_waits_host()
+    case.sync(2500, 0)
+    case.idle(2)
+    for lead in range(16):
+        mark = case.host_mark()
+        case.host_idle(4)
+        case.clear_status()
+        case.core_wait(mark)
+        case.idle(lead)
+        start = case.ordinal
+        number += 1
+        case.send_frame(image(case.rng, width, height, number), strict=True)
+        case.drained()
+        case.status_after_clear(start, CORE_READY)
+    case.clear_status()
+    case.check_status()
+
+    case.read(ID, ID_VALUE)
+    return case
+
+
 def run_random():
     case = Case("random", 1212, "random sizes, gaps, back-pressure, commits and syncs")
     case.resets()
@@ -1346,6 +1533,7 @@
     "both_resets": run_both_resets,
     "long_row": run_long_row,
     "gain_clamp": run_gain_clamp,
+    "angle_range": run_angle_range,
     "random": run_random,
     "chain": run_chain,
     "fourstate": run_fourstate,
