// Replay start terms of one slice, as the frozen reader forms them and as three surviving
// mutants would. A mutant whose terms agree with the reader's at every start changes nothing,
// since pending takes start_pending only on a start and start_found is gated by the start.
module replay_start_check
  import scu_pkg::*;
(
  input logic                        clk,
  input logic                        start,
  input logic                        start_bank,
  input logic [WORD_ADDR_W-1:0]      last_word,
  input logic [1:0][WORDS-1:0]       word_map,
  input logic [1:0]                  bank_nonempty,
  input logic [1:0][WORD_ADDR_W-1:0] first_word
);

  logic [WORDS-1:0]       map;
  logic [WORD_ADDR_W-1:0] start_word;
  logic [WORD_ADDR_W-1:0] last_word_or_8;

  assign map            = word_map[start_bank];
  assign start_word     = first_word[start_bank];
  assign last_word_or_8 = last_word | 8'h08;

  function automatic logic [WORDS-1:0] pending(input logic [WORDS-1:0] words,
                                               input logic [WORD_ADDR_W-1:0] low,
                                               input logic [WORD_ADDR_W-1:0] high);
    for (int word = 0; word < WORDS; word++) begin
      pending[word] = words[word] && (WORD_ADDR_W'(word) > low) && (WORD_ADDR_W'(word) <= high);
    end
  endfunction

  // Slice survivor 23: word 166's upper compare reads 134 (bit 5 of the constant inverted)
  logic word_166;
  logic word_166_mutant;

  assign word_166        = map[166] && (8'd166 > start_word) && (8'd166 <= last_word);
  assign word_166_mutant = map[166] && (8'd166 > start_word) && (8'd134 <= last_word);

  // Top survivor 27: word 47's lower compare loses bit 7 of the start word
  logic word_47;
  logic word_47_mutant;

  assign word_47        = map[47] && (8'd47 > start_word) && (8'd47 <= last_word);
  assign word_47_mutant = map[47] && (8'd47 > {1'b0, start_word[6:0]}) && (8'd47 <= last_word);

  // Top survivor 4: bit 3 of the captured last word stuck at 1
  logic             found;
  logic             found_mutant;
  logic [WORDS-1:0] words;
  logic [WORDS-1:0] words_mutant;

  assign found        = bank_nonempty[start_bank] && (start_word <= last_word);
  assign found_mutant = bank_nonempty[start_bank] && (start_word <= last_word_or_8);
  assign words        = pending(map, start_word, last_word);
  assign words_mutant = pending(map, start_word, last_word_or_8);

  always @(*) begin
    if (start) begin
`ifdef CHECK_23
      assert (word_166 == word_166_mutant);
`endif
`ifdef CHECK_27
      assert (word_47 == word_47_mutant);
`endif
`ifdef CHECK_4
      assert (found == found_mutant);
      assert (words == words_mutant);
`endif
    end
  end

endmodule
