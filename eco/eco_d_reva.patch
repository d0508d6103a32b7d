--- rtl/scu_batch_ctrl.sv
+++ rtl/scu_batch_ctrl.sv
@@ -10,6 +10,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   ready_rst_n,
 
   // West handshake
   input  logic                   w_valid,
@@ -151,8 +152,11 @@
     end
   end
 
+  // w_ready takes a reset one edge ahead of the rest of this block and of the front, so a beat
+  // taken at the edge where it falls is taken by logic still out of reset and dropped with the
+  // other beats in flight.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!ready_rst_n) begin
       w_ready <= 1'b0;
     end else begin
       w_ready <= ready_next;
--- rtl/scu_front.sv
+++ rtl/scu_front.sv
@@ -26,7 +26,10 @@
   output logic [LANES-1:0]     bx_keep,
   output logic                 bx_bank,
   output logic [BEAT_W-1:0]    bx_beat,
-  output logic [BOX_BUS_W-1:0] bx_box
+  output logic [BOX_BUS_W-1:0] bx_box,
+
+  // A load beat reaches the launch register two or three edges from now
+  output logic                 load_coming
 );
 
   localparam int VERTICES    = 3;
@@ -183,6 +186,8 @@
     assign lane_nan[lane] = |nan[BASE +: VERTICES * AXES];
   end
 
+  assign load_coming = load_s0 || load_s1;
+
   // Spine launch register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- rtl/scu_reg_bridge.sv
+++ rtl/scu_reg_bridge.sv
@@ -41,7 +41,10 @@
   output logic [CF_BUS_ADDR_W-1:0] cf_addr,
   output logic [CF_BUS_W-1:0]  cf_wdata,
   input  logic [CF_BUS_W-1:0]  far_rdata,
-  input  logic [CF_BUS_W-1:0]  near_rdata
+  input  logic [CF_BUS_W-1:0]  near_rdata,
+
+  // From the front
+  input  logic                 load_coming
 );
 
   typedef enum logic [1:0] {
@@ -70,11 +73,16 @@
   // Decode
   logic       start;
   logic       top_access;
+  logic       write_held;
   logic [3:0] region;
 
-  assign start      = (state == IDLE) && request;
+  // A slice write waits while a load beat is two or three edges from the spine. The load would
+  // otherwise reach the slice in the cycle of the write's byte 1 or byte 2 and copy a register in
+  // part. Both travel from here to every slice over the same number of registers.
   assign region     = hold_addr[11:8];
   assign top_access = (region == 4'd0);
+  assign write_held = hold_write && !top_access && load_coming;
+  assign start      = (state == IDLE) && request && !write_held;
 
   assign reg_write = start && top_access && hold_write;
   assign reg_addr  = hold_addr[7:2];
@@ -154,7 +162,7 @@
           end
         end
         IDLE: begin
-          if (request) begin
+          if (start) begin
             if (top_access) begin
               state <= ACKNOWLEDGE;
               ack   <= 1'b1;
--- rtl/scu_reset_pipe.sv
+++ rtl/scu_reset_pipe.sv
@@ -1,4 +1,4 @@
-// geo_rst_n registered once for the top's own logic and twice for the slices
+// geo_rst_n registered once for the top's own logic and twice for the slices, the front and batch control
 module scu_reset_pipe (
   input  logic clk,
   input  logic rst_n,
@@ -7,8 +7,10 @@
 );
 
   // The pin arrives with 410 ps of the cycle gone and must reach both ends of the die, so the
-  // top's logic takes a registered copy and the slices a copy one stage later. The stages follow
-  // their input without a reset of their own.
+  // top's logic takes a registered copy and the slices a copy one stage later. The front and batch
+  // control take the later copy too, while w_ready takes the first, so that no beat is taken at an
+  // edge where the logic behind the west port is in reset. The stages follow their input without a
+  // reset of their own.
   logic reset_stage1;
   logic reset_stage2;
 
--- rtl/scu_top.sv
+++ rtl/scu_top.sv
@@ -99,7 +99,8 @@
 
   scu_batch_ctrl u_batch_ctrl (
     .clk                (geo_clk),
-    .rst_n              (top_rst_n),
+    .rst_n              (slice_rst_n),
+    .ready_rst_n        (top_rst_n),
     .w_valid            (w_valid),
     .w_last             (w_last),
     .w_ready            (w_ready),
@@ -145,10 +146,11 @@
   logic                 launch_bank;
   logic [BEAT_W-1:0]    launch_beat;
   logic [BOX_BUS_W-1:0] launch_box;
+  logic                 load_coming;
 
   scu_front u_front (
     .clk       (geo_clk),
-    .rst_n     (top_rst_n),
+    .rst_n     (slice_rst_n),
     .take      (take),
     .w_tri_en  (w_tri_en),
     .w_pos     (w_pos),
@@ -164,7 +166,8 @@
     .bx_keep   (launch_keep),
     .bx_bank   (launch_bank),
     .bx_beat   (launch_beat),
-    .bx_box    (launch_box)
+    .bx_box    (launch_box),
+    .load_coming (load_coming)
   );
 
   // Spine
@@ -455,7 +458,8 @@
     .cf_addr      (cf_addr),
     .cf_wdata     (cf_wdata),
     .far_rdata    (far_rdata),
-    .near_rdata   (near_rdata)
+    .near_rdata   (near_rdata),
+    .load_coming  (load_coming)
   );
 
   scu_top_regs #(.SLICES(SLICES)) u_top_regs (
