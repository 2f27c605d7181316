diff -ru a/rtl/czc.sv b/rtl/czc.sv
--- a/rtl/czc.sv	2026-12-26 05:15:55.432558589 +0000
+++ b/rtl/czc.sv	2026-12-26 05:16:09.279470088 +0000
@@ -89,7 +89,7 @@
   logic [11:0]  hold_anchor2;
   logic         answer_error;
   logic [255:0] answer_rdata;
-  logic [4:0]   core_status;
+  logic [5:0]   core_status;
 
   czc_fabric u_fabric (
     .hclk               (hclk),
@@ -152,6 +152,7 @@
   logic         event_early_sof;
   logic         event_long_frame;
   logic         event_framing;
+  logic         event_angle_range;
   logic [3:0]   frame_active;
 
   czc_command u_command (
@@ -202,6 +203,7 @@
     .event_early_sof    (event_early_sof),
     .event_long_frame   (event_long_frame),
     .event_framing      (event_framing),
+    .event_angle_range  (event_angle_range),
     .frame_active       (frame_active),
     .core_status        (core_status)
   );
@@ -487,6 +489,7 @@
     .captured_anchor0     (captured_anchor0),
     .captured_anchor1     (captured_anchor1),
     .captured_anchor2     (captured_anchor2),
+    .angle_out_of_range   (event_angle_range),
     .gain_request         (gain_request),
     .gain_request_row     (gain_request_row),
     .gain_request_buffer  (gain_request_buffer),
diff -ru a/rtl/czc_angle_divider.sv b/rtl/czc_angle_divider.sv
--- a/rtl/czc_angle_divider.sv	2026-12-26 05:15:55.432645598 +0000
+++ b/rtl/czc_angle_divider.sv	2026-12-26 05:15:55.559252039 +0000
@@ -3,7 +3,8 @@
 // With num = angle - anchor_low and den = anchor_high - anchor_low, both
 // negated when den is negative, the weight is 0 for den = 0 or num <= 0, 256
 // for num >= den, and floor(256*num/den) otherwise. A start while busy begins
-// again with the new operands.
+// again with the new operands. A weight taken from outside the two anchors
+// (den not 0, and num < 0 or num > den) raises out_of_range with done.
 module czc_angle_divider (
   input  logic        clk,
   input  logic        rst,
@@ -12,6 +13,7 @@
   input  logic [11:0] anchor_low,
   input  logic [11:0] anchor_high,
   output logic        done,
+  output logic        out_of_range,
   output logic [8:0]  weight
 );
 
@@ -34,12 +36,14 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      state  <= STATE_IDLE;
-      done   <= 1'b0;
-      weight <= '0;
+      state        <= STATE_IDLE;
+      done         <= 1'b0;
+      out_of_range <= 1'b0;
+      weight       <= '0;
     end
     else begin
-      done <= 1'b0;
+      done         <= 1'b0;
+      out_of_range <= 1'b0;
       if (start) begin
         state <= STATE_NORMALIZE;
       end
@@ -51,14 +55,16 @@
 
           STATE_CLASSIFY: begin
             if ((denominator == 13'd0) | numerator[12] | (numerator == 13'd0)) begin
-              weight <= 9'd0;
-              done   <= 1'b1;
-              state  <= STATE_IDLE;
+              weight       <= 9'd0;
+              done         <= 1'b1;
+              out_of_range <= (denominator != 13'd0) & numerator[12];
+              state        <= STATE_IDLE;
             end
             else if (numerator >= denominator) begin
-              weight <= 9'd256;
-              done   <= 1'b1;
-              state  <= STATE_IDLE;
+              weight       <= 9'd256;
+              done         <= 1'b1;
+              out_of_range <= (numerator != denominator);
+              state        <= STATE_IDLE;
             end
             else begin
               state <= STATE_DIVIDE;
diff -ru a/rtl/czc_command.sv b/rtl/czc_command.sv
--- a/rtl/czc_command.sv	2026-12-26 05:15:55.432887618 +0000
+++ b/rtl/czc_command.sv	2026-12-26 05:16:12.526747458 +0000
@@ -60,8 +60,9 @@
   input  logic         event_early_sof,
   input  logic         event_long_frame,
   input  logic         event_framing,
+  input  logic         event_angle_range,
   input  logic [3:0]   frame_active,
-  output logic [4:0]   core_status
+  output logic [5:0]   core_status
 );
 
   localparam logic [1:0] COMMAND_COMMIT = 2'd0;
@@ -95,6 +96,7 @@
   logic         sticky_early_sof;
   logic         sticky_long_frame;
   logic         sticky_framing;
+  logic         sticky_angle_range;
 
   czc_sync #(
     .WIDTH      (1),
@@ -240,21 +242,23 @@
   // An event in the cycle of a clear sets its bit again.
   always_ff @(posedge clk) begin
     if (rst) begin
-      core_ready        <= 1'b0;
-      any_frame_active  <= 1'b0;
-      sticky_early_sof  <= 1'b0;
-      sticky_long_frame <= 1'b0;
-      sticky_framing    <= 1'b0;
+      core_ready         <= 1'b0;
+      any_frame_active   <= 1'b0;
+      sticky_early_sof   <= 1'b0;
+      sticky_long_frame  <= 1'b0;
+      sticky_framing     <= 1'b0;
+      sticky_angle_range <= 1'b0;
     end
     else begin
-      core_ready        <= 1'b1;
-      any_frame_active  <= |frame_active;
-      sticky_early_sof  <= event_early_sof | (sticky_early_sof & ~clear_status);
-      sticky_long_frame <= event_long_frame | (sticky_long_frame & ~clear_status);
-      sticky_framing    <= event_framing | (sticky_framing & ~clear_status);
+      core_ready         <= 1'b1;
+      any_frame_active   <= |frame_active;
+      sticky_early_sof   <= event_early_sof | (sticky_early_sof & ~clear_status);
+      sticky_long_frame  <= event_long_frame | (sticky_long_frame & ~clear_status);
+      sticky_framing     <= event_framing | (sticky_framing & ~clear_status);
+      sticky_angle_range <= event_angle_range | (sticky_angle_range & ~clear_status);
     end
   end
 
-  assign core_status = {sticky_framing, sticky_long_frame, sticky_early_sof, any_frame_active, core_ready};
+  assign core_status = {sticky_angle_range, sticky_framing, sticky_long_frame, sticky_early_sof, any_frame_active, core_ready};
 
 endmodule
diff -ru a/rtl/czc_fabric.sv b/rtl/czc_fabric.sv
--- a/rtl/czc_fabric.sv	2026-12-26 05:15:55.432928268 +0000
+++ b/rtl/czc_fabric.sv	2026-12-26 05:15:55.559698582 +0000
@@ -41,10 +41,10 @@
   input  logic         answer_error,
   input  logic [255:0] answer_rdata,
 
-  input  logic [4:0]   core_status
+  input  logic [5:0]   core_status
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h435A4301;
+  localparam logic [31:0] BLOCK_ID = 32'h435A4302;
 
   localparam logic [4:0] INDEX_ID           = 5'd0;
   localparam logic [4:0] INDEX_STATUS       = 5'd1;
@@ -65,7 +65,7 @@
   localparam logic [1:0] STATE_FINISH  = 2'd3;
 
   logic         hrst;
-  logic [4:0]   status;
+  logic [5:0]   status;
   logic         core_ready;
   logic         acknowledge;
 
@@ -121,8 +121,8 @@
   // These synchronizers have no reset, so that they show the core's state
   // in the first cycle after a fabric reset.
   czc_sync #(
-    .WIDTH      (5),
-    .RESET_VALUE(5'b0)
+    .WIDTH      (6),
+    .RESET_VALUE(6'b0)
   ) u_status_sync (
     .clk     (hclk),
     .rst     (1'b0),
@@ -315,7 +315,7 @@
   always_comb begin
     case (index)
       INDEX_ID:           read_value = BLOCK_ID;
-      INDEX_STATUS:       read_value = {27'd0, status};
+      INDEX_STATUS:       read_value = {26'd0, status};
       INDEX_FRAME_WIDTH:  read_value = {21'd0, width_value};
       INDEX_FRAME_HEIGHT: read_value = {20'd0, height_value};
       INDEX_KERNEL_BANK:  read_value = {30'd0, bank_value};
diff -ru a/rtl/czc_gain_builder.sv b/rtl/czc_gain_builder.sv
--- a/rtl/czc_gain_builder.sv	2026-12-26 05:15:55.433003079 +0000
+++ b/rtl/czc_gain_builder.sv	2026-12-26 05:15:55.559425246 +0000
@@ -20,6 +20,7 @@
   input  logic [11:0]  captured_anchor0,
   input  logic [11:0]  captured_anchor1,
   input  logic [11:0]  captured_anchor2,
+  output logic         angle_out_of_range,
 
   input  logic         gain_request,
   input  logic [11:0]  gain_request_row,
@@ -134,8 +135,9 @@
     .angle      (captured_angle),
     .anchor_low (start_anchor_low),
     .anchor_high(start_anchor_high),
-    .done       (divider_done),
-    .weight     (divider_weight)
+    .done        (divider_done),
+    .out_of_range(angle_out_of_range),
+    .weight      (divider_weight)
   );
 
   czc_row_interp u_row_interp (
