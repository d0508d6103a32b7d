// Batch and bank control of the west input.
// Each beat taken gets its tags here (first, last, load, bank, beat number), and a batch closes on
// w_last or on its 8,192nd beat. A closed bank becomes full BANK_FULL_DELAY cycles after its
// closing beat, when every slice has written its last word, and only then is it reported to the
// replay sequencer in the east zone, which answers with its pops and end-of-batch departures.
// w_ready is a register that falls when a batch closes while the other bank is still busy, and
// rises the cycle after the end-of-batch report that frees that bank has arrived.
module scu_batch_ctrl
  import scu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // West handshake
  input  logic                   w_valid,
  input  logic                   w_last,
  output logic                   w_ready,
  output logic                   take,

  // Tags of the beat taken this cycle
  output logic                   tag_first,
  output logic                   tag_last,
  output logic                   tag_load,
  output logic                   tag_bank,
  output logic [BEAT_W-1:0]      tag_beat,

  // Apply
  input  logic [7:0]             enable,
  input  logic                   apply_pending,
  output logic                   apply_taken,
  output logic [7:0]             active_enable,
  output logic                   batch_closed,

  // Batch masks towards the assembler
  output logic                   mask_event,
  output logic                   mask_bank,
  output logic [7:0]             mask_value,

  // Full banks towards the sequencer
  output logic                   full_event,
  output logic                   full_bank,
  output logic [WORD_ADDR_W-1:0] full_last_word,

  // Events and status from the sequencer
  input  logic                   seq_popped,
  input  logic                   seq_eob_sent,
  input  logic                   seq_eob_bank,
  input  logic [1:0]             seq_reads_done,
  input  logic [1:0]             seq_survivors_sent,
  input  logic                   seq_busy,
  input  logic [5:0]             seq_credits,

  // Status
  output logic [3:0]             bank_states,
  output logic [1:0]             queue_count,
  output logic [1:0]             bank_read,
  output logic                   eob_sent,
  output logic [1:0]             survivors_sent,
  output logic                   replay_busy,
  output logic [5:0]             credits
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] FILLING   = 2'd1;
  localparam logic [1:0] FULL      = 2'd2;
  localparam logic [1:0] REPLAYING = 2'd3;

  localparam int DELAY_W = $clog2(BANK_FULL_DELAY);

  logic [1:0]             bank_state     [2];
  logic                   fill_bank;
  logic                   head_bank;
  logic [BEAT_W-1:0]      beat_count;
  logic [WORD_ADDR_W-1:0] batch_last_word[2];
  logic [1:0]             closing;
  logic [1:0]             full_now;
  logic [DELAY_W-1:0]     full_countdown [2];

  // Beat tags
  assign take      = w_valid && w_ready;
  assign tag_first = (beat_count == '0);
  assign tag_last  = w_last || (beat_count == BEAT_W'(BATCH_BEATS - 1));
  assign tag_load  = tag_first && apply_pending;
  assign tag_bank  = fill_bank;
  assign tag_beat  = beat_count;

  assign apply_taken  = take && tag_load;
  assign batch_closed = take && tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      fill_bank  <= 1'b0;
    end else if (take) begin
      if (tag_last) begin
        beat_count <= '0;
        fill_bank  <= !fill_bank;
      end else begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // Sequencer events
  // Every signal from the east zone enters a plain register here, because the path is most of a
  // cycle of wire.
  logic       pop_arrived;
  logic       eob_arrived;
  logic       eob_arrived_bank;
  logic [1:0] reads_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_arrived      <= 1'b0;
      eob_arrived      <= 1'b0;
      eob_arrived_bank <= 1'b0;
      reads_done       <= '0;
      survivors_sent   <= '0;
      replay_busy      <= 1'b0;
      credits          <= '0;
    end else begin
      pop_arrived      <= seq_popped;
      eob_arrived      <= seq_eob_sent;
      eob_arrived_bank <= seq_eob_bank;
      reads_done       <= seq_reads_done;
      survivors_sent   <= seq_survivors_sent;
      replay_busy      <= seq_busy;
      credits          <= seq_credits;
    end
  end

  assign eob_sent = eob_arrived;

  // Ready
  // A bank counts as free in the cycle its end-of-batch report arrives, one cycle before its
  // state says so, which keeps w_ready two edges behind the transfer on e_rep_*.
  logic [1:0] bank_free;
  logic       ready_next;

  for (genvar bank = 0; bank < 2; bank++) begin : g_free
    assign bank_free[bank] = (bank_state[bank] == FREE) || (eob_arrived && (eob_arrived_bank == bank));
  end

  always_comb begin
    if (batch_closed) begin
      ready_next = bank_free[!fill_bank];
    end else if (!w_ready) begin
      ready_next = bank_free[fill_bank];
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ready <= 1'b0;
    end else begin
      w_ready <= ready_next;
    end
  end

  // Enable masks
  // The batch's mask leaves for the assembler with its first beat, and the assembler keeps a copy
  // per bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_enable <= '0;
    end else if (take && tag_load) begin
      active_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_event <= 1'b0;
    end else begin
      mask_event <= take && tag_first;
    end
  end

  always_ff @(posedge clk) begin
    mask_bank  <= fill_bank;
    mask_value <= tag_load ? enable : active_enable;
  end

  // Close queue
  // Batches close in alternate banks, so the queue keeps only its length and the bank of its
  // head, which turns over on every pop. The sequencer keeps its own copy of the entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      head_bank   <= 1'b0;
    end else begin
      if (batch_closed && !pop_arrived) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop_arrived && !batch_closed) begin
        queue_count <= queue_count - 1'b1;
      end
      if (pop_arrived) begin
        head_bank <= !head_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_last_word[0] <= '0;
      batch_last_word[1] <= '0;
    end else if (batch_closed) begin
      batch_last_word[fill_bank] <= beat_count[BEAT_W-1 -: WORD_ADDR_W];
    end
  end

  // Bank states
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic close_here;

    assign close_here     = batch_closed && (fill_bank == bank);
    assign full_now[bank] = closing[bank] && (full_countdown[bank] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closing[bank]        <= 1'b0;
        full_countdown[bank] <= '0;
      end else if (close_here) begin
        closing[bank]        <= 1'b1;
        full_countdown[bank] <= DELAY_W'(BANK_FULL_DELAY - 1);
      end else if (full_now[bank]) begin
        closing[bank]        <= 1'b0;
      end else if (closing[bank]) begin
        full_countdown[bank] <= full_countdown[bank] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[bank] <= FREE;
      end else begin
        case (bank_state[bank])
          FREE: begin
            if (take && tag_first && (fill_bank == bank)) begin
              bank_state[bank] <= FILLING;
            end
          end
          FILLING: begin
            if (full_now[bank]) begin
              bank_state[bank] <= FULL;
            end
          end
          FULL: begin
            if (pop_arrived && (head_bank == bank)) begin
              bank_state[bank] <= REPLAYING;
            end
          end
          default: begin
            if (eob_arrived && (eob_arrived_bank == bank)) begin
              bank_state[bank] <= FREE;
            end
          end
        endcase
      end
    end

    // The sequencer's read flags arrive on the same edge as the state change of its pop.
    assign bank_read[bank]          = (bank_state[bank] == REPLAYING) && reads_done[bank];
    assign bank_states[2*bank +: 2] = bank_state[bank];
  end

  // Full report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_event <= 1'b0;
    end else begin
      full_event <= full_now != '0;
    end
  end

  always_ff @(posedge clk) begin
    full_bank      <= full_now[1];
    full_last_word <= batch_last_word[full_now[1]];
  end

  // Checks
  // They start once a reset has been seen. The registered reset powers up unknown in a gate-level
  // run and can read as released before the first edge, with every register still at random.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(batch_closed && (queue_count == 2'd2) && !pop_arrived))
        else $error("close queue overflow");
      assert (!(pop_arrived && ((queue_count == '0) || (bank_state[head_bank] != FULL))))
        else $error("close queue popped while its head is not full");
      assert (!(eob_arrived && (bank_state[eob_arrived_bank] != REPLAYING)))
        else $error("end-of-batch report for a bank that is not replaying");
      assert (!(batch_closed && (queue_count == '0) && (fill_bank != head_bank)))
        else $error("batch closed out of bank order");
    end
  end
`endif

endmodule
