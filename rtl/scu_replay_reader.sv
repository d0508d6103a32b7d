// Replay reader. A start reads the bank's non-empty words in ascending order up to the batch's last
// word, taking the first word from the writer's record and every later one from a register of the
// words still to read. Each word lands in a registered copy, and while go is high the two lowest set
// bits of the current copy leave as batch indices and are cleared. Up to four words are held or in
// flight, which covers the read loop so that words with one or two survivors still leave one a cycle.
module scu_replay_reader
  import scu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic                              start_bank,
  input  logic [WORD_ADDR_W-1:0]            last_word,
  input  logic                              go,
  input  logic [1:0][WORDS-1:0]             word_map,
  input  logic [1:0]                        bank_nonempty,
  input  logic [1:0][WORD_ADDR_W-1:0]       first_word,
  output logic [1:0]                        read_en,
  output logic [WORD_ADDR_W-1:0]            read_address,
  input  logic [1:0][WORD_BITS-1:0]         read_data,
  output logic                              busy,
  output logic [LANES-1:0]                  send_valid,
  output logic [LANES*INDEX_W-1:0]          send_index,
  output logic                              done,
  output logic                              last_read
);

  localparam int BANKS       = 2;
  localparam int BIT_W       = INDEX_W - WORD_ADDR_W;
  localparam int QUEUE_DEPTH = 3;
  localparam int SLOTS       = QUEUE_DEPTH + 1;
  localparam int CREDIT_W    = 3;
  localparam int COUNT_W     = 2;

  // Lowest set bit of the words still to read, as a tree of pairs
  function automatic logic [WORD_ADDR_W-1:0] lowest_word(input logic [WORDS-1:0] words);
    logic [WORDS-1:0]                   found;
    logic [WORDS-1:0][WORD_ADDR_W-1:0] position;
    found    = words;
    position = '0;
    for (int level = 0; level < WORD_ADDR_W; level++) begin
      for (int node = 0; node < (WORDS >> (level + 1)); node++) begin
        position[node] = found[2 * node] ? position[2 * node]
                                         : (position[2 * node + 1] | WORD_ADDR_W'(1 << level));
        found[node] = found[2 * node] || found[2 * node + 1];
      end
    end
    return position[0];
  endfunction

  // State
  logic                                          scan_bank;
  logic [WORDS-1:0]                              pending;
  logic                                          all_issued;
  logic [CREDIT_W-1:0]                           credits;
  logic                                          arrive;
  logic [WORD_ADDR_W-1:0]                        arrive_word;
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0]         queue_bits;
  logic [QUEUE_DEPTH-1:0][WORD_ADDR_W-1:0]       queue_word;
  logic [COUNT_W-1:0]                            queue_count;
  logic                                          current_valid;
  logic [WORD_BITS-1:0]                          current_bits;
  logic [WORD_ADDR_W-1:0]                        current_word;

  // Start
  logic [WORD_ADDR_W-1:0] start_word;
  logic                   start_found;
  logic                   start_empty;
  logic [WORDS-1:0]       start_pending;

  assign start_word  = first_word[start_bank];
  assign start_found = start && bank_nonempty[start_bank] && (start_word <= last_word);
  assign start_empty = start && !start_found;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      start_pending[word] = word_map[start_bank][word]
                            && (WORD_ADDR_W'(word) > start_word)
                            && (WORD_ADDR_W'(word) <= last_word);
    end
  end

  // Read issue
  logic                   pending_any;
  logic [WORD_ADDR_W-1:0] next_word;
  logic                   issue_next;
  logic                   issue;
  logic [WORD_ADDR_W-1:0] issue_word;
  logic                   issue_bank;

  assign pending_any = |pending;
  assign next_word   = lowest_word(pending);
  assign issue_next  = busy && pending_any && (credits != '0);
  assign issue       = start_found || issue_next;
  assign issue_word  = busy ? next_word : start_word;
  assign issue_bank  = busy ? scan_bank : start_bank;

  // Two lowest set bits and a count that saturates at three, as a tree of pairs
  logic [WORD_BITS-1:0]            node_one;
  logic [WORD_BITS-1:0]            node_two;
  logic [WORD_BITS-1:0]            node_three;
  logic [WORD_BITS-1:0][BIT_W-1:0] node_first;
  logic [WORD_BITS-1:0][BIT_W-1:0] node_second;

  always_comb begin
    node_one    = current_bits;
    node_two    = '0;
    node_three  = '0;
    node_first  = '0;
    node_second = '0;
    for (int level = 0; level < BIT_W; level++) begin
      for (int node = 0; node < (WORD_BITS >> (level + 1)); node++) begin
        node_second[node] = node_two[2 * node] ? node_second[2 * node]
                          : node_one[2 * node] ? (node_first[2 * node + 1] | BIT_W'(1 << level))
                          : (node_second[2 * node + 1] | BIT_W'(1 << level));
        node_first[node]  = node_one[2 * node] ? node_first[2 * node]
                          : (node_first[2 * node + 1] | BIT_W'(1 << level));
        node_three[node]  = node_three[2 * node] || node_three[2 * node + 1]
                            || (node_two[2 * node] && node_one[2 * node + 1])
                            || (node_one[2 * node] && node_two[2 * node + 1]);
        node_two[node]    = node_two[2 * node] || node_two[2 * node + 1]
                            || (node_one[2 * node] && node_one[2 * node + 1]);
        node_one[node]    = node_one[2 * node] || node_one[2 * node + 1];
      end
    end
  end

  // Bits left after this cycle: those with two or more set bits below them
  logic [WORD_BITS-1:0] at_least_one;
  logic [WORD_BITS-1:0] at_least_two;
  logic [WORD_BITS-1:0] remaining;

  always_comb begin
    at_least_one = current_bits;
    at_least_two = '0;
    for (int span = 1; span < WORD_BITS; span = span * 2) begin
      for (int position = WORD_BITS - 1; position >= span; position--) begin
        at_least_two[position] = at_least_two[position] || at_least_two[position - span]
                                 || (at_least_one[position] && at_least_one[position - span]);
        at_least_one[position] = at_least_one[position] || at_least_one[position - span];
      end
    end
  end

  assign remaining = current_bits & {at_least_two[WORD_BITS-2:0], 1'b0};

  logic             has_first;
  logic             has_second;
  logic             word_ends;
  logic [BIT_W-1:0] first_bit;
  logic [BIT_W-1:0] second_bit;

  assign has_first  = node_one[0];
  assign has_second = node_two[0];
  assign word_ends  = !node_three[0];
  assign first_bit  = node_first[0];
  assign second_bit = node_second[0];

  // Word flow
  logic send;
  logic retire;
  logic take_next;
  logic from_queue;
  logic from_sram;
  logic push;
  logic finish;

  assign send       = go && current_valid;
  assign retire     = send && word_ends;
  assign take_next  = !current_valid || retire;
  assign from_queue = take_next && (queue_count != '0);
  assign from_sram  = take_next && (queue_count == '0) && arrive;
  assign push       = arrive && !from_sram;
  assign finish     = retire && all_issued && (credits == CREDIT_W'(SLOTS - 1));

  logic [COUNT_W-1:0] push_slot;

  assign push_slot = queue_count - COUNT_W'(from_queue);

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      all_issued    <= 1'b0;
      credits       <= CREDIT_W'(SLOTS);
      read_en       <= '0;
      arrive        <= 1'b0;
      queue_count   <= '0;
      current_valid <= 1'b0;
    end else begin
      if (start_found) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (start) begin
        all_issued <= 1'b0;
      end else if (busy && !pending_any) begin
        all_issued <= 1'b1;
      end

      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(retire);

      for (int bank = 0; bank < BANKS; bank++) begin
        read_en[bank] <= issue && (issue_bank == 1'(bank));
      end
      arrive <= |read_en;

      queue_count <= push_slot + COUNT_W'(push);

      if (take_next) begin
        current_valid <= from_queue || from_sram;
      end
    end
  end

  // Scan state and word copies
  logic replay_enable;
  logic replay_clk;

  assign replay_enable = busy || start || !rst_n;

  scu_clock_gate u_replay_gate (
    .clk       (clk),
    .enable    (replay_enable),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start) begin
      pending <= start_pending;
    end else if (issue_next) begin
      pending <= pending & ~(WORDS'(1) << next_word);
    end
  end

  always_ff @(posedge replay_clk) begin
    if (start) begin
      scan_bank <= start_bank;
    end

    if (issue) begin
      read_address <= issue_word;
    end
    arrive_word <= read_address;

    if (from_queue) begin
      for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
        queue_bits[entry] <= queue_bits[entry + 1];
        queue_word[entry] <= queue_word[entry + 1];
      end
    end
    if (push) begin
      queue_bits[push_slot] <= read_data[scan_bank];
      queue_word[push_slot] <= arrive_word;
    end

    if (from_queue) begin
      current_bits <= queue_bits[0];
      current_word <= queue_word[0];
    end else if (from_sram) begin
      current_bits <= read_data[scan_bank];
      current_word <= arrive_word;
    end else if (send) begin
      current_bits <= remaining;
    end
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= '0;
      send_index <= '0;
      done       <= 1'b0;
      last_read  <= 1'b0;
    end else begin
      send_valid[0] <= send && has_first;
      send_valid[1] <= send && has_second;
      send_index[0 +: INDEX_W]       <= (send && has_first) ? {current_word, first_bit} : '0;
      send_index[INDEX_W +: INDEX_W] <= (send && has_second) ? {current_word, second_bit} : '0;
      done      <= finish || start_empty;
      last_read <= start_empty || (busy && !pending_any && !all_issued);
    end
  end

endmodule
