diff --git a/rtl/czc.sv b/rtl/czc.sv
index 7130737..d03d634 100644
--- a/rtl/czc.sv
+++ b/rtl/czc.sv
@@ -89,7 +89,7 @@ module czc #(
   logic [11:0]  hold_anchor2;
   logic         answer_error;
   logic [255:0] answer_rdata;
-  logic [5:0]   core_status;
+  logic [6:0]   core_status;
 
   czc_fabric u_fabric (
     .hclk               (hclk),
@@ -154,6 +154,7 @@ module czc #(
   logic         event_framing;
   logic         event_angle_range;
   logic [3:0]   frame_active;
+  logic         stream_in_frame;
 
   czc_command u_command (
     .clk                (clk),
@@ -204,6 +205,8 @@ module czc #(
     .event_long_frame   (event_long_frame),
     .event_framing      (event_framing),
     .event_angle_range  (event_angle_range),
+    .chain_sync         (chain_in_sync),
+    .stream_in_frame    (stream_in_frame),
     .frame_active       (frame_active),
     .core_status        (core_status)
   );
@@ -315,6 +318,7 @@ module czc #(
     .frame_bank           (frame_bank),
     .frame_cut            (frame_cut),
     .frame_active         (frame_active),
+    .stream_in_frame      (stream_in_frame),
     .event_early_sof      (event_early_sof),
     .event_long_frame     (event_long_frame),
     .event_framing        (event_framing),
diff --git a/rtl/czc_command.sv b/rtl/czc_command.sv
index 44e7ea0..02fa068 100644
--- a/rtl/czc_command.sv
+++ b/rtl/czc_command.sv
@@ -61,8 +61,10 @@ module czc_command (
   input  logic         event_long_frame,
   input  logic         event_framing,
   input  logic         event_angle_range,
+  input  logic         chain_sync,
+  input  logic         stream_in_frame,
   input  logic [3:0]   frame_active,
-  output logic [5:0]   core_status
+  output logic [6:0]   core_status
 );
 
   localparam logic [1:0] COMMAND_COMMIT = 2'd0;
@@ -97,6 +99,7 @@ module czc_command (
   logic         sticky_long_frame;
   logic         sticky_framing;
   logic         sticky_angle_range;
+  logic         sticky_late_sync;
 
   czc_sync #(
     .WIDTH      (1),
@@ -259,6 +262,17 @@ module czc_command (
     end
   end
 
-  assign core_status = {sticky_angle_range, sticky_framing, sticky_long_frame, sticky_early_sof, any_frame_active, core_ready};
+  // late sync
+  // A sync captured after the edge that accepts a start of frame and up to the
+  // edge that ends the frame counts only from the next frame. The register sits
+  // on the ungated clock with its hold term in logic, as a spare flop is built.
+  always_ff @(posedge clk) begin
+    if (rst)
+      sticky_late_sync <= 1'b0;
+    else
+      sticky_late_sync <= (chain_sync & stream_in_frame) | (sticky_late_sync & ~clear_status);
+  end
+
+  assign core_status = {sticky_late_sync, sticky_angle_range, sticky_framing, sticky_long_frame, sticky_early_sof, any_frame_active, core_ready};
 
 endmodule
diff --git a/rtl/czc_fabric.sv b/rtl/czc_fabric.sv
index 8472162..bf93cf0 100644
--- a/rtl/czc_fabric.sv
+++ b/rtl/czc_fabric.sv
@@ -41,10 +41,10 @@ module czc_fabric (
   input  logic         answer_error,
   input  logic [255:0] answer_rdata,
 
-  input  logic [5:0]   core_status
+  input  logic [6:0]   core_status
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h435A4302;
+  localparam logic [31:0] BLOCK_ID = 32'h435A4303;
 
   localparam logic [4:0] INDEX_ID           = 5'd0;
   localparam logic [4:0] INDEX_STATUS       = 5'd1;
@@ -65,7 +65,7 @@ module czc_fabric (
   localparam logic [1:0] STATE_FINISH  = 2'd3;
 
   logic         hrst;
-  logic [5:0]   status;
+  logic [6:0]   status;
   logic         core_ready;
   logic         acknowledge;
 
@@ -121,8 +121,8 @@ module czc_fabric (
   // These synchronizers have no reset, so that they show the core's state
   // in the first cycle after a fabric reset.
   czc_sync #(
-    .WIDTH      (6),
-    .RESET_VALUE(6'b0)
+    .WIDTH      (7),
+    .RESET_VALUE(7'b0)
   ) u_status_sync (
     .clk     (hclk),
     .rst     (1'b0),
@@ -315,7 +315,7 @@ module czc_fabric (
   always_comb begin
     case (index)
       INDEX_ID:           read_value = BLOCK_ID;
-      INDEX_STATUS:       read_value = {26'd0, status};
+      INDEX_STATUS:       read_value = {25'd0, status};
       INDEX_FRAME_WIDTH:  read_value = {21'd0, width_value};
       INDEX_FRAME_HEIGHT: read_value = {20'd0, height_value};
       INDEX_KERNEL_BANK:  read_value = {30'd0, bank_value};
diff --git a/rtl/czc_pixel_input.sv b/rtl/czc_pixel_input.sv
index 72715dd..4ee8af0 100644
--- a/rtl/czc_pixel_input.sv
+++ b/rtl/czc_pixel_input.sv
@@ -50,6 +50,7 @@ module czc_pixel_input #(
   output logic [1:0]   frame_bank,
   output logic         frame_cut,
   output logic [3:0]   frame_active,
+  output logic         stream_in_frame,
 
   output logic         event_early_sof,
   output logic         event_long_frame,
@@ -137,6 +138,7 @@ module czc_pixel_input #(
   assign transfer = pix_in_valid & pix_in_ready;
   assign sof_transfer = transfer & pix_in_sof;
   assign pixel_transfer = transfer & ~pix_in_sof & in_frame;
+  assign stream_in_frame = in_frame;
   assign discard_transfer = transfer & ~pix_in_sof & ~in_frame;
   assign cut = sof_transfer & in_frame;
   assign frame_end = pixel_transfer & at_last_column & at_last_row;
