// Batch control and replay sequencer wired as in the top, with every signal that leaves them
module control_pair
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   w_valid,
  input  logic                   w_last,
  input  logic [7:0]             enable,
  input  logic                   apply_pending,
  input  logic [7:0]             seen0,
  input  logic [7:0]             seen1,
  input  logic [LANES-1:0]       rp_valid,
  input  logic [2*INDEX_W-1:0]   rp_idx,
  input  logic [SLICES-1:0]      rp_done,
  input  logic [SLICES-1:0]      rp_lastrd,
  input  logic [LANES-1:0]       e_rep_credit,
  output logic [127:0]           observed
);

  logic                   w_ready;
  logic                   take;
  logic                   tag_first;
  logic                   tag_last;
  logic                   tag_load;
  logic                   tag_bank;
  logic [BEAT_W-1:0]      tag_beat;
  logic                   apply_taken;
  logic [7:0]             active_enable;
  logic                   batch_closed;
  logic                   mask_event;
  logic                   mask_bank;
  logic [7:0]             mask_value;
  logic                   full_event;
  logic                   full_bank;
  logic [WORD_ADDR_W-1:0] full_last_word;
  logic                   seq_popped;
  logic                   seq_eob_sent;
  logic                   seq_eob_bank;
  logic [1:0]             seq_reads_done;
  logic [1:0]             seq_survivors_sent;
  logic                   seq_busy;
  logic [5:0]             seq_credits;
  logic [3:0]             bank_states;
  logic [1:0]             queue_count;
  logic [1:0]             bank_read;
  logic                   eob_sent;
  logic [1:0]             survivors_sent;
  logic                   replay_busy;
  logic [5:0]             credits;
  logic [SLICES-1:0]      rp_start;
  logic [SLICES-1:0]      rp_go;
  logic                   rp_bank;
  logic [WORD_ADDR_W-1:0] rp_last_word;
  logic [LANES-1:0]       e_rep_valid;
  logic [2*INDEX_W-1:0]   e_rep_idx;
  logic [5:0]             e_rep_casc;
  logic                   e_rep_eob;

  scu_batch_ctrl u_batch_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .w_valid            (w_valid),
    .w_last             (w_last),
    .w_ready            (w_ready),
    .take               (take),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_load           (tag_load),
    .tag_bank           (tag_bank),
    .tag_beat           (tag_beat),
    .enable             (enable),
    .apply_pending      (apply_pending),
    .apply_taken        (apply_taken),
    .active_enable      (active_enable),
    .batch_closed       (batch_closed),
    .mask_event         (mask_event),
    .mask_bank          (mask_bank),
    .mask_value         (mask_value),
    .full_event         (full_event),
    .full_bank          (full_bank),
    .full_last_word     (full_last_word),
    .seq_popped         (seq_popped),
    .seq_eob_sent       (seq_eob_sent),
    .seq_eob_bank       (seq_eob_bank),
    .seq_reads_done     (seq_reads_done),
    .seq_survivors_sent (seq_survivors_sent),
    .seq_busy           (seq_busy),
    .seq_credits        (seq_credits),
    .bank_states        (bank_states),
    .queue_count        (queue_count),
    .bank_read          (bank_read),
    .eob_sent           (eob_sent),
    .survivors_sent     (survivors_sent),
    .replay_busy        (replay_busy),
    .credits            (credits)
  );

  scu_replay_seq #(.SLICES(SLICES)) u_replay_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .full_event     (full_event),
    .full_bank      (full_bank),
    .full_last_word (full_last_word),
    .seen0          (seen0),
    .seen1          (seen1),
    .rp_start       (rp_start),
    .rp_go          (rp_go),
    .rp_bank        (rp_bank),
    .rp_last_word   (rp_last_word),
    .rp_valid       (rp_valid),
    .rp_idx         (rp_idx),
    .rp_done        (rp_done),
    .rp_lastrd      (rp_lastrd),
    .e_rep_valid    (e_rep_valid),
    .e_rep_idx      (e_rep_idx),
    .e_rep_casc     (e_rep_casc),
    .e_rep_eob      (e_rep_eob),
    .e_rep_credit   (e_rep_credit),
    .popped         (seq_popped),
    .eob_sent       (seq_eob_sent),
    .eob_bank       (seq_eob_bank),
    .reads_done     (seq_reads_done),
    .survivors_sent (seq_survivors_sent),
    .busy           (seq_busy),
    .credits        (seq_credits)
  );

  // Signals to the rest of the top
  assign observed = 128'({w_ready, take, tag_first, tag_last, tag_load, tag_bank, tag_beat,
                          apply_taken, active_enable, batch_closed, mask_event, mask_bank, mask_value,
                          bank_states, queue_count, bank_read, eob_sent, survivors_sent, replay_busy,
                          credits, rp_start, rp_go, rp_bank, rp_last_word,
                          e_rep_valid, e_rep_idx, e_rep_casc, e_rep_eob});

endmodule
