--- a/tb/czc_tb_driver.sv
+++ b/tb/czc_tb_driver.sv
@@ -70,6 +70,7 @@
   localparam logic [7:0] C_RESET_ARMED = 8'h21;
   localparam logic [7:0] C_SYNC_PRESENTED = 8'h22;
   localparam logic [7:0] C_SYNC_BURST = 8'h23;
+  localparam logic [7:0] C_SOF_AT_MARK = 8'h24;
   localparam logic [7:0] C_END = 8'hFF;
 
   // Host program operations
@@ -98,7 +99,7 @@
 
   // Settings
   string  test_name = "workload";
-  string  cases = "build/eco2/src/tests/cases/";
+  string  cases = "build/eco3/src/tests/cases/";
   real    clk_period = 1.0;
   real    hclk_period = 2.5;
   real    hclk_first_edge = 1.37;
@@ -209,6 +210,7 @@
   int     host_pc = 0;
   bit     host_done = 0;
   int     host_mark = 0;
+  real    host_mark_time = 0.0;
   bit     aph_valid = 0;
   logic [191:0] aph_op = 0;
   int     aph_index = 0;
@@ -258,6 +260,18 @@
   longint clear_take_edge = -1;
   bit     clear_rule_noted = 0;
 
+  // Table writes timed against a start of frame, counted by kind: the take
+  // edge of the last command where a register-level monitor reports it
+  // (-1: not observed), the writes, the takes known to be on the start edge
+  // and those that may be
+  longint command_take_edge = -1;
+  bit     timed_exact = 0;
+  bit     sof_timed = 0;
+  longint sof_present_edge = 0;
+  int     timed_writes [0:63];
+  int     timed_on_start [0:63];
+  int     timed_maybe_start [0:63];
+
   // Chain syncs timed against the pixel stream or held over several edges
   bit     sync_armed = 0;
   int     sync_armed_presented = 0;
@@ -345,6 +359,11 @@
       case_failures[i] = 0;
       case_outputs[i] = 0;
     end
+    for (int i = 0; i < 64; i++) begin
+      timed_writes[i] = 0;
+      timed_on_start[i] = 0;
+      timed_maybe_start[i] = 0;
+    end
     for (int i = 0; i < CORE_WORDS; i++)
       core_program[i] = {C_END, 56'd0};
     for (int i = 0; i < HOST_WORDS; i++)
@@ -372,7 +391,7 @@
       random_state = 32'h1;
     clk_drive_delay = clk_period / 10.0;
 
-    // The ECO 2 cases are generated in the patched copy. A bench run from the
+    // The ECO 3 cases are generated in the patched copy. A bench run from the
     // project's root finds them there, one run from the copy's root (the chain,
     // register and four-state benches) under tests/cases.
     file = $fopen({cases, test_name, "/core.hex"}, "r");
@@ -881,6 +900,26 @@
           sync_burst_value = op[13:0];
           core_pc = core_pc + 1;
         end
+        C_SOF_AT_MARK: begin
+          // The host issues a command on the hclk edge after its mark, and the
+          // core takes it on the third clk edge after the next one, the edge
+          // that raises the request (A + 3). The next pixel, a strict start of
+          // frame, is presented so that it is accepted on A + 3 - offset.
+          if (host_mark < int'(op[31:0]))
+            break;
+          if (!sof_timed) begin
+            sof_timed = 1;
+            sof_present_edge = longint'($floor((host_mark_time + 2.0 * hclk_period - clk_period / 2.0) / clk_period))
+                               + 1 + 3 - longint'($signed(op[39:32])) - 4;
+            if (sof_present_edge < clk_edge)
+              fail($sformatf("core op %0d: a start of frame for offset %0d should have been presented at edge %0d",
+                             core_pc, $signed(op[39:32]), sof_present_edge));
+          end
+          if (clk_edge < sof_present_edge)
+            break;
+          sof_timed = 0;
+          core_pc = core_pc + 1;
+        end
         C_END: begin
           core_done = 1;
           progress_stamp = progress_stamp + 1;
@@ -1064,6 +1103,7 @@
         fail($sformatf("no window or no drained output at row %0d or later was compared", tally_from_row));
     end
     report_reset_sweeps();
+    report_timed_writes();
     if (keep_going != 0) begin
       passed = 0;
       failed_cases = 0;
@@ -1237,6 +1277,11 @@
       if (flags[14]) begin
         command_event_count = command_event_count + 1;
         command_address_time = $realtime - hclk_drive_delay;
+        command_take_edge = -1;
+        if ((host_addr(aph_op) >> 31) != 0 && (command_address_time - host_mark_time - hclk_period > 0.001 ||
+                                      command_address_time - host_mark_time - hclk_period < -0.001))
+          fail($sformatf("timed command (host op %0d) at %0.3f ns, not one hclk edge after its mark at %0.3f ns",
+                         aph_index, command_address_time, host_mark_time));
       end
       dph_address_time = $realtime - hclk_drive_delay;
       dph_valid = 1;
@@ -1346,6 +1391,8 @@
     end
     if (flags[18])
       remembered_response = response;
+    if (flags[14] && (host_addr(dph_op) >> 31) != 0)
+      timed_write_check(dph_op, response);
     if (flags[11] && !flags[5] && response == RESP_OKAY) begin
       alternative_ok = flags[12] || (flags[13] && remembered_response != RESP_OKAY);
       if (!data_ok && !(alternative_ok && ((s_hrdata ^ host_alternative(dph_op)) & host_mask(dph_op)) === 32'd0))
@@ -1438,6 +1485,7 @@
           if (dph_valid || poll_busy)
             break;
           host_mark = int'(host_extra(op));
+          host_mark_time = $realtime - hclk_drive_delay;
           host_pc = host_pc + 1;
           progress_stamp = progress_stamp + 1;
         end
@@ -1767,4 +1815,88 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------
+  // Table writes on a start-of-frame edge
+  // ---------------------------------------------------------------------
+
+  // A table write command (address bit 31) timed against the start of frame
+  // of pixel host_extra[31:8], whose accept edge is E. With address bit 30
+  // the starting frame uses the part: a write taken before E is performed and
+  // one taken on E or later is refused. A free part is written whatever the
+  // take edge, since no other frame is active. Bits 29:24 name the kind of
+  // write for the tallies. The take edge is exact where a register-level
+  // monitor reports it, and otherwise the third or fourth clk edge after the
+  // hclk edge that raised the request.
+  task automatic timed_write_check(input logic [191:0] op, input int response);
+    logic [31:0] addr;
+    int kind;
+    bit uses;
+    longint start_edge;
+    longint address_edge;
+    longint first_take;
+    longint last_take;
+    int expected;
+    bit on_start;
+    bit maybe_start;
+    addr = host_addr(op);
+    kind = int'(addr[29:24]);
+    uses = addr[30];
+    start_edge = accept_edge[host_extra(op) >> 8];
+    if (start_edge < 0) begin
+      fail($sformatf("timed table write (host op %0d) answered before its start of frame was accepted", dph_index));
+      return;
+    end
+    address_edge = longint'($floor((command_address_time + hclk_period - clk_period / 2.0) / clk_period)) + 1;
+    first_take = address_edge + 3;
+    last_take = address_edge + 4;
+    if (command_take_edge >= 0) begin
+      if (command_take_edge < first_take || command_take_edge > last_take)
+        fail($sformatf("table write taken on clk edge %0d, %0d edges after the hclk edge that raised it (edge %0d)",
+                       command_take_edge, command_take_edge - address_edge, address_edge));
+      first_take = command_take_edge;
+      last_take = command_take_edge;
+      timed_exact = 1;
+    end
+
+    if (!uses || last_take < start_edge)
+      expected = RESP_OKAY;
+    else if (first_take >= start_edge)
+      expected = RESP_ERROR;
+    else
+      expected = -1;
+    on_start = (first_take == start_edge && last_take == start_edge)
+               || (uses && response == RESP_ERROR && last_take == start_edge);
+    maybe_start = first_take <= start_edge && last_take >= start_edge;
+    timed_writes[kind] = timed_writes[kind] + 1;
+    if (on_start)
+      timed_on_start[kind] = timed_on_start[kind] + 1;
+    if (maybe_start)
+      timed_maybe_start[kind] = timed_maybe_start[kind] + 1;
+    $display("timed write kind %0d (%0s part): start of frame on clk edge %0d, take on edge %0d%0s (E%0s%0d): %0s, expected %0s",
+             kind, uses ? "used" : "free", start_edge, first_take,
+             last_take == first_take ? "" : $sformatf(" or %0d", last_take),
+             first_take >= start_edge ? "+" : "-", first_take >= start_edge ? first_take - start_edge : start_edge - first_take,
+             response == RESP_ERROR ? "ERROR" : "OKAY",
+             expected == RESP_OKAY ? "OKAY" : expected == RESP_ERROR ? "ERROR" : "either");
+    if (expected >= 0 && response != expected)
+      fail($sformatf("table write (host op %0d, kind %0d) taken on clk edge %0d, start of frame on edge %0d: got %0s, expected %0s",
+                     dph_index, kind, first_take, start_edge, response == RESP_ERROR ? "ERROR" : "OKAY",
+                     expected == RESP_ERROR ? "ERROR" : "OKAY"));
+  endtask
+
+  // Every kind of timed write must have been taken on its start edge at least
+  // once: exactly so where the take edge is observed, and possibly so at the
+  // ports
+  task automatic report_timed_writes();
+    for (int kind = 0; kind < 64; kind++) begin
+      if (timed_writes[kind] == 0)
+        continue;
+      $display("timed writes kind %0d: %0d writes, take on the start edge in %0d %0s, possible in %0d",
+               kind, timed_writes[kind], timed_on_start[kind], timed_exact ? "(take edges exact)" : "(known at the ports)",
+               timed_maybe_start[kind]);
+      if (timed_exact ? timed_on_start[kind] == 0 : timed_maybe_start[kind] == 0)
+        fail($sformatf("no timed write of kind %0d was taken on its start edge", kind));
+    end
+  endtask
+
 endmodule
