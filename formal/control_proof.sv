// An original and a mutated copy of batch control and the replay sequencer, driven alike by any
// input that the rest of the top can give them, and compared after the power-up reset.
module control_proof
  import scu_pkg::*;
#(
  parameter int MIN_RESET = 16
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 w_valid,
  input logic                 w_last,
  input logic [7:0]           enable,
  input logic                 apply_pending,
  input logic [7:0]           seen0,
  input logic [7:0]           seen1,
  input logic [LANES-1:0]     rp_valid,
  input logic [2*INDEX_W-1:0] rp_idx,
  input logic [7:0]           rp_done,
  input logic [7:0]           rp_lastrd,
  input logic [LANES-1:0]     e_rep_credit
);

  logic [127:0] original;
  logic [127:0] mutant;

  control_pair u_original (
    .clk, .rst_n, .w_valid, .w_last, .enable, .apply_pending, .seen0, .seen1,
    .rp_valid, .rp_idx, .rp_done, .rp_lastrd, .e_rep_credit, .observed (original)
  );

  control_pair_mutant u_mutant (
    .clk, .rst_n, .w_valid, .w_last, .enable, .apply_pending, .seen0, .seen1,
    .rp_valid, .rp_idx, .rp_done, .rp_lastrd, .e_rep_credit, .observed (mutant)
  );

  // Resets last at least MIN_RESET cycles, the first one from power-up. rst_n stands for the
  // registered copy of geo_rst_n, whose low periods are as long as the pin's.
  logic [4:0] cycles   = '0;
  logic [4:0] low_run  = '0;
  logic       released = 1'b0;

  always @(posedge clk) begin
    if (cycles != 5'd31) cycles <= cycles + 1'b1;
    if (rst_n) low_run <= '0;
    else if (low_run != 5'd31) low_run <= low_run + 1'b1;
    if (rst_n && cycles >= 5'd16) released <= 1'b1;
  end

  // A slice sends only while the sequencer gives it rp_go: its transfer reaches the sequencer two
  // edges later from columns 3 and 4 and four edges later from columns 1 and 2.
  logic [3:0] go_history = '0;

  always @(posedge clk) begin
    go_history <= {go_history[2:0], u_original.rp_go != '0};
  end

  always @(*) begin
    if (cycles < 5'd16) assume (!rst_n);
    if (low_run != '0 && low_run < 5'(MIN_RESET)) assume (!rst_n);
    if (rp_valid != '0) assume (go_history[1] || go_history[3]);
    if (released) assert (original == mutant);
  end

endmodule
