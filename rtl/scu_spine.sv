// Spine corridor between the west zone, the slice columns and the east zone.
// Columns 1 and 2 (slices 0 to 3) take the box and register buses straight from the west zone,
// and columns 3 and 4 take them from a register at the corridor's midpoint. Every return path
// is OR-merged per column, since an idle slice drives zeros, and padded with registers so that
// each kind of traffic has one fixed depth whichever slice it comes from or goes to.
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
  input  logic [CF_ADDR_W-1:0]        cf_addr,
  input  logic [CF_DATA_W-1:0]        cf_wdata,

  // Register bus to the slices
  output logic [SLICES-1:0]           slice_cf_sel,
  output logic                        near_cf_we,
  output logic                        near_cf_re,
  output logic [CF_ADDR_W-1:0]        near_cf_addr,
  output logic [CF_DATA_W-1:0]        near_cf_wdata,
  output logic                        far_cf_we,
  output logic                        far_cf_re,
  output logic [CF_ADDR_W-1:0]        far_cf_addr,
  output logic [CF_DATA_W-1:0]        far_cf_wdata,

  // Read-back
  input  logic [CF_DATA_W*SLICES-1:0] slice_rdata,
  output logic [CF_DATA_W-1:0]        rdata,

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

  // Replay, merged and aligned
  output logic [LANES-1:0]            rp_valid,
  output logic [2*INDEX_W-1:0]        rp_idx,
  output logic [SLICES-1:0]           rp_done,
  output logic [SLICES-1:0]           rp_lastrd
);

  localparam int NEAR_SLICES = 4;
  localparam int COLUMNS     = SLICES / 2;
  localparam int RP_IDX_W    = 2 * INDEX_W;

  // Fixed depths, in geo_clk cycles, that the top's control is built around:
  //   CF_ROUND_TRIP         a read issued by the bridge's request register at edge t is captured
  //                         by the bridge's read data register at edge t + CF_ROUND_TRIP
  //   REPLAY_CONTROL_DEPTH  a value launched by the sequencer at edge t is on the slice pins
  //                         from edge t + REPLAY_CONTROL_DEPTH
  //   REPLAY_RETURN         a value launched by a slice's output register at edge s is on the
  //                         rp_* outputs from edge s + REPLAY_RETURN
  localparam int CF_ROUND_TRIP        = 5;
  localparam int REPLAY_CONTROL_DEPTH = 1;
  localparam int REPLAY_RETURN        = 1;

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
  logic [CF_DATA_W-1:0] column_rdata    [COLUMNS];
  logic [LANES-1:0]     column_rp_valid [COLUMNS];
  logic [RP_IDX_W-1:0]  column_rp_idx   [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;

    assign column_rdata[column]    = slice_rdata[NORTH * CF_DATA_W +: CF_DATA_W] | slice_rdata[SOUTH * CF_DATA_W +: CF_DATA_W];
    assign column_rp_valid[column] = slice_rp_valid[NORTH * LANES +: LANES] | slice_rp_valid[SOUTH * LANES +: LANES];
    assign column_rp_idx[column]   = slice_rp_idx[NORTH * RP_IDX_W +: RP_IDX_W] | slice_rp_idx[SOUTH * RP_IDX_W +: RP_IDX_W];
  end

  logic [CF_DATA_W-1:0] near_rdata;
  logic [CF_DATA_W-1:0] far_rdata;
  logic [LANES-1:0]     near_rp_valid;
  logic [LANES-1:0]     far_rp_valid;
  logic [RP_IDX_W-1:0]  near_rp_idx;
  logic [RP_IDX_W-1:0]  far_rp_idx;

  always_comb begin
    near_rdata    = '0;
    far_rdata     = '0;
    near_rp_valid = '0;
    far_rp_valid  = '0;
    near_rp_idx   = '0;
    far_rp_idx    = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (2 * column < NEAR_SLICES) begin
        near_rdata    = near_rdata | column_rdata[column];
        near_rp_valid = near_rp_valid | column_rp_valid[column];
        near_rp_idx   = near_rp_idx | column_rp_idx[column];
      end else begin
        far_rdata     = far_rdata | column_rdata[column];
        far_rp_valid  = far_rp_valid | column_rp_valid[column];
        far_rp_idx    = far_rp_idx | column_rp_idx[column];
      end
    end
  end

  // Read-back
  // A far slice answers one cycle later and then takes the midpoint register back, so the
  // near answer waits two cycles in the west zone to meet it.
  logic [CF_DATA_W-1:0] near_rdata_d1;
  logic [CF_DATA_W-1:0] near_rdata_d2;
  logic [CF_DATA_W-1:0] far_rdata_q;

  always_ff @(posedge clk) begin
    near_rdata_d1 <= near_rdata;
    near_rdata_d2 <= near_rdata_d1;
    far_rdata_q   <= far_rdata;
  end

  assign rdata = near_rdata_d2 | far_rdata_q;

  // Replay control out
  // Columns 1 and 2 take these from the midpoint register and columns 3 and 4 from a register
  // in the east zone, so every slice sees the sequencer's value on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rp_start <= '0;
      slice_rp_go    <= '0;
    end else begin
      slice_rp_start <= rp_start;
      slice_rp_go    <= rp_go;
    end
  end

  always_ff @(posedge clk) begin
    near_rp_bank      <= rp_bank;
    near_rp_last_word <= rp_last_word;
    far_rp_bank       <= rp_bank;
    far_rp_last_word  <= rp_last_word;
  end

  // Replay return
  // The near merge is registered at the midpoint and the far merge in the east zone.
  logic [LANES-1:0]    near_rp_valid_q;
  logic [LANES-1:0]    far_rp_valid_q;
  logic [RP_IDX_W-1:0] near_rp_idx_q;
  logic [RP_IDX_W-1:0] far_rp_idx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_rp_valid_q <= '0;
      far_rp_valid_q  <= '0;
      rp_done         <= '0;
      rp_lastrd       <= '0;
    end else begin
      near_rp_valid_q <= near_rp_valid;
      far_rp_valid_q  <= far_rp_valid;
      rp_done         <= slice_rp_done;
      rp_lastrd       <= slice_rp_lastrd;
    end
  end

  always_ff @(posedge clk) begin
    near_rp_idx_q <= near_rp_idx;
    far_rp_idx_q  <= far_rp_idx;
  end

  assign rp_valid = near_rp_valid_q | far_rp_valid_q;
  assign rp_idx   = near_rp_idx_q | far_rp_idx_q;

endmodule
