--- rtl/scu_slice.sv
+++ rtl/scu_slice.sv
@@ -48,6 +48,7 @@
   // Input register
   logic [LANES-1:0]       valid_s0;
   logic                   load_s0;
+  logic                   beat_s0;
   logic [LANES-1:0]       keep_s0;
   beat_tag_t              tag_s0;
   logic [BOX_BUS_W-1:0]   box_s0;
@@ -65,6 +66,7 @@
     if (!geo_rst_n) begin
       valid_s0    <= '0;
       load_s0     <= 1'b0;
+      beat_s0     <= 1'b0;
       cf_sel_s0   <= 1'b0;
       cf_we_s0    <= 1'b0;
       cf_re_s0    <= 1'b0;
@@ -73,6 +75,11 @@
     end else begin
       valid_s0    <= bx_valid;
       load_s0     <= bx_load;
+      // A beat with w_tri_en = 00 carries no lane, but the top tags every taken beat and index 0
+      // belongs only to a batch's first beat, so a first tag or a nonzero index also marks one. The
+      // bit is formed ahead of the register, since behind it the tag terms would reach the set
+      // select too late at 833 ps.
+      beat_s0     <= |bx_valid || bx_first || |bx_beat;
       cf_sel_s0   <= cf_sel;
       cf_we_s0    <= cf_we;
       cf_re_s0    <= cf_re;
@@ -94,10 +101,6 @@
     rp_last_word_s0 <= rp_last_word;
   end
 
-  logic beat_s0;
-
-  assign beat_s0 = |valid_s0;
-
   // Register block
   logic [BOX_W-1:0]     act_bound;
   logic [BOX_W-1:0]     act_finer_bound;
