// geo_rst_n registered once for the top's own logic and twice for the slices
module scu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic slice_rst_n
);

  // The pin arrives with 410 ps of the cycle gone and must reach both ends of the die, so the
  // top's logic takes a registered copy and the slices a copy one stage later. The stages follow
  // their input without a reset of their own.
  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign top_rst_n   = reset_stage1;
  assign slice_rst_n = reset_stage2;

endmodule
