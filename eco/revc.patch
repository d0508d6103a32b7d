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
