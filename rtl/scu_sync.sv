// Two-flop synchronizer for one level
module scu_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= in;
      sync_stage2 <= sync_stage1;
    end
  end

  assign out = sync_stage2;

endmodule
