--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -34,7 +34,7 @@
 C_PIXEL, C_IDLE, C_MARK, C_WAIT_HOST, C_WAIT_OUT, C_SYNC = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
 C_RESET, C_RESET_AT_COMMAND, C_SINK, C_GAPS, C_THROUGHPUT, C_BOTH_RESETS = 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C
 C_DRAIN_RULE, C_ROW_TALLY = 0x0D, 0x0E
-C_RESET_FROM_SOF, C_RESET_ARMED, C_SYNC_PRESENTED, C_SYNC_BURST = 0x20, 0x21, 0x22, 0x23
+C_RESET_FROM_SOF, C_RESET_ARMED, C_SYNC_PRESENTED, C_SYNC_BURST, C_SOF_AT_MARK = 0x20, 0x21, 0x22, 0x23, 0x24
 C_END = 0xFF
 
 # Host program operations
@@ -2060,6 +2060,110 @@
     return case
 
 
+# Table writes on a start-of-frame edge
+
+def write_at_start(case, table, addr, word, offset, kind):
+    """A table write that meets the start of the next frame, with a read back. The host marks one hclk
+    edge before the command's address phase, and from the mark the core times the frame's strict start
+    of frame so that the command is taken the given number of clk edges after the edge that accepts
+    it. The part is free unless that frame uses it, since the frames before have drained. The bench
+    judges a used part's answer by the take edge, and the word is known again once the frame has
+    drained."""
+    assert not case.frames, "a timed write needs every frame drained"
+    if table == KERNEL_STORE:
+        uses = addr >> 4 == case.model.bank
+    else:
+        uses = addr // 80 in slot_pair(case.model.captured[1])
+    old = case.model.read_table(table, addr)
+    case.stage(word)
+    case.set_register(TABLE_ADDR, (table << 8) | addr)
+    mark = case.host_mark()
+    case.transfer(COMMAND | (1 << 31) | (int(uses) << 30) | (kind << 24), True, TABLE_WRITE,
+                  response=EITHER if uses else OKAY, zero_wait=False, command=True, remember=True,
+                  other_waits=case.ordinal << 8)
+    case.commands += case.copies
+    if not uses:
+        assert case.model.write_table(table, addr, word)
+    case.command(TABLE_READ, OKAY)
+    for i in range(8):
+        case.read(STAGING + 4 * i, (word >> (32 * i)) & 0xFFFFFFFF, alternative=(old >> (32 * i)) & 0xFFFFFFFF,
+                  alternative_unless_okay=uses)
+    case.core_op(C_SOF_AT_MARK, ((offset & 0xFF) << 32) | mark)
+    return uses
+
+
+def run_start_edge():
+    case = Case("start_edge", 1818, "table writes taken around a frame's start edge, the frame id's last pair and bank elsewhere")
+    case.resets()
+    width, height = 128, 2
+    anchors = [100, 1100, 2100]
+    angle = 1500
+    standard_setup(case, width, height, seam_zones(), banks=(0, 1), slots=(0, 1, 2), anchors=anchors, angle=angle,
+                   select=1)
+    case.read(ID, ID_VALUE)
+    offsets = range(-3, 3)
+    number = 0
+
+    def frame(table, addr, word, offset, kind):
+        nonlocal number
+        number += 1
+        uses = write_at_start(case, table, addr, word, offset, kind)
+        case.send_frame(image(case.rng, width, height, number), strict_sof=True)
+        case.drained()
+        if uses:
+            case.table_write(table, addr, word)
+
+    def blanking(select, bank):
+        if case.model.bank != bank:
+            case.commit(width, height, bank, anchors)
+        case.core_waits_host()
+        case.sync(angle, select)
+        case.idle(2)
+
+    # Frame X on select 1 (slots 1 and 2) and bank 0, then three frames and Y on select 3 (slot 0
+    # alone). Y takes X's frame id, whose record still holds slots 1 and 2 (and bank 0) on Y's start
+    # edge. Kinds 0 to 2 write a part that only X's record holds, in Y's start: slot 1 (word 80, grid
+    # row 0), slot 2, and bank 0 with Y on bank 1. X itself meets the record of a select-3 frame and
+    # writes slot 0 (kind 3), and the middle frames write the slot and bank they use (kinds 4 and 5).
+    free_words = {
+        0: (LUMINANCE_MAP, 80, lambda: luminance_slot(case.rng, 1, rows=1)[0]),
+        1: (LUMINANCE_MAP, 160, lambda: luminance_slot(case.rng, 2, rows=1)[0]),
+        2: (KERNEL_STORE, 1, lambda: kernel_bank(case.rng, 0)[1]),
+    }
+    used = 0
+    for offset in offsets:
+        for kind, (table, addr, word) in free_words.items():
+            middle_bank = 1 if table == KERNEL_STORE else 0
+            blanking(1, 0)
+            frame(LUMINANCE_MAP, 0, luminance_slot(case.rng, 0, rows=1)[0], offset, 3)
+            blanking(3, middle_bank)
+            for middle in range(3):
+                used += 1
+                if middle == 1:
+                    frame(KERNEL_STORE, 16 * middle_bank + 15, kernel_bank(case.rng, middle_bank)[15], offset, 5)
+                else:
+                    frame(LUMINANCE_MAP, 20 + used % 60, case.rng.getrandbits(256), offset, 4)
+            frame(table, addr, word(), offset, kind)
+
+    # after a core reset every record holds slots 0 and 0, so the first frame of each id on select 1
+    # meets them: a write to slot 0 on its start edge (kind 6)
+    for sweep in (offsets[:4], offsets[2:]):
+        case.drained()
+        case.host_waits_core()
+        release = case.core_releases + 1
+        case.core_reset(16)
+        case.host_op(H_WAIT_CORE_RESET, extra=release)
+        case.wait_core_ready()
+        case.commit(width, height, 0, anchors)
+        case.core_waits_host()
+        case.sync(angle, 1)
+        case.idle(2)
+        for offset in sweep:
+            frame(LUMINANCE_MAP, 1, luminance_slot(case.rng, 0, rows=1)[1], offset, 6)
+    case.check_status()
+    return case
+
+
 def chain_status(case, late):
     """STATUS of each copy of the chained row: CORE_READY, and LATE_SYNC as given per copy."""
     for copy, bit in enumerate(late):
@@ -2100,6 +2204,7 @@
     "gain_clamp": run_gain_clamp,
     "angle_range": run_angle_range,
     "late_sync": run_late_sync,
+    "start_edge": run_start_edge,
     "random": run_random,
     "chain": run_chain,
     "fourstate": run_fourstate,
--- a/tests/registers/czc_registers_tb.sv
+++ b/tests/registers/czc_registers_tb.sv
@@ -2,8 +2,9 @@
 //
 // This is a top of its own because the sign-off bench may not reach inside the
 // design, and the netlist simulations keep none of these names. It hands the
-// clear's take edge to the driver, which then judges the reads after a clear
-// exactly; under czc_tb alone those reads are judged at the ports.
+// clear's take edge and every command's take edge to the driver, which then
+// judges the reads after a clear and the table writes on a start-of-frame edge
+// exactly; under czc_tb alone those are judged at the ports.
 `timescale 1ns/1ps
 
 module czc_registers_tb;
@@ -182,8 +183,10 @@
                                     e, request_edges));
         end
       end
-      if (bench.dut.u_command.take === 1'b1)
+      if (bench.dut.u_command.take === 1'b1) begin
         request_open = 0;
+        bench.driver.command_take_edge = e;
+      end
 
       if (setting)
         expected = 1'b1;
--- a/tests/registers/run.sh
+++ b/tests/registers/run.sh
@@ -1,12 +1,13 @@
 #!/bin/bash
 # Every run of both benches again, with register-level checks of ANGLE_RANGE and LATE_SYNC on the
 # RTL. The angle_range run must take a status clear on a setting edge and reset the core with the bit
-# set, and the late_sync run the same for LATE_SYNC, with syncs while the core reset acts.
+# set, and the late_sync run the same for LATE_SYNC, with syncs while the core reset acts. The
+# start_edge run must judge its table writes by the take edges that this bench reports.
 set -eo pipefail
 cd "$(dirname "$0")/../.."
 
-# this copy sits in build/eco2/src, and its extra benches are in the ECO's sign-off configuration
-config=${CZC_SIGNOFF_CONFIG:-$(cd ../../.. && pwd)/signoff/czc_eco2.toml}
+# this copy sits in build/eco3/src, and its extra benches are in the ECO's sign-off configuration
+config=${CZC_SIGNOFF_CONFIG:-$(cd ../../.. && pwd)/signoff/czc_eco3.toml}
 [ -f "$config" ] || { echo "FAIL no sign-off configuration $config"; exit 1; }
 out=build/bench/registers
 mkdir -p $out
@@ -47,4 +48,6 @@
 echo "$late" | grep -q ", [1-9][0-9]* core resets with LATE_SYNC set ([1-9][0-9]* set on the edge before" \
   || { echo "FAIL late_sync: no core reset with the bit set by a sync on the edge before"; status=1; }
 echo "$late" | grep -q ", [1-9][0-9]* syncs in reset$" || { echo "FAIL late_sync: no sync while the core reset acts"; status=1; }
+grep -q "^timed writes kind [0-9]*: .*(take edges exact)" $out/start_edge.log \
+  || { echo "FAIL start_edge: the table writes were not judged by their take edges"; status=1; }
 exit $status
