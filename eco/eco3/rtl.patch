--- a/rtl/czc_fabric.sv
+++ b/rtl/czc_fabric.sv
@@ -360,9 +360,12 @@
   end
 
   // command holding registers
-  // No reset, and no load while hresetn is low: the core may still be
-  // finishing the last command from them after a fabric reset.
-  assign hold_enable = hold_load & ~hrst;
+  // No reset, so the core can finish the last command from them after a
+  // fabric reset. The load leaves hresetn out: an assertion close to the edge
+  // that raises command_request must not block the load, or pass it to only
+  // some registers, while the request still rises. hold_load needs an idle
+  // core, so no command is using them then.
+  assign hold_enable = hold_load;
 
   czc_clock_gate u_hold_gate (
     .clk        (hclk),
--- a/rtl/czc_gain_builder.sv
+++ b/rtl/czc_gain_builder.sv
@@ -163,13 +163,16 @@
   );
 
   // slots in use
-  // A frame starting in this cycle counts with the pair it is taking.
+  // A frame starting in this cycle counts with the pair it is taking. Its
+  // record still holds the pair of the last frame of that id, so that record
+  // is left out although frame_active is already set.
   always_comb begin
     for (int slot = 0; slot < 3; slot++) begin
       slot_in_use[slot] = frame_start & ((start_slot0 == slot[1:0]) | (start_slot1 == slot[1:0]));
       for (int id = 0; id < 4; id++)
         slot_in_use[slot] = slot_in_use[slot]
-                          | (frame_active[id] & ((slot0[id] == slot[1:0]) | (slot1[id] == slot[1:0])));
+                          | (frame_active[id] & ~(frame_start & (frame_id == id[1:0]))
+                             & ((slot0[id] == slot[1:0]) | (slot1[id] == slot[1:0])));
     end
   end
 
