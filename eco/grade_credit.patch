--- rtl/scu_replay_seq.sv
+++ rtl/scu_replay_seq.sv
@@ -279,15 +279,23 @@
   end
 
   // Credits and send
-  // e_rep_credit enters the counter without an input register. The counter sits in the east zone
-  // beside the pins, so the path is the pin's buffer and a short adder.
+  // e_rep_credit enters the counter without an input register. The three possible sums are formed
+  // from the registers and the pins only select one, because an adder behind the pins misses setup
+  // at 833 ps.
   logic               send;
   logic [ENTRY_W-1:0] head_entry;
   logic [6:0]         credits_next;
+  logic [6:0]         credits_left;
+  logic [6:0]         credits_plus1;
+  logic [6:0]         credits_plus2;
 
-  assign send       = (fifo_count != '0) && (credits != '0);
-  assign head_entry = fifo_entry[read_ptr];
-  assign credits_next = 7'(credits) + 7'(e_rep_credit[0]) + 7'(e_rep_credit[1]) - 7'(send);
+  assign send          = (fifo_count != '0) && (credits != '0);
+  assign head_entry    = fifo_entry[read_ptr];
+  assign credits_left  = 7'(credits) - 7'(send);
+  assign credits_plus1 = credits_left + 7'd1;
+  assign credits_plus2 = credits_left + 7'd2;
+  assign credits_next  = e_rep_credit[1] ? (e_rep_credit[0] ? credits_plus2 : credits_plus1)
+                                         : (e_rep_credit[0] ? credits_plus1 : credits_left);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
