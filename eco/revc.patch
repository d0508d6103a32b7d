--- rtl/scu_slice.sv
+++ rtl/scu_slice.sv
@@ -96,7 +96,10 @@
 
   logic beat_s0;
 
-  assign beat_s0 = |valid_s0;
+  // A beat with w_tri_en = 00 carries no lane, but the top tags every taken beat, and index 0
+  // belongs only to a batch's first beat. So a first tag or a nonzero index also marks a beat, and
+  // its close and word slot take effect.
+  assign beat_s0 = |valid_s0 || tag_s0.first || |tag_s0.index;
 
   // Register block
   logic [BOX_W-1:0]     act_bound;
@@ -119,7 +122,10 @@
     .address         (cf_addr_s0[CF_BUS_ADDR_W-1:CF_BYTE_W]),
     .byte_index      (cf_addr_s0[CF_BYTE_W-1:0]),
     .write_data      (cf_wdata_s0),
-    .load            (beat_s0 && load_s0),
+    // The top sets bx_load only on a taken beat, so the load bit alone marks an apply, 00 beats
+    // included. Gating it with the beat terms would put them on the set select, which the
+    // datapath shares, and they arrive too late for it at 833 ps.
+    .load            (load_s0),
     .status          ({bank_nonempty, replay_busy}),
     .read_data       (cf_rdata),
     .act_bound       (act_bound),
