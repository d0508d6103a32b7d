// Receiver of the replay link: owns the credits and checks that none is overdrawn
module scu_tb_credit_rx (
  input  logic       geo_clk,
  input  logic       geo_rst_n,
  input  logic [1:0] e_rep_valid,
  input  logic       e_rep_eob,
  output logic [1:0] e_rep_credit,
  output logic       credit_short
);
  import scu_tb_common::*;

  // Settings the test may change at any time
  int unsigned depth       = 32;
  int unsigned drain_delay = 3;
  int unsigned drain_gap   = 0;
  bit          withhold    = 0;
  bit          early_credits = 0;

  longint      cycle = 0;
  int          low_edges = 2;
  int          high_edges = 0;
  int          held = 0;          // credits the block holds, as far as the receiver knows
  int          to_return = 0;     // free entries not yet announced
  longint      drain_at[$];       // cycle at which each buffered entry leaves
  longint      next_drain = 0;
  longint      transfers = 0;
  longint      lost_credits = 0;

  initial e_rep_credit = '0;

  // The block may be held up for credit
  assign credit_short = withhold || held <= 0;

  // Transfers, credits and the buffer
  function automatic void account(bit counted);
    automatic int credit_now = counted ? int'(e_rep_credit[0]) + int'(e_rep_credit[1]) : 0;
    automatic bit transfer = e_rep_valid !== 2'b00 || e_rep_eob !== 1'b0;
    automatic int freed = 0;

    if (transfer) begin
      if (held < 1)
        error($sformatf("replay transfer without a credit (valid %b eob %b)", e_rep_valid, e_rep_eob));
      if (drain_at.size() >= depth)
        error("replay receiver buffer overflows");
      drain_at.push_back(cycle + drain_delay);
      transfers++;
    end

    // Oldest entries leave the buffer in order
    if (drain_at.size() > 0 && drain_at[0] <= cycle && cycle >= next_drain) begin
      void'(drain_at.pop_front());
      freed = 1;
      next_drain = cycle + drain_gap + 1;
    end

    held      = held - int'(transfer) + credit_now;
    to_return = to_return + freed - credit_now;
  endfunction

  // The block still runs at the first low edge of geo_rst_n and still shows its transfers at the
  // second, so both are accounted, but only the first one's credits count. The receiver resets
  // with the second low edge, and the block counts credits again from the second high edge.
  always @(posedge geo_clk) begin
    cycle <= cycle + 1;
    if (geo_rst_n !== 1'b1) begin
      if (low_edges < 2)
        account(low_edges == 0);
      if (low_edges >= 1) begin
        lost_credits += int'(e_rep_credit[0]) + int'(e_rep_credit[1]);
        held       = 0;
        to_return  = depth;
        drain_at   = {};
        next_drain = 0;
      end
      low_edges  <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges <= 0;
      if (high_edges >= 1)
        account(1'b1);
      else if (e_rep_credit !== 2'b00)
        lost_credits += int'(e_rep_credit[0]) + int'(e_rep_credit[1]);
      if (high_edges < 2)
        high_edges <= high_edges + 1;
    end
  end

  // Credits are driven on the falling edge and counted by the block at the next rising edge. The
  // first ones after a reset are sampled at the second high edge. With early_credits set, credits
  // that the block must drop are offered from the second low edge up to the first high edge.
  always @(negedge geo_clk) begin
    if (geo_rst_n !== 1'b1 || high_edges == 0)
      e_rep_credit <= (early_credits && low_edges >= 1) ? 2'($urandom_range(3)) : 2'b00;
    else if (withhold)
      e_rep_credit <= 2'b00;
    else if (to_return >= 2)
      e_rep_credit <= 2'b11;
    else if (to_return == 1)
      e_rep_credit <= 2'b01;
    else
      e_rep_credit <= 2'b00;
  end

endmodule
