--- tb/scu_tb_scoreboard.sv
+++ tb/scu_tb_scoreboard.sv
@@ -89,8 +89,8 @@
   bit          cut_offered = 0;
 
   // Edges from geo_rst_n's pin to the reset of the front and batch control, and whether a run
-  // checks w_ready against them
-  localparam int WEST_RESET_EDGES = 1;
+  // checks w_ready against them. ECO D gives them the slices' copy, two edges after the pin.
+  localparam int WEST_RESET_EDGES = 2;
   bit          check_west_reset = 0;
 
   // Traffic state
