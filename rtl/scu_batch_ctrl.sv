// Batch and bank control of the west input.
// Each beat taken gets its tags here (first, last, load, bank, beat number), and a batch closes on
// w_last or on its 8,192nd beat. A closed bank becomes full BANK_FULL_DELAY cycles after its
// closing beat, when every slice has written its last word, and only then is the batch offered to
// the replay sequencer. w_ready is a register that falls when a batch closes while the other bank
// is still busy, and rises the cycle after that bank has been freed.
module scu_batch_ctrl
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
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

  // Visibility assembler
  output logic [7:0]             bank_mask0,
  output logic [7:0]             bank_mask1,
  input  logic [7:0]             seen0,
  input  logic [7:0]             seen1,

  // Close queue head, towards the sequencer
  output logic                   head_ready,
  output logic                   head_bank,
  output logic [WORD_ADDR_W-1:0] head_last_word,
  output logic [SLICES-1:0]      head_cascades,
  input  logic                   head_pop,

  // Release
  input  logic                   eob_sent,
  input  logic                   eob_bank,
  input  logic [SLICES-1:0]      rp_lastrd,

  // Status
  output logic [3:0]             bank_states,
  output logic [1:0]             queue_count,
  output logic [1:0]             bank_read
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] FILLING   = 2'd1;
  localparam logic [1:0] FULL      = 2'd2;
  localparam logic [1:0] REPLAYING = 2'd3;

  localparam int DELAY_W = $clog2(BANK_FULL_DELAY);

  logic [1:0]             bank_state     [2];
  logic                   fill_bank;
  logic [BEAT_W-1:0]      beat_count;
  logic [7:0]             batch_mask     [2];
  logic [7:0]             batch_flags    [2];
  logic [WORD_ADDR_W-1:0] batch_last_word[2];
  logic [1:0]             closing;
  logic [DELAY_W-1:0]     full_countdown [2];
  logic [SLICES-1:0]      read_pending   [2];
  logic                   serving_bank;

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

  // Ready
  // The next value looks only at registered bank states, so a bank freed at edge e lets the
  // input go on from edge e + 1.
  logic ready_next;

  always_comb begin
    if (batch_closed) begin
      ready_next = (bank_state[!fill_bank] == FREE);
    end else if (!w_ready) begin
      ready_next = (bank_state[fill_bank] == FREE);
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_enable <= '0;
      batch_mask[0] <= '0;
      batch_mask[1] <= '0;
    end else if (take && tag_first) begin
      if (tag_load) begin
        active_enable         <= enable;
        batch_mask[fill_bank] <= enable;
      end else begin
        batch_mask[fill_bank] <= active_enable;
      end
    end
  end

  assign bank_mask0 = batch_mask[0];
  assign bank_mask1 = batch_mask[1];

  // Close queue
  // Batches close in alternate banks, so the queue keeps only its length and the bank of its
  // head, which turns over on every pop. The rest of an entry stays in the bank's own registers
  // until the sequencer copies it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      head_bank   <= 1'b0;
    end else begin
      if (batch_closed && !head_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (head_pop && !batch_closed) begin
        queue_count <= queue_count - 1'b1;
      end
      if (head_pop) begin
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

  assign head_ready     = (queue_count != '0) && (bank_state[head_bank] == FULL);
  assign head_last_word = batch_last_word[head_bank];
  assign head_cascades  = batch_mask[head_bank][SLICES-1:0] & batch_flags[head_bank][SLICES-1:0];

  // Bank states
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic close_here;
    logic full_now;

    assign close_here = batch_closed && (fill_bank == bank);
    assign full_now   = closing[bank] && (full_countdown[bank] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closing[bank]        <= 1'b0;
        full_countdown[bank] <= '0;
      end else if (close_here) begin
        closing[bank]        <= 1'b1;
        full_countdown[bank] <= DELAY_W'(BANK_FULL_DELAY - 1);
      end else if (full_now) begin
        closing[bank]        <= 1'b0;
      end else if (closing[bank]) begin
        full_countdown[bank] <= full_countdown[bank] - 1'b1;
      end
    end

    // The assembler's flags of a batch are final 10 cycles after its closing beat, so they
    // are copied when the bank becomes full.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        batch_flags[bank] <= '0;
      end else if (full_now) begin
        batch_flags[bank] <= (bank == 0) ? seen0 : seen1;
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
            if (full_now) begin
              bank_state[bank] <= FULL;
            end
          end
          FULL: begin
            if (head_pop && (head_bank == bank)) begin
              bank_state[bank] <= REPLAYING;
            end
          end
          default: begin
            if (eob_sent && (eob_bank == bank)) begin
              bank_state[bank] <= FREE;
            end
          end
        endcase
      end
    end

    // Read status
    // Cascades that are not replayed count as read from the start of the batch's replay.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[bank] <= '0;
      end else if (head_pop && (head_bank == bank)) begin
        read_pending[bank] <= head_cascades;
      end else if (serving_bank == bank) begin
        read_pending[bank] <= read_pending[bank] & ~rp_lastrd;
      end
    end

    assign bank_read[bank]          = (bank_state[bank] == REPLAYING) && (read_pending[bank] == '0);
    assign bank_states[2*bank +: 2] = bank_state[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving_bank <= 1'b0;
    end else if (head_pop) begin
      serving_bank <= head_bank;
    end
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(batch_closed && (queue_count == 2'd2) && !head_pop))
        else $error("close queue overflow");
      assert (!(head_pop && !head_ready))
        else $error("close queue popped while its head is not full");
      assert (!(batch_closed && (queue_count == '0) && (fill_bank != head_bank)))
        else $error("batch closed out of bank order");
    end
  end

endmodule
