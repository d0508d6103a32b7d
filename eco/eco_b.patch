--- rtl/scu_batch_ctrl.sv
+++ rtl/scu_batch_ctrl.sv
@@ -2,9 +2,10 @@
 // Each beat taken gets its tags here (first, last, load, bank, beat number), and a batch closes on
 // w_last or on its 8,192nd beat. A closed bank becomes full BANK_FULL_DELAY cycles after its
 // closing beat, when every slice has written its last word, and only then is it reported to the
-// replay sequencer in the east zone, which answers with its pops and end-of-batch departures.
+// replay sequencer in the east zone, which answers with its pops, its read status and its
+// end-of-batch departures. A replaying bank is freed once every cascade of its batch has read it.
 // w_ready is a register that falls when a batch closes while the other bank is still busy, and
-// rises the cycle after the end-of-batch report that frees that bank has arrived.
+// rises the cycle after the read status that frees that bank has arrived.
 module scu_batch_ctrl
   import scu_pkg::*;
 (
@@ -132,13 +133,15 @@
   assign eob_sent = eob_arrived;
 
   // Ready
-  // A bank counts as free in the cycle its end-of-batch report arrives, one cycle before its
-  // state says so, which keeps w_ready two edges behind the transfer on e_rep_*.
+  // A replaying bank counts as free in the cycle its read status arrives, one cycle before its
+  // state says so. The end-of-batch report frees nothing, because by the time it arrives its bank
+  // may hold the next batch, and the read status counts only for the bank that is replaying, since
+  // a queued batch without replayed cascades reads as done before its pop.
   logic [1:0] bank_free;
   logic       ready_next;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_free
-    assign bank_free[bank] = (bank_state[bank] == FREE) || (eob_arrived && (eob_arrived_bank == bank));
+    assign bank_free[bank] = (bank_state[bank] == FREE) || bank_read[bank];
   end
 
   always_comb begin
@@ -253,7 +256,7 @@
             end
           end
           default: begin
-            if (eob_arrived && (eob_arrived_bank == bank)) begin
+            if (bank_read[bank]) begin
               bank_state[bank] <= FREE;
             end
           end
@@ -285,9 +288,23 @@
   // run and can read as released before the first edge, with every register still at random.
 `ifndef SYNTHESIS
   logic reset_seen;
+  int   releases_owed [2];
 
   initial reset_seen = 1'b0;
 
+  // Banks freed whose end-of-batch report has yet to arrive. Several can be owed to one bank
+  // while the receiver holds back its credits.
+  always @(posedge clk) begin
+    for (int bank = 0; bank < 2; bank++) begin
+      if (!rst_n) begin
+        releases_owed[bank] <= 0;
+      end else begin
+        releases_owed[bank] <= releases_owed[bank] + int'(bank_read[bank])
+                               - int'(eob_arrived && (eob_arrived_bank == 1'(bank)));
+      end
+    end
+  end
+
   always @(posedge clk) begin
     if (!rst_n) begin
       reset_seen <= 1'b1;
@@ -297,8 +314,8 @@
         else $error("close queue overflow");
       assert (!(pop_arrived && ((queue_count == '0) || (bank_state[head_bank] != FULL))))
         else $error("close queue popped while its head is not full");
-      assert (!(eob_arrived && (bank_state[eob_arrived_bank] != REPLAYING)))
-        else $error("end-of-batch report for a bank that is not replaying");
+      assert (!(eob_arrived && (releases_owed[eob_arrived_bank] == 0)))
+        else $error("end-of-batch report for a bank that was not freed");
       assert (!(batch_closed && (queue_count == '0) && (fill_bank != head_bank)))
         else $error("batch closed out of bank order");
     end
--- rtl/scu_replay_seq.sv
+++ rtl/scu_replay_seq.sv
@@ -3,7 +3,8 @@
 // order, taking the cascades to replay from the assembler's survivor flags. It starts every such
 // cascade in ascending order, each as soon as the previous one has reported its last read, and lets
 // one slice at a time send. Transfers land in a 16-entry FIFO that the credit counter drains onto
-// e_rep_*, and every batch ends with an end-of-batch transfer whose departure frees its bank.
+// e_rep_*, and every batch ends with an end-of-batch transfer. A bank is freed by its read status,
+// once every cascade of its batch has reported its last read.
 module scu_replay_seq
   import scu_pkg::*;
 #(
