// Visibility assembly, east output register and per-bank survivor flags.
// The beat's tags follow it from the spine's midpoint register through a short delay line, so
// they meet the aligned pass bits. Each pass bit is masked with the enable mask of the beat's
// bank, and the masked bits go east and into the survivor flags of that bank, which the batch's
// first beat restarts. Batch control sends each batch's mask with its first beat, and a copy per
// bank is kept here.
module scu_vis_assembler
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Beat tags from the midpoint register
  input  logic [LANES-1:0]        far_valid,
  input  logic                    far_first,
  input  logic                    far_bank,
  input  logic [BEAT_W-1:0]       far_beat,

  // Pass bits
  input  logic [LANES*SLICES-1:0] pass_aligned,

  // Batch masks from batch control
  input  logic                    mask_event,
  input  logic                    mask_bank,
  input  logic [7:0]              mask_value,

  // East visibility output
  output logic [LANES-1:0]        e_vis_valid,
  output logic [LANES*8-1:0]      e_vis,
  output logic [INDEX_W-1:0]      e_vis_idx,

  // Survivor flags per bank
  output logic [7:0]              seen0,
  output logic [7:0]              seen1
);

  // The midpoint register holds a beat at edge n + 4 and the pass bits are aligned at n + 8.
  localparam int TAG_DELAY = 4;

  // Tag delay line
  logic [LANES-1:0]  valid_delay [TAG_DELAY];
  logic              first_delay [TAG_DELAY];
  logic              bank_delay  [TAG_DELAY];
  logic [BEAT_W-1:0] beat_delay  [TAG_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TAG_DELAY; stage++) begin
        valid_delay[stage] <= '0;
        first_delay[stage] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= far_valid;
      first_delay[0] <= far_first;
      for (int stage = 1; stage < TAG_DELAY; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
        first_delay[stage] <= first_delay[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_delay[0] <= far_bank;
    beat_delay[0] <= far_beat;
    for (int stage = 1; stage < TAG_DELAY; stage++) begin
      bank_delay[stage] <= bank_delay[stage-1];
      beat_delay[stage] <= beat_delay[stage-1];
    end
  end

  // Batch masks
  // The mask crosses the die into a plain register and lands in its bank's copy two edges after
  // the first beat was taken, long before that beat's pass bits are here.
  logic       mask_arrived;
  logic       mask_arrived_bank;
  logic [7:0] mask_arrived_value;
  logic [7:0] bank_mask [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_arrived <= 1'b0;
    end else begin
      mask_arrived <= mask_event;
    end
  end

  always_ff @(posedge clk) begin
    mask_arrived_bank  <= mask_bank;
    mask_arrived_value <= mask_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_mask[0] <= '0;
      bank_mask[1] <= '0;
    end else if (mask_arrived) begin
      bank_mask[mask_arrived_bank] <= mask_arrived_value;
    end
  end

  // Masked pass bits
  logic [LANES-1:0]  beat_valid;
  logic              beat_first;
  logic              beat_bank;
  logic [BEAT_W-1:0] beat_number;
  logic [7:0]        mask;
  logic [7:0]        visible [LANES];

  assign beat_valid  = valid_delay[TAG_DELAY-1];
  assign beat_first  = first_delay[TAG_DELAY-1];
  assign beat_bank   = bank_delay[TAG_DELAY-1];
  assign beat_number = beat_delay[TAG_DELAY-1];
  assign mask        = bank_mask[beat_bank];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar cascade = 0; cascade < 8; cascade++) begin : g_cascade
      if (cascade < SLICES) begin : g_present
        assign visible[lane][cascade] = beat_valid[lane] && mask[cascade] && pass_aligned[LANES * cascade + lane];
      end else begin : g_absent
        assign visible[lane][cascade] = 1'b0;
      end
    end
  end

  // Visibility assembly register
  logic [LANES-1:0]    assembled_valid;
  logic [LANES*8-1:0]  assembled_vis;
  logic [INDEX_W-1:0]  assembled_idx;
  logic                assembled_first;
  logic                assembled_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembled_valid <= '0;
      assembled_vis   <= '0;
      assembled_idx   <= '0;
      assembled_first <= 1'b0;
      assembled_bank  <= 1'b0;
    end else begin
      assembled_valid <= beat_valid;
      assembled_vis   <= {visible[1], visible[0]};
      assembled_idx   <= (beat_valid != '0) ? {beat_number, 1'b0} : '0;
      assembled_first <= beat_first;
      assembled_bank  <= beat_bank;
    end
  end

  // East output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_vis_valid <= '0;
      e_vis       <= '0;
      e_vis_idx   <= '0;
    end else begin
      e_vis_valid <= assembled_valid;
      e_vis       <= assembled_vis;
      e_vis_idx   <= assembled_idx;
    end
  end

  // Survivor flags
  // The first beat of a batch replaces the bank's flags with its own bits instead of clearing
  // them, so a batch of one beat still reports its survivors.
  logic [7:0] beat_seen;

  assign beat_seen = assembled_vis[7:0] | assembled_vis[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen0 <= '0;
      seen1 <= '0;
    end else if (assembled_first) begin
      if (assembled_bank) begin
        seen1 <= beat_seen;
      end else begin
        seen0 <= beat_seen;
      end
    end else if (assembled_valid != '0) begin
      if (assembled_bank) begin
        seen1 <= seen1 | beat_seen;
      end else begin
        seen0 <= seen0 | beat_seen;
      end
    end
  end

endmodule
