// Bad input for the replay start proof: a mutant that reads the start word twice, because
// word 0's lower compare also takes a start word of 0. The proof must find the start that shows it.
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

  assign map        = word_map[start_bank];
  assign start_word = first_word[start_bank];

  always @(*) begin
    if (start) begin
      assert ((map[0] && (8'd0 > start_word) && (8'd0 <= last_word))
              == (map[0] && (8'd0 >= start_word) && (8'd0 <= last_word)));
    end
  end

endmodule
