--- a/tb/czc_tb_driver.sv
+++ b/tb/czc_tb_driver.sv
@@ -68,6 +68,8 @@
   localparam logic [7:0] C_ROW_TALLY = 8'h0E;
   localparam logic [7:0] C_RESET_FROM_SOF = 8'h20;
   localparam logic [7:0] C_RESET_ARMED = 8'h21;
+  localparam logic [7:0] C_SYNC_PRESENTED = 8'h22;
+  localparam logic [7:0] C_SYNC_BURST = 8'h23;
   localparam logic [7:0] C_END = 8'hFF;
 
   // Host program operations
@@ -96,6 +98,7 @@
 
   // Settings
   string  test_name = "workload";
+  string  cases = "build/eco2/src/tests/cases/";
   real    clk_period = 1.0;
   real    hclk_period = 2.5;
   real    hclk_first_edge = 1.37;
@@ -255,6 +258,14 @@
   longint clear_take_edge = -1;
   bit     clear_rule_noted = 0;
 
+  // Chain syncs timed against the pixel stream or held over several edges
+  bit     sync_armed = 0;
+  int     sync_armed_presented = 0;
+  logic [13:0] sync_armed_value = 0;
+  int     sync_burst_delay = 0;
+  int     sync_burst_left = 0;
+  logic [13:0] sync_burst_value = 0;
+
   // Random numbers of the bench's own, so a simulator's seed does not move them
   function automatic logic [31:0] next_random();
     random_state = random_state ^ (random_state << 13);
@@ -329,6 +340,7 @@
   initial begin
     string path;
     int value;
+    int file;
     for (int i = 0; i < 256; i++) begin
       case_failures[i] = 0;
       case_outputs[i] = 0;
@@ -359,11 +371,20 @@
     if (random_state == 0)
       random_state = 32'h1;
     clk_drive_delay = clk_period / 10.0;
-    path = {"tests/cases/", test_name, "/core.hex"};
+
+    // The ECO 2 cases are generated in the patched copy. A bench run from the
+    // project's root finds them there, one run from the copy's root (the chain,
+    // register and four-state benches) under tests/cases.
+    file = $fopen({cases, test_name, "/core.hex"}, "r");
+    if (file == 0)
+      cases = "tests/cases/";
+    else
+      $fclose(file);
+    path = {cases, test_name, "/core.hex"};
     $readmemh(path, core_program);
-    path = {"tests/cases/", test_name, "/host.hex"};
+    path = {cases, test_name, "/host.hex"};
     $readmemh(path, host_program);
-    path = {"tests/cases/", test_name, "/out.hex"};
+    path = {cases, test_name, "/out.hex"};
     $readmemh(path, expected_out);
     out_total = -1;
     for (int i = 0; i < CORE_WORDS; i++) begin
@@ -373,11 +394,11 @@
       end
     end
     if (out_total < 0 || core_code(core_program[0]) == C_END)
-      fail($sformatf("no program in tests/cases/%0s", test_name));
+      fail($sformatf("no program in %0s%0s", cases, test_name));
     if (corrupt_index >= 0)
       expected_out[corrupt_index][0] = ~expected_out[corrupt_index][0];
-    $display("case %0s: clk %0.3f ns, hclk %0.3f ns, seed %0d, %0d outputs expected",
-             test_name, clk_period, hclk_period, seed, out_total);
+    $display("case %0s%0s: clk %0.3f ns, hclk %0.3f ns, seed %0d, %0d outputs expected",
+             cases, test_name, clk_period, hclk_period, seed, out_total);
   end
 
   // Clocks; each edge first records what it samples
@@ -500,6 +521,7 @@
     handle_input(e);
     chain_in_sync = 1'b0;
     core_execute();
+    drive_timed_sync();
     drive_sink();
     drive_chain();
     check_watchdog(e);
@@ -659,6 +681,9 @@
       end
       if (present_op[50])
         last_pixel_edge = e;
+      if (sync_armed)
+        fail($sformatf("pixel %0d accepted at edge %0d, on its presented edge %0d, before the sync planned for its presented edge %0d",
+                       pixel_ordinal, e, present_count, sync_armed_presented));
       accept_edge[pixel_ordinal] = e;
       pixel_ordinal = pixel_ordinal + 1;
       count_tokens();
@@ -842,6 +867,20 @@
         C_RESET_ARMED: begin
           break;
         end
+        C_SYNC_PRESENTED: begin
+          // on the given presented edge of the next pixel
+          sync_armed = 1;
+          sync_armed_presented = int'(op[23:16]);
+          sync_armed_value = op[13:0];
+          core_pc = core_pc + 1;
+        end
+        C_SYNC_BURST: begin
+          // on each of the given number of edges after the delay, core reset or not
+          sync_burst_delay = int'(op[31:24]);
+          sync_burst_left = int'(op[23:16]);
+          sync_burst_value = op[13:0];
+          core_pc = core_pc + 1;
+        end
         C_END: begin
           core_done = 1;
           progress_stamp = progress_stamp + 1;
@@ -887,6 +926,23 @@
     endcase
   endtask
 
+  task automatic drive_timed_sync();
+    if (sync_burst_delay > 0)
+      sync_burst_delay = sync_burst_delay - 1;
+    else if (sync_burst_left > 0) begin
+      chain_in_sync = 1'b1;
+      chain_in_angle = sync_burst_value[11:0];
+      chain_in_slot = sync_burst_value[13:12];
+      sync_burst_left = sync_burst_left - 1;
+    end
+    if (sync_armed && presenting && !presenting_junk && present_count == sync_armed_presented - 1) begin
+      chain_in_sync = 1'b1;
+      chain_in_angle = sync_armed_value[11:0];
+      chain_in_slot = sync_armed_value[13:12];
+      sync_armed = 0;
+    end
+  endtask
+
   // Between syncs the chain inputs carry values the block must ignore
   task automatic drive_chain();
     logic [31:0] value;
@@ -1208,6 +1264,7 @@
     logic [31:0] expected_data;
     logic [31:0] expected_mask;
     int range_bit;
+    int late_bit;
     logic [1:0] sweep_bits;
     logic [1:0] sweep_known;
     flags = host_flags(dph_op);
@@ -1240,6 +1297,13 @@
     end
     if (flags[20])
       clear_rule_at_take_edge(dph_op);
+    if (flags[15] || flags[7]) begin
+      late_sync_expected(dph_op, late_bit);
+      if (late_bit < 0)
+        expected_mask[6] = 1'b0;
+      else
+        expected_data[6] = late_bit[0];
+    end
     // a table word read back after a remembered command: the old word (alternative) if that
     // command was refused
     if (flags[22] && remembered_response != RESP_OKAY)
@@ -1651,4 +1715,56 @@
                      s_hrdata[5], clear_take_edge, set_edge, value));
   endtask
 
+  // ---------------------------------------------------------------------
+  // Late sync flag
+  // ---------------------------------------------------------------------
+
+  // LATE_SYNC of a STATUS read, from the clk edge of a late sync: the accept
+  // edge of the pixel in host_extra[31:8] plus the signed offset in bits 7:0.
+  // With flag 15 the read must show the bit (data) from the fourth hclk edge
+  // after that edge on, and the value before (alternative) up to the second.
+  // With flag 7 it follows the order of that edge and the last command, a
+  // status clear: set when the sync comes on the clear's take edge or later.
+  // The take edge is exact where a register-level monitor reports it, and
+  // otherwise the third or fourth clk edge after the hclk edge that ends the
+  // command's data phase. -1: either.
+  task automatic late_sync_expected(input logic [191:0] op, output int value);
+    logic [23:0] flags;
+    longint accepted;
+    longint set_edge;
+    longint edges;
+    longint address_edge;
+    logic [31:0] extra;
+    logic [31:0] new_word;
+    logic [31:0] old_word;
+    flags = host_flags(op);
+    extra = host_extra(op);
+    new_word = host_data(op);
+    old_word = host_alternative(op);
+    accepted = accept_edge[extra >> 8];
+    set_edge = accepted + longint'($signed(extra[7:0]));
+    if (flags[15]) begin
+      edges = accepted < 0 ? 0 : hclk_edges_after(set_edge, dph_address_time);
+      value = edges >= 4 ? int'(new_word[6]) : edges == 3 ? -1 : int'(old_word[6]);
+      if (verbose != 0)
+        $display("LATE_SYNC set on clk edge %0d, read %0d hclk edges after: expected %0d", set_edge, edges, value);
+    end
+    else begin
+      if (accepted < 0)
+        fail($sformatf("STATUS read (host op %0d) before its late sync", dph_index));
+      address_edge = longint'($floor((command_address_time + hclk_period - clk_period / 2.0) / clk_period)) + 1;
+      if (clear_take_edge >= 0) begin
+        value = set_edge >= clear_take_edge;
+        $display("LATE_SYNC set on clk edge %0d, clear taken on edge %0d (%0d after the request): read %0d, expected %0d",
+                 set_edge, clear_take_edge, clear_take_edge - address_edge, s_hrdata[6], value);
+      end
+      else begin
+        edges = set_edge - address_edge;
+        value = edges < 3 ? 0 : edges > 3 ? 1 : -1;
+        $display("LATE_SYNC set on clk edge %0d, %0d after the clear's data phase: read %0d, expected %0s",
+                 set_edge, edges, s_hrdata[6], value < 0 ? "either" : value == 0 ? "0" : "1");
+      end
+    end
+  endtask
+
 endmodule
