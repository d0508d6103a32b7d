--- rtl/scu_slice.sv
+++ rtl/scu_slice.sv
@@ -96,7 +96,10 @@
 
   logic beat_s0;
 
-  assign beat_s0 = |valid_s0;
+  // A beat with w_tri_en = 00 carries no lane, but the top tags every taken beat, and index 0
+  // belongs only to a batch's first beat. So a first tag or a nonzero index also marks a beat, and
+  // its apply, close and word slot take effect.
+  assign beat_s0 = |valid_s0 || tag_s0.first || |tag_s0.index;
 
   // Register block
   logic [BOX_W-1:0]     act_bound;
@@ -120,6 +123,7 @@
     .byte_index      (cf_addr_s0[CF_BYTE_W-1:0]),
     .write_data      (cf_wdata_s0),
     .load            (beat_s0 && load_s0),
+    .load_lanes      (|valid_s0 && load_s0),
     .status          ({bank_nonempty, replay_busy}),
     .read_data       (cf_rdata),
     .act_bound       (act_bound),
--- rtl/scu_slice_regs.sv
+++ rtl/scu_slice_regs.sv
@@ -2,7 +2,9 @@
 // carries a load copies it into the active set, which the cull datapath uses. The copy lands at the
 // edge that moves the load beat out of the input register, so in that one cycle the datapath is
 // given the programmed set directly and the load beat is judged with the new set like every beat
-// after it. The bus carries one byte of a word a cycle, so a write stores its byte into the addressed
+// after it. A load beat without lanes sets no pass bit, so the datapath takes the programmed set
+// only for a load beat that carries a lane (load_lanes), which keeps the tag terms of the beat off
+// the datapath's select. The bus carries one byte of a word a cycle, so a write stores its byte into the addressed
 // register and a read returns the addressed byte a cycle after the request, and zero in every other
 // cycle. Registers hold 24 bits, so a write of byte 3 changes nothing.
 module scu_slice_regs
@@ -17,6 +19,7 @@
   input  logic [CF_BYTE_W-1:0] byte_index,
   input  logic [CF_BUS_W-1:0]  write_data,
   input  logic                 load,
+  input  logic                 load_lanes,
   input  logic [2:0]           status,
   output logic [CF_BUS_W-1:0]  read_data,
   output logic [BOX_W-1:0]     act_bound,
@@ -109,12 +112,12 @@
 
   always_comb begin
     for (int field = 0; field < FIELDS; field++) begin
-      current[field] = load ? programmed[field] : active[field];
+      current[field] = load_lanes ? programmed[field] : active[field];
     end
   end
 
-  assign current_finer_en = load ? programmed_finer_en : active_finer_en;
-  assign current_conservative = load ? programmed_conservative : active_conservative;
+  assign current_finer_en = load_lanes ? programmed_finer_en : active_finer_en;
+  assign current_conservative = load_lanes ? programmed_conservative : active_conservative;
 
   for (genvar field = 0; field < BOX_FIELDS; field++) begin : g_bound
     assign act_bound[field * COORD_W +: COORD_W]       = current[int'(SR_XLO) + field];
