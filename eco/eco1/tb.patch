--- a/tb/czc_tb_driver.sv
+++ b/tb/czc_tb_driver.sv
@@ -94,6 +94,7 @@
 
   // Settings
   string  test_name = "workload";
+  string  cases = "build/eco1/src/tests/cases/";
   real    clk_period = 1.0;
   real    hclk_period = 2.5;
   real    hclk_first_edge = 1.37;
@@ -232,6 +233,11 @@
   longint transfers_done = 0;
   longint command_waits_max = 0;
 
+  // Times of the hclk edges that end the current address phase and the last
+  // command's address phase
+  real    dph_address_time = 0.0;
+  real    command_address_time = -1.0;
+
   // Random numbers of the bench's own, so a simulator's seed does not move them
   function automatic logic [31:0] next_random();
     random_state = random_state ^ (random_state << 13);
@@ -306,6 +312,7 @@
   initial begin
     string path;
     int value;
+    int file;
     for (int i = 0; i < 256; i++) begin
       case_failures[i] = 0;
       case_outputs[i] = 0;
@@ -336,11 +343,20 @@
     if (random_state == 0)
       random_state = 32'h1;
     clk_drive_delay = clk_period / 10.0;
-    path = {"tests/cases/", test_name, "/core.hex"};
+
+    // The ECO 1 cases are generated in the patched copy. A bench run from the
+    // project's root finds them there, one run from the copy's root (the chain
+    // and four-state benches) under tests/cases.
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
@@ -350,11 +366,11 @@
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
@@ -1147,8 +1163,11 @@
     // address phase
     if (aph_valid && s_hready) begin
       flags = host_flags(aph_op);
-      if (flags[14])
+      if (flags[14]) begin
         command_event_count = command_event_count + 1;
+        command_address_time = $realtime - hclk_drive_delay;
+      end
+      dph_address_time = $realtime - hclk_drive_delay;
       dph_valid = 1;
       dph_op = aph_op;
       dph_index = aph_index;
@@ -1171,6 +1190,9 @@
     int expected;
     bit alternative_ok;
     bit data_ok;
+    logic [31:0] expected_data;
+    logic [31:0] expected_mask;
+    int range_bit;
     flags = host_flags(dph_op);
     transfers_done = transfers_done + 1;
     progress_stamp = progress_stamp + 1;
@@ -1183,7 +1205,16 @@
                $realtime, dph_index, flags[5] ? "write" : "read", host_addr(dph_op), flags[2:0], flags[4:3],
                flags[5] ? dph_wdata : host_data(dph_op), response == RESP_ERROR ? "ERROR" : "OKAY",
                s_hrdata, dph_waits);
-    data_ok = ((s_hrdata ^ host_data(dph_op)) & host_mask(dph_op)) === 32'd0;
+    expected_data = host_data(dph_op);
+    expected_mask = host_mask(dph_op);
+    if (flags[19] || flags[20] || flags[21]) begin
+      angle_range_expected(dph_op, range_bit);
+      if (range_bit < 0)
+        expected_mask[5] = 1'b0;
+      else
+        expected_data[5] = range_bit[0];
+    end
+    data_ok = ((s_hrdata ^ expected_data) & expected_mask) === 32'd0;
 
     if (host_code(dph_op) == H_POLL) begin
       poll_busy = 0;
@@ -1225,11 +1256,59 @@
       alternative_ok = flags[12] || (flags[13] && remembered_response != RESP_OKAY);
       if (!data_ok && !(alternative_ok && ((s_hrdata ^ host_alternative(dph_op)) & host_mask(dph_op)) === 32'd0))
         fail($sformatf("read of %h (host op %0d): got %h, expected %h under mask %h%0s",
-                       host_addr(dph_op), dph_index, s_hrdata, host_data(dph_op), host_mask(dph_op),
+                       host_addr(dph_op), dph_index, s_hrdata, expected_data, expected_mask,
                        alternative_ok ? $sformatf(" or %h", host_alternative(dph_op)) : ""));
     end
   endtask
 
+  // ANGLE_RANGE of a STATUS read of a frame that sets it. The core sets the bit
+  // on the fourth clk edge after the frame's start of frame is accepted. With
+  // flag 19 the read must show it from the fourth hclk edge after that edge on,
+  // and the value before (alternative) up to the second. With flag 20 it
+  // follows the order of that edge and the last command, a status clear, which
+  // the core takes on the third or fourth clk edge after the hclk edge that
+  // ends the command's data phase. With flag 21 the frame is cut by the
+  // next pixel, a start of frame, and sets it only if that pixel is accepted
+  // three or more clk edges after its own. -1: either.
+  task automatic angle_range_expected(input logic [191:0] op, output int value);
+    logic [23:0] flags;
+    longint start_edge;
+    real set_time;
+    longint edges;
+    longint address_edge;
+    logic [31:0] new_word;
+    logic [31:0] old_word;
+    flags = host_flags(op);
+    new_word = host_data(op);
+    old_word = host_alternative(op);
+    start_edge = accept_edge[host_extra(op) >> 8];
+    set_time = 0.0001 + clk_period / 2.0 + real'(start_edge + 3) * clk_period;
+    if (flags[21]) begin
+      edges = accept_edge[(host_extra(op) >> 8) + 1] - start_edge;
+      value = start_edge < 0 || edges < 0 ? -1 : edges >= 3 ? 1 : 0;
+      $display("ANGLE_RANGE of a frame cut %0d clk edges after its start: read %0d, expected %0d",
+               edges, s_hrdata[5], value);
+    end
+    else if (flags[19]) begin
+      edges = 0;
+      if (start_edge >= 0 && dph_address_time > set_time)
+        edges = longint'($floor((dph_address_time - set_time) / hclk_period)) + 1;
+      value = edges >= 4 ? int'(new_word[5]) : edges == 3 ? -1 : int'(old_word[5]);
+      if (verbose != 0)
+        $display("ANGLE_RANGE set at %0.1f ns, read's address phase at %0.1f ns, hclk edge %0d after: expected %0d",
+                 set_time, dph_address_time, edges, value);
+    end
+    else begin
+      if (start_edge < 0)
+        fail($sformatf("STATUS read (host op %0d) before its frame started", dph_index));
+      address_edge = longint'($floor((command_address_time + hclk_period - clk_period / 2.0) / clk_period)) + 1;
+      edges = start_edge + 4 - address_edge;
+      value = edges < 3 ? 0 : edges > 3 ? 1 : -1;
+      $display("ANGLE_RANGE set at %0.1f ns, clk edge %0d after the clear's data phase (%0.1f ns): read %0d, expected %0s",
+               set_time, edges, command_address_time, s_hrdata[5], value < 0 ? "either" : value == 0 ? "0" : "1");
+    end
+  endtask
+
   task automatic host_fetch();
     logic [191:0] op;
     int guard;
