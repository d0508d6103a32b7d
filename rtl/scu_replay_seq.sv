// Replay sequencer, east FIFO and credit counter, in the east zone.
// Batch control reports each bank that becomes full, and the sequencer serves those batches in
// order, taking the cascades to replay from the assembler's survivor flags. It starts every such
// cascade in ascending order, each as soon as the previous one has reported its last read, and lets
// one slice at a time send. Transfers land in a 16-entry FIFO that the credit counter drains onto
// e_rep_*, and every batch ends with an end-of-batch transfer whose departure frees its bank.
module scu_replay_seq
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Full banks from batch control
  input  logic                   full_event,
  input  logic                   full_bank,
  input  logic [WORD_ADDR_W-1:0] full_last_word,

  // Survivor flags from the assembler
  input  logic [7:0]             seen0,
  input  logic [7:0]             seen1,

  // Replay control to the spine
  output logic [SLICES-1:0]      rp_start,
  output logic [SLICES-1:0]      rp_go,
  output logic                   rp_bank,
  output logic [WORD_ADDR_W-1:0] rp_last_word,

  // Replay from the spine
  input  logic [LANES-1:0]       rp_valid,
  input  logic [2*INDEX_W-1:0]   rp_idx,
  input  logic [SLICES-1:0]      rp_done,
  input  logic [SLICES-1:0]      rp_lastrd,

  // East replay output
  output logic [LANES-1:0]       e_rep_valid,
  output logic [2*INDEX_W-1:0]   e_rep_idx,
  output logic [5:0]             e_rep_casc,
  output logic                   e_rep_eob,
  input  logic [LANES-1:0]       e_rep_credit,

  // Events and status towards batch control
  output logic                   popped,
  output logic                   eob_sent,
  output logic                   eob_bank,
  output logic [1:0]             reads_done,
  output logic [1:0]             survivors_sent,
  output logic                   busy,
  output logic [5:0]             credits
);

  localparam int FIFO_DEPTH  = 16;
  localparam int FIFO_PTR_W  = $clog2(FIFO_DEPTH);
  localparam int CASC_W      = $clog2(SLICES);
  localparam int MAX_CREDITS = 32;
  localparam int ENTRY_W     = LANES + 2 * INDEX_W + 6 + 2;

  function automatic logic [CASC_W-1:0] lowest(input logic [SLICES-1:0] bits);
    lowest = '0;
    for (int index = SLICES - 1; index >= 0; index--) begin
      if (bits[index]) begin
        lowest = CASC_W'(index);
      end
    end
  endfunction

  // Full batches
  // A bank's report arrives in a plain register after its trip across the die. The sequencer
  // counts the batches that wait and keeps each one's last word, and the batch that arrives
  // this cycle can be taken at once.
  logic                   full_arrived;
  logic                   full_arrived_bank;
  logic [WORD_ADDR_W-1:0] full_arrived_last_word;
  logic [WORD_ADDR_W-1:0] waiting_last_word [2];
  logic [1:0]             waiting;
  logic                   head_bank;
  logic                   head_ready;
  logic                   head_pop;
  logic [WORD_ADDR_W-1:0] head_last_word;
  logic [SLICES-1:0]      head_cascades;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_arrived <= 1'b0;
    end else begin
      full_arrived <= full_event;
    end
  end

  always_ff @(posedge clk) begin
    full_arrived_bank      <= full_bank;
    full_arrived_last_word <= full_last_word;
    if (full_arrived) begin
      waiting_last_word[full_arrived_bank] <= full_arrived_last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting   <= '0;
      head_bank <= 1'b0;
    end else begin
      waiting <= waiting + full_arrived - head_pop;
      if (head_pop) begin
        head_bank <= !head_bank;
      end
    end
  end

  // The assembler's flags of a bank hold only enabled cascades and stay final from 10 cycles
  // after the closing beat until the bank is filled again.
  assign head_ready     = (waiting != '0) || full_arrived;
  assign head_last_word = (full_arrived && (full_arrived_bank == head_bank)) ? full_arrived_last_word
                                                                             : waiting_last_word[head_bank];
  assign head_cascades  = head_bank ? seen1[SLICES-1:0] : seen0[SLICES-1:0];

  // Replay arrival register
  logic [LANES-1:0]     arrive_valid;
  logic [2*INDEX_W-1:0] arrive_idx;
  logic [SLICES-1:0]    arrive_done;
  logic [SLICES-1:0]    arrive_lastrd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid  <= '0;
      arrive_done   <= '0;
      arrive_lastrd <= '0;
    end else begin
      arrive_valid  <= rp_valid;
      arrive_done   <= rp_done;
      arrive_lastrd <= rp_lastrd;
    end
  end

  always_ff @(posedge clk) begin
    arrive_idx <= rp_idx;
  end

  // Sequencer state
  logic                 running;
  logic [SLICES-1:0]    to_start;
  logic [SLICES-1:0]    started;
  logic                 awaiting_lastrd;
  logic                 sending;
  logic [CASC_W-1:0]    send_casc;
  logic                 batch_bank;

  // FIFO state
  logic [ENTRY_W-1:0]    fifo_entry [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] write_ptr;
  logic [FIFO_PTR_W-1:0] read_ptr;
  logic [FIFO_PTR_W:0]   fifo_count;
  logic [GO_LOOP-1:0]    go_history;

  // Batch start
  logic finish;

  assign head_pop = !running && head_ready;
  assign finish   = running && (to_start == '0) && (started == '0) && !sending && !awaiting_lastrd
                    && (fifo_count != (FIFO_PTR_W+1)'(FIFO_DEPTH));

  // Cascade starts
  // The next cascade starts in the cycle its predecessor's last read comes back, so the next
  // slice fetches its first words while the current one is still sending.
  logic [SLICES-1:0] start_candidates;
  logic              start_now;
  logic [CASC_W-1:0] start_casc;

  assign start_candidates = head_pop ? head_cascades : (running ? to_start : '0);
  assign start_now        = (start_candidates != '0) && (!awaiting_lastrd || (arrive_lastrd != '0));
  assign start_casc       = lowest(start_candidates);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running         <= 1'b0;
      to_start        <= '0;
      awaiting_lastrd <= 1'b0;
      rp_start        <= '0;
      rp_bank         <= 1'b0;
      rp_last_word    <= '0;
      batch_bank      <= 1'b0;
    end else begin
      if (head_pop) begin
        running      <= 1'b1;
        batch_bank   <= head_bank;
        rp_bank      <= head_bank;
        rp_last_word <= head_last_word;
      end else if (finish) begin
        running      <= 1'b0;
      end

      rp_start <= '0;
      if (start_now) begin
        rp_start[start_casc] <= 1'b1;
        awaiting_lastrd      <= 1'b1;
        to_start             <= start_candidates & ~(SLICES'(1) << start_casc);
      end else begin
        if (arrive_lastrd != '0) begin
          awaiting_lastrd <= 1'b0;
        end
        if (head_pop) begin
          to_start <= head_cascades;
        end
      end
    end
  end

  // Sending slice
  // Only the slice in send_casc has rp_go, and its successor gets it in the cycle after the
  // current one's rp_done arrives, which is also the last cycle its transfers can arrive.
  logic              done_now;
  logic [SLICES-1:0] started_left;
  logic              sending_next;
  logic [CASC_W-1:0] send_casc_next;
  logic              space_ok;

  assign done_now       = sending && arrive_done[send_casc];
  assign started_left   = started & ~((done_now ? SLICES'(1) : '0) << send_casc);
  assign sending_next   = (sending && !done_now) || (started_left != '0);
  assign send_casc_next = (sending && !done_now) ? send_casc : lowest(started_left);

  // A transfer allowed by rp_go is pushed up to GO_LOOP edges later, so rp_go stays high
  // only while the FIFO has room for everything it may already have allowed.
  logic [FIFO_PTR_W+1:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int index = 0; index < GO_LOOP; index++) begin
      in_flight = in_flight + go_history[index];
    end
  end

  assign space_ok = ({1'b0, fifo_count} + in_flight) < (FIFO_PTR_W+2)'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started    <= '0;
      sending    <= 1'b0;
      send_casc  <= '0;
      rp_go      <= '0;
      go_history <= '0;
    end else begin
      started    <= (start_now ? (SLICES'(1) << start_casc) : '0) | started_left;
      sending    <= sending_next;
      send_casc  <= send_casc_next;
      rp_go      <= '0;
      if (sending_next && space_ok) begin
        rp_go[send_casc_next] <= 1'b1;
      end
      go_history <= {go_history[GO_LOOP-2:0], sending_next && space_ok};
    end
  end

  // FIFO push
  logic               push_transfer;
  logic               push;
  logic [ENTRY_W-1:0] push_entry;
  logic [5:0]         arriving_casc;
  logic [2*INDEX_W-1:0] arriving_idx;

  assign push_transfer = (arrive_valid != '0);
  assign push          = push_transfer || finish;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign arriving_casc[lane * 3 +: 3]             = arrive_valid[lane] ? 3'(send_casc) : 3'd0;
    assign arriving_idx[lane * INDEX_W +: INDEX_W]  = arrive_valid[lane] ? arrive_idx[lane * INDEX_W +: INDEX_W] : '0;
  end

  // Entry fields, low to high: valid, idx, casc, end of batch, bank
  assign push_entry = finish ? {batch_bank, 1'b1, 6'd0, {(2*INDEX_W){1'b0}}, 2'b00}
                             : {1'b0, 1'b0, arriving_casc, arriving_idx, arrive_valid};

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_ptr] <= push_entry;
    end
  end

  // Credits and send
  // e_rep_credit enters the counter without an input register. The counter sits in the east zone
  // beside the pins, so the path is the pin's buffer and a short adder.
  logic               send;
  logic [ENTRY_W-1:0] head_entry;
  logic [6:0]         credits_next;

  assign send       = (fifo_count != '0) && (credits != '0);
  assign head_entry = fifo_entry[read_ptr];
  assign credits_next = 7'(credits) + 7'(e_rep_credit[0]) + 7'(e_rep_credit[1]) - 7'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fifo_count <= '0;
      credits    <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fifo_count <= fifo_count + push - send;
      credits    <= credits_next[5:0];
    end
  end

  // East output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_rep_valid <= '0;
      e_rep_idx   <= '0;
      e_rep_casc  <= '0;
      e_rep_eob   <= 1'b0;
    end else if (send) begin
      e_rep_valid <= head_entry[0 +: LANES];
      e_rep_idx   <= head_entry[LANES +: 2*INDEX_W];
      e_rep_casc  <= head_entry[LANES + 2*INDEX_W +: 6];
      e_rep_eob   <= head_entry[LANES + 2*INDEX_W + 6];
    end else begin
      e_rep_valid <= '0;
      e_rep_idx   <= '0;
      e_rep_casc  <= '0;
      e_rep_eob   <= 1'b0;
    end
  end

  // Read status
  // Cascades that are not replayed count as read from the start of the batch's replay.
  logic [SLICES-1:0] read_pending [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[bank] <= '0;
      end else if (head_pop && (head_bank == bank)) begin
        read_pending[bank] <= head_cascades;
      end else if (batch_bank == bank) begin
        read_pending[bank] <= read_pending[bank] & ~arrive_lastrd;
      end
    end
  end

  // Events and status towards batch control
  // Every signal to the west zone leaves from a register here, because the path is most of a
  // cycle of wire.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped         <= 1'b0;
      eob_sent       <= 1'b0;
      eob_bank       <= 1'b0;
      reads_done     <= '0;
      survivors_sent <= '0;
      busy           <= 1'b0;
    end else begin
      popped         <= head_pop;
      eob_sent       <= send && head_entry[ENTRY_W-2];
      eob_bank       <= head_entry[ENTRY_W-1];
      reads_done     <= {read_pending[1] == '0, read_pending[0] == '0};
      survivors_sent <= send ? 2'(head_entry[0]) + 2'(head_entry[1]) : 2'd0;
      busy           <= running || (fifo_count != '0);
    end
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
      assert (credits_next <= 7'(MAX_CREDITS))
        else $error("replay receiver returned more than %0d credits", MAX_CREDITS);
      assert (!(push && !send && (fifo_count == (FIFO_PTR_W+1)'(FIFO_DEPTH))))
        else $error("east replay FIFO overflow");
      assert (!(push_transfer && finish))
        else $error("replay transfer met the end-of-batch push");
      assert (!(push_transfer && !sending))
        else $error("replay transfer from a slice without rp_go");
      assert (!(full_arrived && (waiting == 2'd2)))
        else $error("full bank reported while two batches wait");
      assert (!(full_arrived && (waiting == '0) && (full_arrived_bank != head_bank)))
        else $error("full bank reported out of bank order");
    end
  end
`endif

endmodule
