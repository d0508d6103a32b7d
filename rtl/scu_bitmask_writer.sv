// Survivor bitmask writer. The pass bits of beat k go into a 64-bit word register at bits
// 2(k mod 32) and 2(k mod 32) + 1, and the word is written to word k / 32 of the beat's bank when it
// is full or when the batch closes, with the SRAM driven straight from the word register. For each
// bank we also keep a map of the words that hold a survivor and the index of the first such word,
// which let the replay reader skip empty words and start without a search.
module scu_bitmask_writer
  import scu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic                              beat_last,
  input  logic                              beat_bank,
  input  logic [BEAT_W-1:0]                 beat_index,
  input  logic [LANES-1:0]                  pass,
  output logic [1:0]                        write_en,
  output logic [WORD_ADDR_W-1:0]            write_address,
  output logic [WORD_BITS-1:0]              write_data,
  output logic [1:0][WORDS-1:0]             word_map,
  output logic [1:0]                        bank_nonempty,
  output logic [1:0][WORD_ADDR_W-1:0]       first_word
);

  localparam int BANKS  = 2;
  localparam int SLOT_W = BEAT_W - WORD_ADDR_W;

  // Position of the beat in its word
  logic [SLOT_W-1:0]      slot;
  logic [WORD_ADDR_W-1:0] word_address;
  logic                   word_start;
  logic                   word_end;
  logic                   survivor;
  logic [WORD_BITS-1:0]   placed;
  logic [WORD_BITS-1:0]   word_next;

  assign slot         = beat_index[SLOT_W-1:0];
  assign word_address = beat_index[BEAT_W-1:SLOT_W];
  assign word_start   = beat_first || (slot == '0);
  assign word_end     = beat_last || (slot == '1);
  assign survivor     = |pass;
  assign placed       = WORD_BITS'(pass) << (LANES * slot);
  assign word_next    = (word_start ? '0 : write_data) | placed;

  // Word register and maps
  logic word_enable;
  logic word_clk;

  assign word_enable = beat_valid || !rst_n;

  scu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (beat_valid) begin
      write_data    <= word_next;
      write_address <= word_address;
    end
  end

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_map      <= '0;
      bank_nonempty <= '0;
      first_word    <= '0;
    end else if (beat_valid) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (beat_bank == 1'(bank)) begin
          if (beat_first) begin
            word_map[bank]      <= '0;
            bank_nonempty[bank] <= 1'b0;
          end
          if (survivor) begin
            word_map[bank][word_address] <= 1'b1;
            bank_nonempty[bank]          <= 1'b1;
          end
          if (survivor && (beat_first || !bank_nonempty[bank])) begin
            first_word[bank] <= word_address;
          end
        end
      end
    end
  end

  // Write request, one edge ahead of the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_en[bank] <= beat_valid && word_end && (beat_bank == 1'(bank));
      end
    end
  end

endmodule
