// geo_rst_n delayed by two registers on its way to the slices
module scu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n
);

  // The stages follow their input without a reset of their own, so the slices enter
  // reset two cycles after the top and leave it two cycles after the top.
  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign slice_rst_n = reset_stage2;

endmodule
