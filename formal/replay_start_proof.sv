// The top as the specification lets it be driven, with the replay start terms of one slice
// checked at every start.
module replay_start_proof
  import scu_pkg::*;
#(
  parameter int MIN_RESET = 16
) (
  input logic                   geo_clk,
  input logic                   geo_rst_n,
  input logic                   w_valid,
  input logic [LANES-1:0]       w_tri_en,
  input logic                   w_last,
  input logic [POS_W-1:0]       w_pos,
  input logic [LANES-1:0]       e_rep_credit
);

  logic [19:0] scan_out;

  scu_top dut (
    .geo_clk      (geo_clk),
    .fab_clk      (1'b0),
    .geo_rst_n    (geo_rst_n),
    .fab_rst_n    (1'b0),
    .w_valid      (w_valid),
    .w_ready      (),
    .w_tri_en     (w_tri_en),
    .w_last       (w_last),
    .w_pos        (w_pos),
    .e_vis_valid  (),
    .e_vis        (),
    .e_vis_idx    (),
    .e_rep_valid  (),
    .e_rep_idx    (),
    .e_rep_casc   (),
    .e_rep_eob    (),
    .e_rep_credit (e_rep_credit),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (),
    .hrdata       (),
    .hresp        (),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Resets last at least MIN_RESET cycles, the first one from power-up, and a beat has a lane.
  // A first beat without one would leave the slices' survivor maps uncleared.
  logic [4:0] cycles  = '0;
  logic [4:0] low_run = '0;

  always @(posedge geo_clk) begin
    if (cycles != 5'd31) cycles <= cycles + 1'b1;
    if (geo_rst_n) low_run <= '0;
    else if (low_run != 5'd31) low_run <= low_run + 1'b1;
  end

  always @(*) begin
    if (cycles < 5'd16) assume (!geo_rst_n);
    if (low_run != '0 && low_run < 5'(MIN_RESET)) assume (!geo_rst_n);
    if (w_valid) assume (w_tri_en != 2'b00);
  end

endmodule

`ifdef CHECK_23
bind replay_start_proof.dut.gen_slice[0].u_slice replay_start_check u_check (
  .clk (geo_clk), .start (rp_start_s0), .start_bank (rp_bank_s0), .last_word (rp_last_word_s0),
  .word_map (word_map), .bank_nonempty (bank_nonempty), .first_word (first_word));
`endif
`ifdef CHECK_27
bind replay_start_proof.dut.gen_slice[5].u_slice replay_start_check u_check (
  .clk (geo_clk), .start (rp_start_s0), .start_bank (rp_bank_s0), .last_word (rp_last_word_s0),
  .word_map (word_map), .bank_nonempty (bank_nonempty), .first_word (first_word));
`endif
`ifdef CHECK_4
bind replay_start_proof.dut.gen_slice[6].u_slice replay_start_check u_check (
  .clk (geo_clk), .start (rp_start_s0), .start_bank (rp_bank_s0), .last_word (rp_last_word_s0),
  .word_map (word_map), .bank_nonempty (bank_nonempty), .first_word (first_word));
`endif
