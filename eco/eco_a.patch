--- rtl/scu_slice_regs.sv
+++ rtl/scu_slice_regs.sv
@@ -22,6 +22,7 @@
   output logic [BOX_W-1:0]     act_bound,
   output logic [BOX_W-1:0]     act_finer_bound,
   output logic                 act_finer_en,
+  output logic                 act_conservative,
   output logic [COORD_W-1:0]   act_origin_x,
   output logic [COORD_W-1:0]   act_origin_y,
   output logic [SCALE_W-1:0]   act_scale_x,
@@ -34,8 +35,10 @@
 
   logic [COORD_W-1:0] programmed [FIELDS];
   logic               programmed_finer_en;
+  logic               programmed_conservative;
   logic [COORD_W-1:0] active [FIELDS];
   logic               active_finer_en;
+  logic               active_conservative;
 
   // Programmed set
   logic programmed_enable;
@@ -56,6 +59,7 @@
         programmed[field] <= '0;
       end
       programmed_finer_en <= 1'b0;
+      programmed_conservative <= 1'b0;
     end else if (write) begin
       for (int field = 0; field < FIELDS; field++) begin
         for (int lane = 0; lane < FIELD_BYTES; lane++) begin
@@ -66,6 +70,7 @@
       end
       if (address == SR_CONTROL && byte_index == '0) begin
         programmed_finer_en <= write_data[0];
+        programmed_conservative <= write_data[1];
       end
     end
   end
@@ -89,15 +94,18 @@
         active[field] <= '0;
       end
       active_finer_en <= 1'b0;
+      active_conservative <= 1'b0;
     end else if (load) begin
       active          <= programmed;
       active_finer_en <= programmed_finer_en;
+      active_conservative <= programmed_conservative;
     end
   end
 
   // Set seen by the datapath
   logic [COORD_W-1:0] current [FIELDS];
   logic               current_finer_en;
+  logic               current_conservative;
 
   always_comb begin
     for (int field = 0; field < FIELDS; field++) begin
@@ -106,6 +114,7 @@
   end
 
   assign current_finer_en = load ? programmed_finer_en : active_finer_en;
+  assign current_conservative = load ? programmed_conservative : active_conservative;
 
   for (genvar field = 0; field < BOX_FIELDS; field++) begin : g_bound
     assign act_bound[field * COORD_W +: COORD_W]       = current[int'(SR_XLO) + field];
@@ -113,6 +122,7 @@
   end
 
   assign act_finer_en = current_finer_en;
+  assign act_conservative = current_conservative;
   assign act_origin_x = current[int'(SR_ORIGIN_X)];
   assign act_origin_y = current[int'(SR_ORIGIN_Y)];
   assign act_scale_x  = current[int'(SR_SCALE_X)];
@@ -135,13 +145,13 @@
       2'b00: read_value = widen(programmed[address[FIELD_W-1:0]], address[FIELD_W-1:0]);
       2'b01: begin
         if (address == SR_CONTROL) begin
-          read_value = CF_DATA_W'(programmed_finer_en);
+          read_value = CF_DATA_W'({programmed_conservative, programmed_finer_en});
         end
       end
       2'b10: read_value = widen(active[address[FIELD_W-1:0]], address[FIELD_W-1:0]);
       default: begin
         if (address == SR_ACTIVE + SR_CONTROL) begin
-          read_value = CF_DATA_W'(active_finer_en);
+          read_value = CF_DATA_W'({active_conservative, active_finer_en});
         end
         if (address == SR_STATUS) begin
           read_value = CF_DATA_W'(status);
--- rtl/scu_slice_cull.sv
+++ rtl/scu_slice_cull.sv
@@ -15,6 +15,7 @@
   input  logic [BOX_W-1:0]     act_bound,
   input  logic [BOX_W-1:0]     act_finer_bound,
   input  logic                 act_finer_en,
+  input  logic                 act_conservative,
   input  logic [COORD_W-1:0]   act_origin_x,
   input  logic [COORD_W-1:0]   act_origin_y,
   input  logic [SCALE_W-1:0]   act_scale_x,
@@ -31,6 +32,15 @@
     scale_y_s1 <= act_scale_y;
   end
 
+  // Conservative mode for the third cycle
+  logic conservative_s1;
+  logic conservative_s2;
+
+  always_ff @(posedge clk) begin
+    conservative_s1 <= act_conservative;
+    conservative_s2 <= conservative_s1;
+  end
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [BOX_W-1:0] box;
 
@@ -104,7 +114,11 @@
       .holds     (holds_y)
     );
 
-    assign small_box = !(holds_x && holds_y);
+    // Conservative mode widens the texel box by two quarter texels on each side, which makes it
+    // at least one texel wide, so it holds a centre whenever min <= max, as every box from the
+    // front does. The mode therefore only has to clear small_box, which costs a gate per lane
+    // where a widened copy of the centre tests would cost a comparator per axis.
+    assign small_box = !conservative_s2 && !(holds_x && holds_y);
 
     // Control pipeline
     logic valid_s1;
@@ -135,6 +149,25 @@
     end
 
     assign pass[lane] = pass_s3;
+
+    // Checks
+    // The conservative term above relies on this. It starts once a reset has been seen, because
+    // the registered reset powers up unknown in a gate-level run.
+`ifndef SYNTHESIS
+    logic reset_seen;
+
+    initial reset_seen = 1'b0;
+
+    always @(posedge clk) begin
+      if (!rst_n) begin
+        reset_seen <= 1'b1;
+      end
+      if (rst_n && reset_seen) begin
+        assert (!(valid_s2 && ((texel_xmin_s2 > texel_xmax_s2) || (texel_ymin_s2 > texel_ymax_s2))))
+          else $error("texel box with its minimum above its maximum");
+      end
+    end
+`endif
   end
 
 endmodule
--- rtl/scu_slice.sv
+++ rtl/scu_slice.sv
@@ -102,6 +102,7 @@
   logic [BOX_W-1:0]     act_bound;
   logic [BOX_W-1:0]     act_finer_bound;
   logic                 act_finer_en;
+  logic                 act_conservative;
   logic [COORD_W-1:0]   act_origin_x;
   logic [COORD_W-1:0]   act_origin_y;
   logic [SCALE_W-1:0]   act_scale_x;
@@ -124,6 +125,7 @@
     .act_bound       (act_bound),
     .act_finer_bound (act_finer_bound),
     .act_finer_en    (act_finer_en),
+    .act_conservative (act_conservative),
     .act_origin_x    (act_origin_x),
     .act_origin_y    (act_origin_y),
     .act_scale_x     (act_scale_x),
@@ -140,6 +142,7 @@
     .act_bound       (act_bound),
     .act_finer_bound (act_finer_bound),
     .act_finer_en    (act_finer_en),
+    .act_conservative (act_conservative),
     .act_origin_x    (act_origin_x),
     .act_origin_y    (act_origin_y),
     .act_scale_x     (act_scale_x),
