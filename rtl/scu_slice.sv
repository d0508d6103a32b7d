// Cascade slice, hardened once and placed at every slice position of the top. Every input lands in
// the input register and every output leaves from a register. The beat's tags travel beside the
// three cull stages so that the bitmask writer gets each beat's bank and position with its pass
// bits, and the replay reader sends the survivors of a closed bank back over the rp_* port.
module scu_slice
  import scu_pkg::*;
(
  input  logic                     geo_clk,
  input  logic                     geo_rst_n,
  input  logic [LANES-1:0]         bx_valid,
  input  logic                     bx_first,
  input  logic                     bx_last,
  input  logic                     bx_load,
  input  logic [LANES-1:0]         bx_keep,
  input  logic                     bx_bank,
  input  logic [BEAT_W-1:0]        bx_beat,
  input  logic [BOX_BUS_W-1:0]     bx_box,
  output logic [LANES-1:0]         ps_pass,
  input  logic                     cf_sel,
  input  logic                     cf_we,
  input  logic                     cf_re,
  input  logic [CF_BUS_ADDR_W-1:0] cf_addr,
  input  logic [CF_BUS_W-1:0]      cf_wdata,
  output logic [CF_BUS_W-1:0]      cf_rdata,
  input  logic                     rp_start,
  input  logic                     rp_bank,
  input  logic [WORD_ADDR_W-1:0]   rp_last_word,
  input  logic                     rp_go,
  output logic [LANES-1:0]         rp_valid,
  output logic [LANES*INDEX_W-1:0] rp_idx,
  output logic                     rp_done,
  output logic                     rp_lastrd,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  typedef struct packed {
    logic              first;
    logic              last;
    logic              bank;
    logic [BEAT_W-1:0] index;
  } beat_tag_t;

  // Input register
  logic [LANES-1:0]       valid_s0;
  logic                   load_s0;
  logic [LANES-1:0]       keep_s0;
  beat_tag_t              tag_s0;
  logic [BOX_BUS_W-1:0]   box_s0;
  logic                   cf_sel_s0;
  logic                   cf_we_s0;
  logic                   cf_re_s0;
  logic [CF_BUS_ADDR_W-1:0] cf_addr_s0;
  logic [CF_BUS_W-1:0]    cf_wdata_s0;
  logic                   rp_start_s0;
  logic                   rp_bank_s0;
  logic [WORD_ADDR_W-1:0] rp_last_word_s0;
  logic                   rp_go_s0;

  always_ff @(posedge geo_clk) begin
    if (!geo_rst_n) begin
      valid_s0    <= '0;
      load_s0     <= 1'b0;
      cf_sel_s0   <= 1'b0;
      cf_we_s0    <= 1'b0;
      cf_re_s0    <= 1'b0;
      rp_start_s0 <= 1'b0;
      rp_go_s0    <= 1'b0;
    end else begin
      valid_s0    <= bx_valid;
      load_s0     <= bx_load;
      cf_sel_s0   <= cf_sel;
      cf_we_s0    <= cf_we;
      cf_re_s0    <= cf_re;
      rp_start_s0 <= rp_start;
      rp_go_s0    <= rp_go;
    end
  end

  always_ff @(posedge geo_clk) begin
    keep_s0         <= bx_keep;
    tag_s0.first    <= bx_first;
    tag_s0.last     <= bx_last;
    tag_s0.bank     <= bx_bank;
    tag_s0.index    <= bx_beat;
    box_s0          <= bx_box;
    cf_addr_s0      <= cf_addr;
    cf_wdata_s0     <= cf_wdata;
    rp_bank_s0      <= rp_bank;
    rp_last_word_s0 <= rp_last_word;
  end

  logic beat_s0;

  assign beat_s0 = |valid_s0;

  // Register block
  logic [BOX_W-1:0]     act_bound;
  logic [BOX_W-1:0]     act_finer_bound;
  logic                 act_finer_en;
  logic [COORD_W-1:0]   act_origin_x;
  logic [COORD_W-1:0]   act_origin_y;
  logic [SCALE_W-1:0]   act_scale_x;
  logic [SCALE_W-1:0]   act_scale_y;
  logic                 replay_busy;
  logic [1:0]           bank_nonempty;

  scu_slice_regs u_regs (
    .clk             (geo_clk),
    .rst_n           (geo_rst_n),
    .scan_en         (scan_en),
    .write           (cf_sel_s0 && cf_we_s0),
    .read            (cf_sel_s0 && cf_re_s0),
    .address         (cf_addr_s0[CF_BUS_ADDR_W-1:CF_BYTE_W]),
    .byte_index      (cf_addr_s0[CF_BYTE_W-1:0]),
    .write_data      (cf_wdata_s0),
    .load            (beat_s0 && load_s0),
    .status          ({bank_nonempty, replay_busy}),
    .read_data       (cf_rdata),
    .act_bound       (act_bound),
    .act_finer_bound (act_finer_bound),
    .act_finer_en    (act_finer_en),
    .act_origin_x    (act_origin_x),
    .act_origin_y    (act_origin_y),
    .act_scale_x     (act_scale_x),
    .act_scale_y     (act_scale_y)
  );

  // Cull datapath, three stages to ps_pass
  scu_slice_cull u_cull (
    .clk             (geo_clk),
    .rst_n           (geo_rst_n),
    .in_valid        (valid_s0),
    .in_keep         (keep_s0),
    .in_box          (box_s0),
    .act_bound       (act_bound),
    .act_finer_bound (act_finer_bound),
    .act_finer_en    (act_finer_en),
    .act_origin_x    (act_origin_x),
    .act_origin_y    (act_origin_y),
    .act_scale_x     (act_scale_x),
    .act_scale_y     (act_scale_y),
    .pass            (ps_pass)
  );

  // Beat tags beside the cull stages
  logic      beat_s1;
  logic      beat_s2;
  logic      beat_s3;
  beat_tag_t tag_s1;
  beat_tag_t tag_s2;
  beat_tag_t tag_s3;

  always_ff @(posedge geo_clk) begin
    if (!geo_rst_n) begin
      beat_s1 <= 1'b0;
      beat_s2 <= 1'b0;
      beat_s3 <= 1'b0;
    end else begin
      beat_s1 <= beat_s0;
      beat_s2 <= beat_s1;
      beat_s3 <= beat_s2;
    end
  end

  always_ff @(posedge geo_clk) begin
    tag_s1 <= tag_s0;
    tag_s2 <= tag_s1;
    tag_s3 <= tag_s2;
  end

  // Survivor bitmask
  logic [1:0]                  write_en;
  logic [WORD_ADDR_W-1:0]      write_address;
  logic [WORD_BITS-1:0]        write_data;
  logic [1:0][WORDS-1:0]       word_map;
  logic [1:0][WORD_ADDR_W-1:0] first_word;

  scu_bitmask_writer u_writer (
    .clk           (geo_clk),
    .rst_n         (geo_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_s3),
    .beat_first    (tag_s3.first),
    .beat_last     (tag_s3.last),
    .beat_bank     (tag_s3.bank),
    .beat_index    (tag_s3.index),
    .pass          (ps_pass),
    .write_en      (write_en),
    .write_address (write_address),
    .write_data    (write_data),
    .word_map      (word_map),
    .bank_nonempty (bank_nonempty),
    .first_word    (first_word)
  );

  // Replay
  logic [1:0]                  read_en;
  logic [WORD_ADDR_W-1:0]      read_address;
  logic [1:0][WORD_BITS-1:0]   read_data;

  scu_replay_reader u_reader (
    .clk           (geo_clk),
    .rst_n         (geo_rst_n),
    .scan_en       (scan_en),
    .start         (rp_start_s0),
    .start_bank    (rp_bank_s0),
    .last_word     (rp_last_word_s0),
    .go            (rp_go_s0),
    .word_map      (word_map),
    .bank_nonempty (bank_nonempty),
    .first_word    (first_word),
    .read_en       (read_en),
    .read_address  (read_address),
    .read_data     (read_data),
    .busy          (replay_busy),
    .send_valid    (rp_valid),
    .send_index    (rp_idx),
    .done          (rp_done),
    .last_read     (rp_lastrd)
  );

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    scu_sram_256x64 u_sram (
      .clk           (geo_clk),
      .rst_n         (geo_rst_n),
      .write_en      (write_en[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_en       (read_en[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank])
    );
  end

endmodule
