// Spine corridor between the west zone, the slice columns and the east zone.
// Columns 1 and 2 (slices 0 to 3) take the box and register buses straight from the west zone, and
// columns 3 and 4 take them from a register at the corridor's midpoint. Read-back runs west and
// replay runs east as one OR chain each, picking up every column on the way and taking the midpoint
// register once, so a single bus of each crosses any point of the corridor. Replay control comes
// from the sequencer in the east zone and reaches columns 1 and 2 through the midpoint register.
module scu_spine
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Launch register, west zone
  input  logic [LANES-1:0]            launch_valid,
  input  logic                        launch_first,
  input  logic                        launch_last,
  input  logic                        launch_load,
  input  logic [LANES-1:0]            launch_keep,
  input  logic                        launch_bank,
  input  logic [BEAT_W-1:0]           launch_beat,
  input  logic [BOX_BUS_W-1:0]        launch_box,

  // Box bus to columns 1 and 2
  output logic [LANES-1:0]            near_valid,
  output logic                        near_first,
  output logic                        near_last,
  output logic                        near_load,
  output logic [LANES-1:0]            near_keep,
  output logic                        near_bank,
  output logic [BEAT_W-1:0]           near_beat,
  output logic [BOX_BUS_W-1:0]        near_box,

  // Box bus to columns 3 and 4
  output logic [LANES-1:0]            far_valid,
  output logic                        far_first,
  output logic                        far_last,
  output logic                        far_load,
  output logic [LANES-1:0]            far_keep,
  output logic                        far_bank,
  output logic [BEAT_W-1:0]           far_beat,
  output logic [BOX_BUS_W-1:0]        far_box,

  // Pass bits
  input  logic [LANES*SLICES-1:0]     slice_pass,
  output logic [LANES*SLICES-1:0]     pass_aligned,

  // Register bus from the bridge
  input  logic [SLICES-1:0]           cf_sel,
  input  logic                        cf_we,
  input  logic                        cf_re,
  input  logic [CF_BUS_ADDR_W-1:0]    cf_addr,
  input  logic [CF_BUS_W-1:0]         cf_wdata,

  // Register bus to the slices
  output logic [SLICES-1:0]           slice_cf_sel,
  output logic                        near_cf_we,
  output logic                        near_cf_re,
  output logic [CF_BUS_ADDR_W-1:0]    near_cf_addr,
  output logic [CF_BUS_W-1:0]         near_cf_wdata,
  output logic                        far_cf_we,
  output logic                        far_cf_re,
  output logic [CF_BUS_ADDR_W-1:0]    far_cf_addr,
  output logic [CF_BUS_W-1:0]         far_cf_wdata,

  // Read-back, with the answers of columns 1 and 2 two edges late
  input  logic [CF_BUS_W*SLICES-1:0]  slice_rdata,
  output logic [CF_BUS_W-1:0]         far_rdata,
  output logic [CF_BUS_W-1:0]         near_rdata,

  // Replay control from the sequencer
  input  logic [SLICES-1:0]           rp_start,
  input  logic [SLICES-1:0]           rp_go,
  input  logic                        rp_bank,
  input  logic [WORD_ADDR_W-1:0]      rp_last_word,

  // Replay control to the slices
  output logic [SLICES-1:0]           slice_rp_start,
  output logic [SLICES-1:0]           slice_rp_go,
  output logic                        near_rp_bank,
  output logic [WORD_ADDR_W-1:0]      near_rp_last_word,
  output logic                        far_rp_bank,
  output logic [WORD_ADDR_W-1:0]      far_rp_last_word,

  // Replay from the slices
  input  logic [LANES*SLICES-1:0]     slice_rp_valid,
  input  logic [2*INDEX_W*SLICES-1:0] slice_rp_idx,
  input  logic [SLICES-1:0]           slice_rp_done,
  input  logic [SLICES-1:0]           slice_rp_lastrd,

  // Replay towards the sequencer
  output logic [LANES-1:0]            rp_valid,
  output logic [2*INDEX_W-1:0]        rp_idx,
  output logic [SLICES-1:0]           rp_done,
  output logic [SLICES-1:0]           rp_lastrd
);

  localparam int COLUMNS      = SLICES / 2;
  localparam int NEAR_COLUMNS = NEAR_SLICES / 2;
  localparam int RP_IDX_W     = 2 * INDEX_W;

  // Box bus, columns 1 and 2
  assign near_valid = launch_valid;
  assign near_first = launch_first;
  assign near_last  = launch_last;
  assign near_load  = launch_load;
  assign near_keep  = launch_keep;
  assign near_bank  = launch_bank;
  assign near_beat  = launch_beat;
  assign near_box   = launch_box;

  // Box bus midpoint register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= '0;
      far_first <= 1'b0;
      far_last  <= 1'b0;
      far_load  <= 1'b0;
      far_keep  <= '0;
      far_bank  <= 1'b0;
      far_beat  <= '0;
    end else begin
      far_valid <= launch_valid;
      far_first <= launch_first;
      far_last  <= launch_last;
      far_load  <= launch_load;
      far_keep  <= launch_keep;
      far_bank  <= launch_bank;
      far_beat  <= launch_beat;
    end
  end

  always_ff @(posedge clk) begin
    far_box <= launch_box;
  end

  // Pass bit return
  // Columns 1 and 2 see a beat one cycle before columns 3 and 4, so their pass bits take one
  // register at the midpoint and every slice's bits reach the east zone on the same edge.
  // The data registers of the return paths have no reset. The slices drive zeros during reset,
  // which flush them well within the shortest geo_rst_n pulse, and every consumer qualifies
  // them with a valid bit or with its own request.
  always_ff @(posedge clk) begin
    pass_aligned[0 +: LANES * NEAR_SLICES] <= slice_pass[0 +: LANES * NEAR_SLICES];
  end

  assign pass_aligned[LANES * SLICES - 1 : LANES * NEAR_SLICES] = slice_pass[LANES * SLICES - 1 : LANES * NEAR_SLICES];

  // Register bus out
  assign slice_cf_sel[NEAR_SLICES-1:0] = cf_sel[NEAR_SLICES-1:0];
  assign near_cf_we    = cf_we;
  assign near_cf_re    = cf_re;
  assign near_cf_addr  = cf_addr;
  assign near_cf_wdata = cf_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cf_sel[SLICES-1:NEAR_SLICES] <= '0;
      far_cf_we <= 1'b0;
      far_cf_re <= 1'b0;
    end else begin
      slice_cf_sel[SLICES-1:NEAR_SLICES] <= cf_sel[SLICES-1:NEAR_SLICES];
      far_cf_we <= cf_we;
      far_cf_re <= cf_re;
    end
  end

  always_ff @(posedge clk) begin
    far_cf_addr  <= cf_addr;
    far_cf_wdata <= cf_wdata;
  end

  // Column merges
  logic [CF_BUS_W-1:0]  column_rdata    [COLUMNS];
  logic [LANES-1:0]     column_rp_valid [COLUMNS];
  logic [RP_IDX_W-1:0]  column_rp_idx   [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;

    assign column_rdata[column]    = slice_rdata[NORTH * CF_BUS_W +: CF_BUS_W] | slice_rdata[SOUTH * CF_BUS_W +: CF_BUS_W];
    assign column_rp_valid[column] = slice_rp_valid[NORTH * LANES +: LANES] | slice_rp_valid[SOUTH * LANES +: LANES];
    assign column_rp_idx[column]   = slice_rp_idx[NORTH * RP_IDX_W +: RP_IDX_W] | slice_rp_idx[SOUTH * RP_IDX_W +: RP_IDX_W];
  end

  // Read-back chain, east to west
  // Only the addressed slice answers, so the chain never carries two answers in one cycle. A far
  // answer reaches the west zone two edges after a near one, so the chain is also given out two
  // edges late, and the bridge takes that copy for a slice of columns 1 and 2. Both then land on
  // the bridge's capture edge, and the four beats of a word can follow each other back to back.
  logic [CF_BUS_W-1:0]  rdata_chain [COLUMNS];
  logic [CF_BUS_W-1:0]  mid_rdata;
  logic [CF_BUS_W-1:0]  west_rdata_d1;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rdata_chain
    if (column == COLUMNS - 1) begin : g_east_end
      assign rdata_chain[column] = column_rdata[column];
    end else if (column == NEAR_COLUMNS - 1) begin : g_midpoint
      assign rdata_chain[column] = column_rdata[column] | mid_rdata;
    end else begin : g_link
      assign rdata_chain[column] = column_rdata[column] | rdata_chain[column + 1];
    end
  end

  always_ff @(posedge clk) begin
    mid_rdata     <= rdata_chain[NEAR_COLUMNS];
    west_rdata_d1 <= rdata_chain[0];
    near_rdata    <= west_rdata_d1;
  end

  assign far_rdata = rdata_chain[0];

  // Replay control out
  // Columns 3 and 4 take the sequencer's registers directly and columns 1 and 2 take them from
  // the midpoint register.
  logic [NEAR_SLICES-1:0] mid_rp_start;
  logic [NEAR_SLICES-1:0] mid_rp_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_rp_start <= '0;
      mid_rp_go    <= '0;
    end else begin
      mid_rp_start <= rp_start[NEAR_SLICES-1:0];
      mid_rp_go    <= rp_go[NEAR_SLICES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    near_rp_bank      <= rp_bank;
    near_rp_last_word <= rp_last_word;
  end

  assign slice_rp_start   = {rp_start[SLICES-1:NEAR_SLICES], mid_rp_start};
  assign slice_rp_go      = {rp_go[SLICES-1:NEAR_SLICES], mid_rp_go};
  assign far_rp_bank      = rp_bank;
  assign far_rp_last_word = rp_last_word;

  // Replay chain, west to east
  // Only the slice with rp_go sends, and the sequencer hands rp_go on only after the sender's
  // rp_done has arrived, so two slices never drive the chain in one cycle even though columns 1
  // and 2 arrive one edge later. Each slice's done and last-read bits travel with its transfers.
  logic [LANES-1:0]       rp_valid_chain [COLUMNS];
  logic [RP_IDX_W-1:0]    rp_idx_chain   [COLUMNS];
  logic [LANES-1:0]       mid_rp_valid;
  logic [RP_IDX_W-1:0]    mid_rp_idx;
  logic [NEAR_SLICES-1:0] mid_rp_done;
  logic [NEAR_SLICES-1:0] mid_rp_lastrd;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rp_chain
    if (column == 0) begin : g_west_end
      assign rp_valid_chain[column] = column_rp_valid[column];
      assign rp_idx_chain[column]   = column_rp_idx[column];
    end else if (column == NEAR_COLUMNS) begin : g_midpoint
      assign rp_valid_chain[column] = column_rp_valid[column] | mid_rp_valid;
      assign rp_idx_chain[column]   = column_rp_idx[column] | mid_rp_idx;
    end else begin : g_link
      assign rp_valid_chain[column] = column_rp_valid[column] | rp_valid_chain[column - 1];
      assign rp_idx_chain[column]   = column_rp_idx[column] | rp_idx_chain[column - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_rp_valid  <= '0;
      mid_rp_done   <= '0;
      mid_rp_lastrd <= '0;
    end else begin
      mid_rp_valid  <= rp_valid_chain[NEAR_COLUMNS - 1];
      mid_rp_done   <= slice_rp_done[NEAR_SLICES-1:0];
      mid_rp_lastrd <= slice_rp_lastrd[NEAR_SLICES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    mid_rp_idx <= rp_idx_chain[NEAR_COLUMNS - 1];
  end

  assign rp_valid  = rp_valid_chain[COLUMNS - 1];
  assign rp_idx    = rp_idx_chain[COLUMNS - 1];
  assign rp_done   = {slice_rp_done[SLICES-1:NEAR_SLICES], mid_rp_done};
  assign rp_lastrd = {slice_rp_lastrd[SLICES-1:NEAR_SLICES], mid_rp_lastrd};

endmodule
