--- a/tests/chain/czc_chain_tb.sv
+++ b/tests/chain/czc_chain_tb.sv
@@ -115,18 +115,55 @@
     );
   end
 
-  // Copies 1 and 2 must match copy 0 at every edge, which the driver checks against the model
+  // Outputs that a copy takes from values of its own (a sync it captured late): copy in bits
+  // 63:56, output number in 55:32, the output word in 31:0
+  localparam int LATE_WORDS = 1 << 16;
+  logic [63:0] late_records [0:LATE_WORDS-1];
+  logic [32:0] late_word [1:2][0:LATE_WORDS-1];
+  longint      out_index;
+  int          late_compared = 0;
+
+  initial begin
+    for (int i = 0; i < LATE_WORDS; i++) begin
+      late_records[i] = '1;
+      late_word[1][i] = '0;
+      late_word[2][i] = '0;
+    end
+    $readmemh("tests/cases/chain/late.hex", late_records);
+    for (int i = 0; i < LATE_WORDS; i++) begin
+      if ((late_records[i][63:56] == 8'd1 || late_records[i][63:56] == 8'd2) && late_records[i][55:32] < LATE_WORDS)
+        late_word[late_records[i][57:56]][late_records[i][47:32]] = {1'b1, late_records[i][31:0]};
+    end
+  end
+
+  assign out_index = driver.out_pointer;
+
+  // Copies 1 and 2 must match copy 0 at every edge, which the driver checks against the model,
+  // except where a copy has an output of its own
   always_comb begin
     mismatch = 1'b0;
     for (int m = 1; m < 3; m++) begin
       if (pix_in_ready[m] !== pix_in_ready[0] || pix_out_valid[m] !== pix_out_valid[0])
         mismatch = 1'b1;
-      if (pix_out_valid[0] === 1'b1 &&
-          {pix_out_sof[m], pix_out_sor[m], pix_out_data[m]} !== {pix_out_sof[0], pix_out_sor[0], pix_out_data[0]})
+      if (pix_out_valid[0] === 1'b1 && out_index < LATE_WORDS && late_word[m][out_index[15:0]][32]) begin
+        if ({pix_out_sof[m], pix_out_sor[m], pix_out_data[m]} !== late_word[m][out_index[15:0]][31:0])
+          mismatch = 1'b1;
+      end
+      else if (pix_out_valid[0] === 1'b1 &&
+               {pix_out_sof[m], pix_out_sor[m], pix_out_data[m]} !== {pix_out_sof[0], pix_out_sor[0], pix_out_data[0]})
         mismatch = 1'b1;
     end
   end
 
+  always @(posedge clk) begin
+    if (pix_out_valid[0] === 1'b1 && pix_out_ready === 1'b1 && out_index < LATE_WORDS &&
+        (late_word[1][out_index[15:0]][32] || late_word[2][out_index[15:0]][32]))
+      late_compared = late_compared + 1;
+  end
+
+  final
+    $display("late outputs compared: %0d", late_compared);
+
   czc_tb_driver driver (
     .clk               (clk),
     .rst_n             (rst_n),
--- a/tests/chain/run.sh
+++ b/tests/chain/run.sh
@@ -1,6 +1,8 @@
 #!/bin/bash
-# Three chained copies: every copy must switch angle on the same frame.
-# With +chain_extra_stage=1 a fourth register sits in front of copy 2, and the lead-0 frame must fail.
+# Three chained copies: every copy must switch angle on the same frame when the sync comes in time,
+# and a copy that captures it on S+1 keeps the old values for that frame and alone sets LATE_SYNC.
+# With +chain_extra_stage=1 a fourth register sits in front of copy 2, and the frame whose sync reaches
+# copy 2 on S must fail.
 set -eo pipefail
 cd "$(dirname "$0")/../.."
 out=build/bench/chain
@@ -11,3 +13,4 @@
   || { tail -20 $out/build.log; exit 1; }
 $out/obj/czc_chain_tb +test=chain +keep_going=1 "$@" | tee $out/run.log
 grep -E "^[0-9]+ passed, [0-9]+ failed" $out/run.log | tail -1 | grep -q " 0 failed"
+grep -q "^late outputs compared: [1-9]" $out/run.log
--- a/tests/fourstate/czc_fourstate_tb.sv
+++ b/tests/fourstate/czc_fourstate_tb.sv
@@ -141,7 +141,7 @@
   assign sink_ready = unknown_ready ? 1'bx : pix_out_ready;
 
   // One count of unknown samples per control output
-  localparam int OUTPUTS = 10;
+  localparam int OUTPUTS = 11;
   int unknown [0:OUTPUTS-1];
   string names [0:OUTPUTS-1];
   int samples = 0;
@@ -157,6 +157,7 @@
     names[7] = "ahb_hreadyout";
     names[8] = "ahb_hresp";
     names[9] = "scan_out";
+    names[10] = "STATUS bit 6 (LATE_SYNC) in a read";
     for (int i = 0; i < OUTPUTS; i++)
       unknown[i] = 0;
   end
@@ -183,6 +184,19 @@
     end
   end
 
+  // STATUS read data at the edge that ends the data phase
+  logic status_data_phase = 1'b0;
+  int   status_reads = 0;
+
+  always @(posedge hclk) begin
+    if (status_data_phase && ahb_hready === 1'b1 && host_judged) begin
+      status_reads = status_reads + 1;
+      if ($isunknown(ahb_hrdata[6])) unknown[10] = unknown[10] + 1;
+    end
+    if (ahb_hready === 1'b1)
+      status_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0 && ahb_haddr[15:2] === 14'd1;
+  end
+
   initial begin
     int passed;
     int failed;
@@ -207,6 +221,11 @@
       failed = failed + 1;
       $display("reset never acted");
     end
+    $display("STATUS reads checked for bit 6: %0d", status_reads);
+    if (status_reads == 0) begin
+      failed = failed + 1;
+      $display("no STATUS read was checked");
+    end
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
--- a/tests/fourstate/run.sh
+++ b/tests/fourstate/run.sh
@@ -1,5 +1,5 @@
 #!/bin/bash
-# Short four-state run (Icarus): no control output unknown after reset.
+# Short four-state run (Icarus): no control output, and no STATUS bit 6 in a read, unknown after reset.
 # With +unknown_ready_ns=1700.5 pix_out_ready is unknown for one cycle, and the run must fail.
 set -eo pipefail
 cd "$(dirname "$0")/../.."
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,8 +22,8 @@
 ID, STATUS, FRAME_WIDTH, FRAME_HEIGHT, KERNEL_BANK = 0x00, 0x04, 0x08, 0x0C, 0x10
 ANCHOR = (0x14, 0x18, 0x1C)
 TABLE_ADDR, COMMAND, STAGING = 0x20, 0x24, 0x40
-ID_VALUE = 0x435A4302
-CORE_READY, FRAME_ACTIVE, EARLY_SOF, LONG_FRAME, FRAMING, ANGLE_RANGE = 1, 2, 4, 8, 16, 32
+ID_VALUE = 0x435A4303
+CORE_READY, FRAME_ACTIVE, EARLY_SOF, LONG_FRAME, FRAMING, ANGLE_RANGE, LATE_SYNC = 1, 2, 4, 8, 16, 32, 64
 COMMIT, TABLE_WRITE, TABLE_READ, CLEAR_STATUS = 0, 1, 2, 3
 
 # Bus encodings
@@ -34,7 +34,7 @@
 C_PIXEL, C_IDLE, C_MARK, C_WAIT_HOST, C_WAIT_OUT, C_SYNC = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
 C_RESET, C_RESET_AT_COMMAND, C_SINK, C_GAPS, C_THROUGHPUT, C_BOTH_RESETS = 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C
 C_DRAIN_RULE, C_ROW_TALLY = 0x0D, 0x0E
-C_RESET_FROM_SOF, C_RESET_ARMED = 0x20, 0x21
+C_RESET_FROM_SOF, C_RESET_ARMED, C_SYNC_PRESENTED, C_SYNC_BURST = 0x20, 0x21, 0x22, 0x23
 C_END = 0xFF
 
 # Host program operations
@@ -166,6 +166,7 @@
         self.draining = None
         self.bank_words = {}
         self.slot_words = {}
+        self.extra_files = {}
 
     # Core program
 
@@ -213,6 +214,19 @@
         self.core_op(C_SYNC, (select << 12) | angle)
         self.model.chain_sync(angle, select)
 
+    def sync_presented(self, angle, select, presented):
+        """A sync on the given presented edge of the next pixel: edge 4 accepts a strict start of frame
+        that waits, edge 2 a pixel discarded after a frame."""
+        assert 1 <= presented <= 4
+        self.core_op(C_SYNC_PRESENTED, (presented << 16) | (select << 12) | angle)
+        self.model.chain_sync(angle, select)
+
+    def sync_burst(self, angle, select, edges, delay=0):
+        """Syncs on each of the given number of edges after the delay, also while a core reset that
+        follows at once runs."""
+        self.core_op(C_SYNC_BURST, (delay << 24) | (edges << 16) | (select << 12) | angle)
+        self.model.chain_sync(angle, select)
+
     def sink(self, mode, percent=100, low_cycles=0):
         self.core_op(C_SINK, (low_cycles << 16) | (percent << 8) | mode)
 
@@ -398,30 +412,47 @@
     def angle_range(self):
         return ANGLE_RANGE if self.model.status()["angle_range"] else 0
 
+    def late_sync(self):
+        return LATE_SYNC if self.model.status()["late_sync"] else 0
+
     def check_status(self):
         """Poll until the sticky bits show, then read them once more."""
-        bits = CORE_READY | self.status_bits()
-        self.poll(STATUS, bits, 0x3D)
-        self.read(STATUS, bits, mask=0x3D)
+        bits = CORE_READY | self.status_bits() | self.late_sync()
+        self.poll(STATUS, bits, 0x7D)
+        self.read(STATUS, bits, mask=0x7D)
+
+    def status_late_around(self, ordinal, offset, before, after, mask=0x7D):
+        """A STATUS read whose LATE_SYNC the bench judges by the hclk edges between the late sync, on
+        the accept edge of pixel ordinal plus offset, and the read: the value before up to the
+        second, either on the third, the value after from the fourth on."""
+        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 15)
+        self.host_op(H_TRANSFER, flags, STATUS, after, mask, before, (ordinal << 8) | (offset & 0xFF))
+
+    def status_late_after_clear(self, ordinal, offset, bits, mask=0x7D):
+        """A STATUS read whose LATE_SYNC the bench judges by the order of the late sync, on the accept
+        edge of pixel ordinal plus offset, and the last command, a status clear."""
+        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 7)
+        self.host_op(H_TRANSFER, flags, STATUS, bits, mask, 0, (ordinal << 8) | (offset & 0xFF))
 
-    def status_around_start(self, ordinal, before, after, mask=0x3D):
+    def status_around_start(self, ordinal, before, after, mask=0x7D):
         """A STATUS read whose ANGLE_RANGE the bench judges by the hclk edges between the bit's
         setting edge in the frame that starts with pixel ordinal and the read: the value before up to
         the second, either on the third, the value after from the fourth on."""
         flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 19)
-        self.host_op(H_TRANSFER, flags, STATUS, after, mask, before, ordinal << 8)
+        late = self.late_sync()
+        self.host_op(H_TRANSFER, flags, STATUS, after | late, mask, before | late, ordinal << 8)
 
-    def status_after_cut(self, ordinal, bits, mask=0x3D):
+    def status_after_cut(self, ordinal, bits, mask=0x7D):
         """A STATUS read whose ANGLE_RANGE the bench judges by the clk edges between the start of
         frame at pixel ordinal and the next pixel, an early start of frame."""
         flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 21)
-        self.host_op(H_TRANSFER, flags, STATUS, bits, mask, 0, ordinal << 8)
+        self.host_op(H_TRANSFER, flags, STATUS, bits | self.late_sync(), mask, 0, ordinal << 8)
 
-    def status_after_clear(self, ordinal, bits, mask=0x3D):
+    def status_after_clear(self, ordinal, bits, mask=0x7D):
         """A STATUS read whose ANGLE_RANGE the bench judges by the order of the setting edge of the
         frame that starts with pixel ordinal and the last command, a status clear."""
         flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 20)
-        self.host_op(H_TRANSFER, flags, STATUS, bits, mask, 0, ordinal << 8)
+        self.host_op(H_TRANSFER, flags, STATUS, bits | self.late_sync(), mask, 0, ordinal << 8)
 
     # Whole steps
 
@@ -485,6 +516,10 @@
         with open(os.path.join(directory, "out.hex"), "w") as f:
             f.write(f"// {note}\n")
             f.writelines(f"{record:024x}\n" for record in self.out)
+        for name, (digits, records) in self.extra_files.items():
+            with open(os.path.join(directory, name), "w") as f:
+                f.write(f"// {note}\n")
+                f.writelines(f"{record:0{digits}x}\n" for record in records)
         return len(self.core), len(self.host), len(self.out)
 
 
@@ -634,6 +669,9 @@
 
     # ANGLE_RANGE from the frames beyond the anchors
     angle_range_round(case, width, height, outside=(650, 0), inside=(650, 1))
+
+    # LATE_SYNC from a sync on S+1
+    late_sync_round(case, width, height, in_time=(550, 0), late=(620, 1))
     return case
 
 
@@ -662,6 +700,44 @@
     case.check_status()
 
 
+def late_sync_round(case, width, height, in_time, late):
+    """STATUS bit 6 left clear by a sync on the edge that accepts a strict start of frame, set by one
+    on the edge after with reads on each hclk edge around it, and cleared; then set by a sync on the
+    edge that accepts the frame's last pixel, and cleared. The frame of the late sync keeps the
+    in-time values, and the next one takes the late ones."""
+    case.clear_status()
+    case.check_status()
+    case.core_waits_host()
+    case.sync_presented(*in_time, 4)
+    case.send_frame(image(case.rng, width, height, 13), strict=True)
+    case.drained()
+    case.check_status()
+
+    case.core_waits_host()
+    case.host_waits_core()
+    start = case.ordinal
+    other = CORE_READY | case.angle_range()
+    for _ in range(14):
+        case.status_late_around(start + 1, 0, other, other | LATE_SYNC)
+    case.send_frame(image(case.rng, width, height, 14), strict=True, hooks={1: lambda: case.sync(*late)})
+    case.drained()
+    case.check_status()
+    case.clear_status()
+    case.check_status()
+    case.send_frame(image(case.rng, width, height, 15))
+    case.drained()
+    case.check_status()
+
+    case.core_waits_host()
+    case.send_frame(image(case.rng, width, height, 16), strict=True,
+                    hooks={width * height - 1: lambda: case.sync(*in_time)})
+    case.drained()
+    assert case.late_sync()
+    case.check_status()
+    case.clear_status()
+    case.check_status()
+
+
 def run_backpressure():
     case = Case("backpressure", 404, "random pix_out_ready and a 200-cycle stall during a drain")
     case.resets()
@@ -828,6 +904,29 @@
             case.send_frame(image(case.rng, width, height, 19))
             case.drained()
         cut_frame_bank_held(case, width, height, 8)
+
+    # LATE_SYNC: a sync on the edge that accepts a cutting start of frame sets it, and syncs on the
+    # edges that accept discarded pixels after a frame do not
+    case.drained()
+    case.clear_status()
+    case.check_status()
+    case.core_waits_host()
+    case.send_frame([image(case.rng, width, height, 20)[0][:40]])
+    case.sync(85, 0)
+    case.send_frame(image(case.rng, width, height, 21), first_waits=False, strict_sof=True)
+    case.drained()
+    case.check_status()
+    case.clear_status()
+    case.check_status()
+    case.core_waits_host()
+    case.send_frame(image(case.rng, width, height, 22))
+    for index, data in enumerate(image(case.rng, width, height, 23)[0][:8]):
+        case.sync_presented(90 + index, 0, 2)
+        case.pixel(data, False, index == 0)
+    case.drained()
+    case.check_status()
+    case.clear_status()
+    case.check_status()
     return case
 
 
@@ -879,7 +978,7 @@
 
     # reset values, word reads back to back
     case.read(ID, ID_VALUE)
-    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
+    case.read(STATUS, CORE_READY | case.angle_range() | case.late_sync(), mask=0x7D)
     case.read(FRAME_WIDTH, 1024)
     case.read(FRAME_HEIGHT, 2400)
     case.read(KERNEL_BANK, 0)
@@ -918,7 +1017,7 @@
     case.transfer(ID, True, 0x11111111, response=ERROR)
     case.transfer(STATUS, True, 0xFFFFFFFF, response=ERROR)
     case.read(ID, ID_VALUE)
-    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
+    case.read(STATUS, CORE_READY | case.angle_range() | case.late_sync(), mask=0x7D)
     case.read(FRAME_WIDTH, 1024)
 
     # field widths
@@ -1028,8 +1127,8 @@
     case.send_frame(during, hooks={20: during_frame})
     case.send_frame(image(case.rng, width, height, 3))
     case.drained()
-    case.poll(STATUS, CORE_READY | case.angle_range(), 0x3F)
-    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3F)
+    case.poll(STATUS, CORE_READY | case.angle_range() | case.late_sync(), 0x7F)
+    case.read(STATUS, CORE_READY | case.angle_range() | case.late_sync(), mask=0x7F)
     case.table_read(KERNEL_STORE, 16 + 7)
     case.check_status()
 
@@ -1075,7 +1174,7 @@
     case.table_write(ZONE_MAP, 1, replacement, response=ERROR)
     case.table_write(KERNEL_STORE, 16 * bank + 2, case.rng.getrandbits(256), response=ERROR)
     case.table_write(LUMINANCE_MAP, 80 * 2 + 1, case.rng.getrandbits(256), response=ERROR)
-    case.read(STATUS, CORE_READY | FRAME_ACTIVE | case.angle_range(), mask=0x3F)
+    case.read(STATUS, CORE_READY | FRAME_ACTIVE | case.angle_range() | case.late_sync(), mask=0x7F)
     case.core_waits_host()
     case.sink(0)
     case.drained()
@@ -1162,7 +1261,7 @@
         case.host_op(H_WAIT_CORE_RESET, extra=release)
         case.command(CLEAR_STATUS, EITHER)
         case.wait_core_ready()
-        case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
+        case.read(STATUS, CORE_READY | case.angle_range() | case.late_sync(), mask=0x7D)
         default_frame_then_commit(case, width, height, 2)
         case.check_status()
         case.clear_status()
@@ -1195,6 +1294,14 @@
     case.send_frame(image(case.rng, width, height, 5))
     case.drained()
     case.check_status()
+
+    # LATE_SYNC set by a sync in a frame, then cleared by a core reset in the next one
+    case.core_waits_host()
+    case.send_frame(image(case.rng, width, height, 6), hooks={width + 3: lambda: case.sync(70, 0)})
+    case.drained()
+    assert case.late_sync()
+    case.check_status()
+    reset_then_recover(width + 20, 0)
     return case
 
 
@@ -1248,6 +1355,17 @@
     case.send_frame(image(case.rng, width, height, 9))
     case.drained()
     case.check_status()
+
+    # a fabric reset leaves LATE_SYNC set, and the first read after it shows the bit
+    case.core_waits_host()
+    case.send_frame(image(case.rng, width, height, 10), hooks={width + 9: lambda: case.sync(80, 0)})
+    case.drained()
+    case.check_status()
+    case.host_op(H_FABRIC_RESET, extra=(RESET_NOW << 8) | 2)
+    case.after_fabric_reset()
+    case.read(STATUS, CORE_READY | case.status_bits() | LATE_SYNC, mask=0x7D)
+    case.clear_status()
+    case.check_status()
     return case
 
 
@@ -1514,7 +1632,7 @@
     case.core_reset(16)
     case.host_op(H_WAIT_CORE_RESET, extra=release)
     case.wait_core_ready()
-    case.read(STATUS, CORE_READY, mask=0x3D)
+    case.read(STATUS, CORE_READY, mask=0x7D)
     case.commit(width, height, 0, anchors)
     case.core_waits_host()
 
@@ -1528,7 +1646,7 @@
     case.core_reset(16)
     case.host_op(H_WAIT_CORE_RESET, extra=release)
     case.wait_core_ready()
-    case.read(STATUS, CORE_READY, mask=0x3D)
+    case.read(STATUS, CORE_READY, mask=0x7D)
     case.host_idle(20)
     case.check_status()
     case.commit(width, height, 0, anchors)
@@ -1540,7 +1658,7 @@
     case.host_idle(2)
     case.host_op(H_FABRIC_RESET, extra=(RESET_NOW << 8) | 2)
     case.after_fabric_reset()
-    case.read(STATUS, CORE_READY | ANGLE_RANGE, mask=0x3D)
+    case.read(STATUS, CORE_READY | ANGLE_RANGE | case.late_sync(), mask=0x7D)
     case.read(ID, ID_VALUE)
     case.clear_status()
     case.check_status()
@@ -1617,6 +1735,194 @@
     return case
 
 
+def run_late_sync():
+    case = Case("late_sync", 1717, "LATE_SYNC on the edges of a frame's window, cut and long frames, clears and resets")
+    case.resets()
+    width, height = 128, 2
+    anchors = [1000, 2000, 3000]
+    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1, 2), anchors=anchors, angle=1100)
+    case.read(ID, ID_VALUE)
+    number = 0
+    last = width * height - 1
+
+    def pixels():
+        nonlocal number
+        number += 1
+        return [data for row in image(case.rng, width, height, number) for data in row]
+
+    # a frame of strict pixels; syncs maps pixel indices to the sync placed before that pixel
+    def frame(syncs=None, hooks=None, cut_at=None, sof_waits=True):
+        for index, data in enumerate(pixels()[:cut_at]):
+            if hooks and index in hooks:
+                hooks[index]()
+            if syncs and index in syncs:
+                case.sync(*syncs[index])
+            sof = index == 0
+            case.pixel(data, sof, index % width == 0, sof_rule=sof and sof_waits, strict=True)
+
+    def settle(late):
+        case.drained()
+        assert bool(case.late_sync()) == bool(late)
+        case.check_status()
+        case.clear_status()
+        case.check_status()
+
+    # in blanking, on S-1 and on S: never late, and the frame takes the new values
+    case.core_waits_host()
+    case.sync(1200, 0)
+    case.idle(5)
+    frame()
+    settle(0)
+    for presented, angle in ((3, 1300), (4, 1400)):
+        case.core_waits_host()
+        case.sync_presented(angle, 0, presented)
+        frame()
+        settle(0)
+
+    # on S+1: set on that edge; the frame keeps 1400 and the next one takes 1500
+    case.core_waits_host()
+    case.host_waits_core()
+    start = case.ordinal
+    for _ in range(14):
+        case.status_late_around(start + 1, 0, CORE_READY, CORE_READY | LATE_SYNC)
+    frame(syncs={1: (1500, 0)})
+    case.drained()
+    case.check_status()
+    frame()
+    settle(1)
+
+    # on L, after a pause that lets the host start its reads first
+    case.core_waits_host()
+    start = case.ordinal
+
+    def reads_around_last():
+        case.host_waits_core()
+        case.idle(6)
+        for _ in range(14):
+            case.status_late_around(start + last, 0, CORE_READY, CORE_READY | LATE_SYNC)
+
+    frame(hooks={last: reads_around_last}, syncs={last: (1600, 0)})
+    settle(1)
+
+    # on L+1 and later in blanking, before frames back to back
+    case.core_waits_host()
+    frame()
+    case.sync(1700, 0)
+    case.send_frame(image(case.rng, width, height, 50))
+    case.sync(1800, 0)
+    case.idle(20)
+    case.send_frame(image(case.rng, width, height, 51))
+    settle(0)
+
+    # in the pixels that a long frame brings after L: on the first one's first edge (L+1), and on
+    # the edges that accept two later ones
+    case.core_waits_host()
+    frame()
+    for index, data in enumerate(pixels()[:20]):
+        if index == 0:
+            case.sync(1900, 0)
+        if index in (5, 12):
+            case.sync_presented(1900 - index, 0, 2)
+        case.pixel(data, False, index == 0)
+    case.drained()
+    assert case.status_bits() == LONG_FRAME
+    settle(0)
+
+    # during a cut frame, between its last pixel and the start of frame that cuts it, and on the
+    # edge that accepts that start of frame, with reads on each hclk edge around that edge
+    case.core_waits_host()
+    frame(syncs={30: (1100, 0)}, cut_at=60)
+    frame(sof_waits=False)
+    settle(1)
+    case.core_waits_host()
+    frame(cut_at=60)
+    case.idle(5)
+    case.sync(1200, 0)
+    case.idle(3)
+    frame(sof_waits=False)
+    settle(1)
+    case.core_waits_host()
+    frame(cut_at=60)
+    case.host_waits_core()
+    case.idle(6)
+    start = case.ordinal
+    for _ in range(14):
+        case.status_late_around(start, 0, CORE_READY, CORE_READY | LATE_SYNC, mask=0x7D & ~EARLY_SOF)
+    frame(syncs={0: (1300, 0)}, sof_waits=False)
+    settle(1)
+
+    # a clear whose take edge sweeps across a late sync, about one clk at a time: the bit stays set
+    # when the sync comes on the clear's edge or after it, and is cleared when it comes before
+    for lead in range(8, 20):
+        case.core_waits_host()
+        mark = [0]
+
+        def clear_during():
+            case.host_waits_core()
+            mark[0] = case.host_mark()
+            case.host_idle(4)
+            case.clear_status()
+            case.core_wait(mark[0])
+            case.idle(lead)
+
+        start = case.ordinal
+        frame(hooks={100: clear_during}, syncs={100: (1000 + 40 * lead, 0)})
+        case.drained()
+        case.status_late_after_clear(start + 100, 0, CORE_READY)
+    case.clear_status()
+    case.check_status()
+
+    # core reset in mid-frame with the bit set, syncs on the reset's first edges
+    case.core_waits_host()
+    frame(syncs={40: (1500, 0)}, cut_at=100)
+    case.host_waits_core()
+    case.check_status()
+    case.core_waits_host()
+    release = case.core_releases + 1
+    case.sync_burst(1600, 0, 8)
+    case.core_reset(16)
+    case.host_op(H_WAIT_CORE_RESET, extra=release)
+    case.wait_core_ready()
+    case.read(STATUS, CORE_READY, mask=0x7D)
+    case.commit(width, height, 0, anchors)
+    case.core_waits_host()
+
+    # the same with the bit clear, syncs from the edge after the one that first sees rst_n low
+    case.sync(1200, 0)
+    case.idle(2)
+    frame(cut_at=100)
+    case.host_waits_core()
+    case.check_status()
+    case.core_waits_host()
+    release = case.core_releases + 1
+    case.sync_burst(1700, 0, 4, delay=1)
+    case.core_reset(16)
+    case.host_op(H_WAIT_CORE_RESET, extra=release)
+    case.wait_core_ready()
+    case.read(STATUS, CORE_READY, mask=0x7D)
+    case.host_idle(20)
+    case.check_status()
+    case.commit(width, height, 0, anchors)
+    case.core_waits_host()
+
+    # fabric reset alone: the bit stays and shows from the first read
+    case.sync(1200, 0)
+    case.idle(2)
+    frame(syncs={200: (1300, 0)})
+    case.drained()
+    case.check_status()
+    case.host_idle(2)
+    case.host_op(H_FABRIC_RESET, extra=(RESET_NOW << 8) | 2)
+    case.after_fabric_reset()
+    case.read(STATUS, CORE_READY | LATE_SYNC, mask=0x7D)
+    case.read(ID, ID_VALUE)
+    case.clear_status()
+    case.check_status()
+
+    case.read(ID, ID_VALUE)
+    return case
+
+
 # Core reset against an outside frame's first edges
 
 def reset_from_start(case, offset, length=16):
@@ -1630,8 +1936,9 @@
     """STATUS reads back to back whose CORE_READY and ANGLE_RANGE the bench judges against the
     timed reset and its frame's setting edge; the other sticky bits must read 0."""
     flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 23)
+    assert not case.late_sync()
     for _ in range(reads):
-        case.host_op(H_TRANSFER, flags, STATUS, 0, EARLY_SOF | LONG_FRAME | FRAMING, 0, 0)
+        case.host_op(H_TRANSFER, flags, STATUS, 0, EARLY_SOF | LONG_FRAME | FRAMING | LATE_SYNC, 0, 0)
 
 
 def reset_sweep(case, width, height, anchors, offsets, outside=3500):
@@ -1651,7 +1958,7 @@
         status_through_reset(case, 26)
         case.host_op(H_WAIT_CORE_RESET, extra=release)
         case.wait_core_ready()
-        case.read(STATUS, CORE_READY, mask=0x3F)
+        case.read(STATUS, CORE_READY, mask=0x7F)
         case.commit(width, height, 0, anchors)
         case.core_waits_host()
         case.send_frame(image(case.rng, width, height, offset + 2))
@@ -1696,6 +2003,9 @@
     case.commit(width, height, 0, [1200, 3400, 2000])
     case.core_waits_host()
     angle_range_round(case, width, height, outside=(1100, 0), inside=(2500, 1))
+
+    # LATE_SYNC from a sync on S+1
+    late_sync_round(case, width, height, in_time=(1500, 0), late=(3000, 0))
     return case
 
 
@@ -1714,9 +2024,49 @@
         case.idle(lead)
         case.send_frame(image(case.rng, width, height, lead))
         case.drained()
+        chain_status(case, (0, 0, 0))
+
+    # a sync on the edge two before S at copy 0 reaches copy 2 on S itself, still in time
+    case.core_waits_host()
+    case.sync_presented(700, 0, 2)
+    case.send_frame(image(case.rng, width, height, 6), strict=True)
+    case.drained()
+    chain_status(case, (0, 0, 0))
+
+    # a sync on the edge before S at copy 0 reaches copy 2 on S+1: copy 2 keeps the old values for
+    # that frame, takes the new ones from the next and alone sets LATE_SYNC
+    case.core_waits_host()
+    old = case.model.captured
+    case.sync_presented(900, 0, 3)
+    rows = image(case.rng, width, height, 7)
+    first = len(case.out)
+    case.send_frame(rows, strict=True)
+    late_rows = filter_frame(rows, width, height, case.model.bank, *old, case.model)
+    records = []
+    for r, row in enumerate(late_rows):
+        for k, value in enumerate(row):
+            word = (int(k == 0 and r == 0) << 31) | (int(k == 0) << 30) | value
+            records.append((2 << 56) | ((first + r * (width - 2) + k) << 32) | word)
+    assert len(records) == len(case.out) - first
+    assert any((record ^ out) & 0x3FFFFFFF for record, out in zip(records, case.out[first:])), \
+        "the late copy's frame must differ from copy 0's"
+    case.extra_files["late.hex"] = (16, records)
+    case.drained()
+    chain_status(case, (0, 0, LATE_SYNC))
+    case.send_frame(image(case.rng, width, height, 8))
+    case.drained()
+    case.clear_status()
+    chain_status(case, (0, 0, 0))
     return case
 
 
+def chain_status(case, late):
+    """STATUS of each copy of the chained row: CORE_READY, and LATE_SYNC as given per copy."""
+    for copy, bit in enumerate(late):
+        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 11) | (copy << 16)
+        case.host_op(H_POLL, flags, STATUS, CORE_READY | bit, 0x7D, 0, 400)
+
+
 def run_fourstate():
     case = Case("fourstate", 1414, "short four-state run: resets, tables, one frame, a command")
     case.resets()
@@ -1725,6 +2075,13 @@
     case.send_frame(image(case.rng, width, height, 1))
     case.drained()
     case.check_status()
+
+    # LATE_SYNC set by a sync in the frame's second row, then cleared
+    case.send_frame(image(case.rng, width, height, 2), hooks={width + 5: lambda: case.sync(120, 0)})
+    case.drained()
+    case.check_status()
+    case.clear_status()
+    case.check_status()
     return case
 
 
@@ -1742,6 +2099,7 @@
     "long_row": run_long_row,
     "gain_clamp": run_gain_clamp,
     "angle_range": run_angle_range,
+    "late_sync": run_late_sync,
     "random": run_random,
     "chain": run_chain,
     "fourstate": run_fourstate,
--- a/tests/mutants/czc_token_harness.sv
+++ b/tests/mutants/czc_token_harness.sv
@@ -72,6 +72,7 @@
   logic [1:0]   frame_bank;
   logic         frame_cut;
   logic [3:0]   frame_active;
+  logic         stream_in_frame;
   logic         event_early_sof;
   logic         event_long_frame;
   logic         event_framing;
--- a/tests/registers/czc_registers_tb.sv
+++ b/tests/registers/czc_registers_tb.sv
@@ -1,4 +1,4 @@
-// The bench of czc_tb with register-level checks of ANGLE_RANGE, for RTL only
+// The bench of czc_tb with register-level checks of ANGLE_RANGE and LATE_SYNC, for RTL only
 //
 // This is a top of its own because the sign-off bench may not reach inside the
 // design, and the netlist simulations keep none of these names. It hands the
@@ -22,6 +22,7 @@
   logic [11:0] sampled_anchor0;
   logic [11:0] sampled_anchor1;
   logic [11:0] sampled_anchor2;
+  logic        sampled_last;
 
   // the flag as the interface defines it
   logic        expected = 1'b0;
@@ -40,6 +41,13 @@
   int          request_edges = 0;
   bit          request_crossed_reset = 0;
 
+  // LATE_SYNC as the interface defines it: a sync on an edge E with S < E <= L, where S accepts a
+  // start of frame and L the frame's last input pixel or the start of frame that cuts it
+  logic        late_expected = 1'b0;
+  bit          late_window = 0;
+  bit          late_setting = 0;
+  bit          late_set_before = 0;
+
   // tallies
   longint      edges_checked = 0;
   int          setting_edges = 0;
@@ -49,6 +57,12 @@
   int          frames_cut = 0;
   int          resets_seen = 0;
   int          resets_with_flag = 0;
+  int          late_setting_edges = 0;
+  int          late_clears = 0;
+  int          late_clears_on_setting_edge = 0;
+  int          late_resets_with_flag = 0;
+  int          late_resets_after_set = 0;
+  int          late_syncs_in_reset = 0;
 
   function automatic bit outside(input logic [11:0] angle, input logic [1:0] select,
                                  input logic [11:0] anchor0, input logic [11:0] anchor1,
@@ -96,6 +110,8 @@
     sampled_anchor0 = bench.dut.u_command.cfg_anchor0;
     sampled_anchor1 = bench.dut.u_command.cfg_anchor1;
     sampled_anchor2 = bench.dut.u_command.cfg_anchor2;
+    sampled_last = bench.pix_in_valid && bench.pix_in_ready && !bench.pix_in_sof && bench.driver.presenting &&
+                   !bench.driver.presenting_junk && bench.driver.present_op[50];
     if (request_open)
       request_edges = request_edges + 1;
 
@@ -113,10 +129,22 @@
           $display("register level: ANGLE_RANGE set on clk edge %0d, cleared by the core reset on edge %0d (rst_n fell before edge %0d)",
                    set_edge, e, bench.driver.rst_fall_edge);
         end
+        if (expected_known && late_expected) begin
+          late_resets_with_flag = late_resets_with_flag + 1;
+          if (late_set_before)
+            late_resets_after_set = late_resets_after_set + 1;
+          $display("register level: LATE_SYNC cleared by the core reset on edge %0d (rst_n fell before edge %0d)%0s",
+                   e, bench.driver.rst_fall_edge, late_set_before ? ", set by a sync on the edge before" : "");
+        end
       end
+      if (sampled_sync === 1'b1)
+        late_syncs_in_reset = late_syncs_in_reset + 1;
       in_reset = 1;
       expected = 1'b0;
       expected_known = 1;
+      late_expected = 1'b0;
+      late_window = 0;
+      late_setting = 0;
       pending.delete();
       captured_angle = '0;
       captured_select = '0;
@@ -162,6 +190,26 @@
       else if (sampled_clear === 1'b1)
         expected = 1'b0;
 
+      // late sync: a set on the clear's edge wins
+      late_setting = sampled_sync === 1'b1 && late_window;
+      if (late_setting)
+        late_setting_edges = late_setting_edges + 1;
+      if (sampled_clear === 1'b1) begin
+        late_clears = late_clears + 1;
+        if (late_setting) begin
+          late_clears_on_setting_edge = late_clears_on_setting_edge + 1;
+          $display("register level: status clear taken on clk edge %0d, the edge of a late sync", e);
+        end
+      end
+      if (late_setting)
+        late_expected = 1'b1;
+      else if (sampled_clear === 1'b1)
+        late_expected = 1'b0;
+      if (sampled_start === 1'b1)
+        late_window = 1;
+      else if (sampled_last === 1'b1)
+        late_window = 0;
+
       // a sync counts for a start of frame on the same edge
       if (sampled_sync === 1'b1) begin
         captured_angle = sampled_angle;
@@ -187,7 +235,9 @@
       register_fail($sformatf("core reset unknown at clk edge %0d", e));
     end
 
-    // the register after the edge
+    late_set_before = sampled_rst === 1'b0 && late_setting;
+
+    // the registers after the edge
     #0.05;
     actual = bench.dut.u_command.sticky_angle_range;
     if (expected_known) begin
@@ -195,6 +245,11 @@
       if (actual !== expected)
         register_fail($sformatf("sticky_angle_range is %b after clk edge %0d, expected %b%0s%0s", actual, e, expected,
                                 setting ? " (setting edge)" : "", sampled_clear === 1'b1 ? " (clear taken)" : ""));
+      actual = bench.dut.u_command.sticky_late_sync;
+      if (actual !== late_expected)
+        register_fail($sformatf("sticky_late_sync is %b after clk edge %0d, expected %b%0s%0s%0s", actual, e, late_expected,
+                                sampled_sync === 1'b1 ? " (sync)" : "", late_window ? " (in a frame)" : "",
+                                sampled_clear === 1'b1 ? " (clear taken)" : ""));
     end
   end
 
@@ -202,6 +257,9 @@
     $display("register level: %0d clk edges checked, %0d setting edges, %0d clears taken (%0d on a setting edge, %0d timed from the request), %0d frames cut before judgement, %0d core resets (%0d with ANGLE_RANGE set)",
              edges_checked, setting_edges, clears_taken, clears_on_setting_edge, clears_timed, frames_cut,
              resets_seen, resets_with_flag);
+    $display("register level late sync: %0d setting edges, %0d clears taken (%0d on a setting edge), %0d core resets with LATE_SYNC set (%0d set on the edge before the reset acts), %0d syncs in reset",
+             late_setting_edges, late_clears, late_clears_on_setting_edge, late_resets_with_flag, late_resets_after_set,
+             late_syncs_in_reset);
   end
 
 endmodule
--- a/tests/registers/run.sh
+++ b/tests/registers/run.sh
@@ -1,8 +1,13 @@
 #!/bin/bash
-# Every run of both benches again, with register-level checks of ANGLE_RANGE on the RTL.
-# The angle_range run must take a status clear on a setting edge and reset the core with the bit set.
+# Every run of both benches again, with register-level checks of ANGLE_RANGE and LATE_SYNC on the
+# RTL. The angle_range run must take a status clear on a setting edge and reset the core with the bit
+# set, and the late_sync run the same for LATE_SYNC, with syncs while the core reset acts.
 set -eo pipefail
 cd "$(dirname "$0")/../.."
+
+# this copy sits in build/eco2/src, and its extra benches are in the ECO's sign-off configuration
+config=${CZC_SIGNOFF_CONFIG:-$(cd ../../.. && pwd)/signoff/czc_eco2.toml}
+[ -f "$config" ] || { echo "FAIL no sign-off configuration $config"; exit 1; }
 out=build/bench/registers
 mkdir -p $out
 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module czc_registers_tb \
@@ -10,13 +15,13 @@
   rtl/*.sv tests/models/*.sv tests/models/*.v tb/czc_tb_driver.sv tb/czc_tb.sv tests/registers/czc_registers_tb.sv \
   > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
 
-# the runs of design.json and of the second bench in signoff/czc.toml
+# the runs of design.json and of the extra benches
 runs=$(python3 -c '
-import json, tomllib
+import json, sys, tomllib
 runs = json.load(open("design.json"))["bench"]["plusargs"]
-for bench in tomllib.load(open("signoff/czc.toml", "rb"))["extra_bench"]:
+for bench in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"]:
     runs += bench["plusargs"]
-print("\n".join(runs))')
+print("\n".join(runs))' "$config")
 [ -n "$runs" ] || { echo "no runs found"; exit 1; }
 
 status=0
@@ -25,8 +30,9 @@
   log=$out/$name.log
   $out/obj/czc_registers_tb $arguments +period_ns=1 "$@" > $log 2>&1 || true
   summary=$(grep "^register level: [0-9]* clk edges checked" $log || true)
+  late=$(grep "^register level late sync: " $log || true)
   if grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log && echo "$summary" | grep -q "^register level: [1-9]"; then
-    echo "pass $name: ${summary#register level: }"
+    echo "pass $name: ${summary#register level: }; late sync: ${late#register level late sync: }"
   else
     echo "FAIL $name"
     grep "BENCH FAIL" $log | head -3
@@ -36,4 +42,9 @@
 
 grep -q "([1-9][0-9]* on a setting edge" $out/angle_range.log || { echo "FAIL angle_range: no clear taken on a setting edge"; status=1; }
 grep -q "([1-9][0-9]* with ANGLE_RANGE set)" $out/angle_range.log || { echo "FAIL angle_range: no core reset with the bit set"; status=1; }
+late=$(grep "^register level late sync: " $out/late_sync.log || true)
+echo "$late" | grep -q "([1-9][0-9]* on a setting edge)" || { echo "FAIL late_sync: no clear taken on a setting edge"; status=1; }
+echo "$late" | grep -q ", [1-9][0-9]* core resets with LATE_SYNC set ([1-9][0-9]* set on the edge before" \
+  || { echo "FAIL late_sync: no core reset with the bit set by a sync on the edge before"; status=1; }
+echo "$late" | grep -q ", [1-9][0-9]* syncs in reset$" || { echo "FAIL late_sync: no sync while the core reset acts"; status=1; }
 exit $status
