// West input register, coordinate converters and box former, ending in the spine launch register.
// Each of the 18 coordinates of a beat is converted in two stages to a floor and a ceiling code,
// and the box of each lane takes the smallest floor and largest ceiling per axis. The beat's tags
// travel alongside in reset registers and are zero in every cycle without a beat.
module scu_front
  import scu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Beat taken this cycle
  input  logic                 take,
  input  logic [LANES-1:0]     w_tri_en,
  input  logic [POS_W-1:0]     w_pos,
  input  logic                 tag_first,
  input  logic                 tag_last,
  input  logic                 tag_load,
  input  logic                 tag_bank,
  input  logic [BEAT_W-1:0]    tag_beat,

  // Spine launch register
  output logic [LANES-1:0]     bx_valid,
  output logic                 bx_first,
  output logic                 bx_last,
  output logic                 bx_load,
  output logic [LANES-1:0]     bx_keep,
  output logic                 bx_bank,
  output logic [BEAT_W-1:0]    bx_beat,
  output logic [BOX_BUS_W-1:0] bx_box
);

  localparam int VERTICES    = 3;
  localparam int AXES        = 3;
  localparam int COORDINATES = LANES * VERTICES * AXES;

  // West input register
  // The positions are captured every cycle without an enable, because nothing downstream
  // uses them unless the lane's valid bit, which does follow take, is set.
  logic [POS_W-1:0]  position_s0;
  logic [LANES-1:0]  valid_s0;
  logic              first_s0;
  logic              last_s0;
  logic              load_s0;
  logic              bank_s0;
  logic [BEAT_W-1:0] beat_s0;

  always_ff @(posedge clk) begin
    position_s0 <= w_pos;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !take) begin
      valid_s0 <= '0;
      first_s0 <= 1'b0;
      last_s0  <= 1'b0;
      load_s0  <= 1'b0;
      bank_s0  <= 1'b0;
      beat_s0  <= '0;
    end else begin
      valid_s0 <= w_tri_en;
      first_s0 <= tag_first;
      last_s0  <= tag_last;
      load_s0  <= tag_load;
      bank_s0  <= tag_bank;
      beat_s0  <= tag_beat;
    end
  end

  // Converters
  logic [COORD_W-1:0]     floor_code [COORDINATES];
  logic [COORD_W-1:0]     ceil_code  [COORDINATES];
  logic [COORDINATES-1:0] nan;

  for (genvar index = 0; index < COORDINATES; index++) begin : g_convert
    scu_float_to_fixed u_convert (
      .clk       (clk),
      .in_value  (position_s0[index * 32 +: 32]),
      .out_floor (floor_code[index]),
      .out_ceil  (ceil_code[index]),
      .out_nan   (nan[index])
    );
  end

  // Tags through the converter stages
  logic [LANES-1:0]  valid_s1;
  logic              first_s1;
  logic              last_s1;
  logic              load_s1;
  logic              bank_s1;
  logic [BEAT_W-1:0] beat_s1;
  logic [LANES-1:0]  valid_s2;
  logic              first_s2;
  logic              last_s2;
  logic              load_s2;
  logic              bank_s2;
  logic [BEAT_W-1:0] beat_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= '0;
      first_s1 <= 1'b0;
      last_s1  <= 1'b0;
      load_s1  <= 1'b0;
      bank_s1  <= 1'b0;
      beat_s1  <= '0;
      valid_s2 <= '0;
      first_s2 <= 1'b0;
      last_s2  <= 1'b0;
      load_s2  <= 1'b0;
      bank_s2  <= 1'b0;
      beat_s2  <= '0;
    end else begin
      valid_s1 <= valid_s0;
      first_s1 <= first_s0;
      last_s1  <= last_s0;
      load_s1  <= load_s0;
      bank_s1  <= bank_s0;
      beat_s1  <= beat_s0;
      valid_s2 <= valid_s1;
      first_s2 <= first_s1;
      last_s2  <= last_s1;
      load_s2  <= load_s1;
      bank_s2  <= bank_s1;
      beat_s2  <= beat_s1;
    end
  end

  // Box former
  // The three compares of each field run side by side rather than as two chained min stages.
  function automatic logic [COORD_W-1:0] minimum3(
    input logic signed [COORD_W-1:0] first,
    input logic signed [COORD_W-1:0] second,
    input logic signed [COORD_W-1:0] third
  );
    logic first_below_second;
    logic first_below_third;
    logic second_below_third;
    first_below_second = first < second;
    first_below_third  = first < third;
    second_below_third = second < third;
    if (first_below_second && first_below_third) begin
      return first;
    end
    return second_below_third ? second : third;
  endfunction

  function automatic logic [COORD_W-1:0] maximum3(
    input logic signed [COORD_W-1:0] first,
    input logic signed [COORD_W-1:0] second,
    input logic signed [COORD_W-1:0] third
  );
    logic first_above_second;
    logic first_above_third;
    logic second_above_third;
    first_above_second = first > second;
    first_above_third  = first > third;
    second_above_third = second > third;
    if (first_above_second && first_above_third) begin
      return first;
    end
    return second_above_third ? second : third;
  endfunction

  logic [BOX_BUS_W-1:0] box;
  logic [LANES-1:0]     lane_nan;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BASE = lane * VERTICES * AXES;

    for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
      assign box[lane * BOX_W + (2 * axis) * COORD_W +: COORD_W] = minimum3(
        floor_code[BASE + axis],
        floor_code[BASE + AXES + axis],
        floor_code[BASE + 2 * AXES + axis]
      );
      assign box[lane * BOX_W + (2 * axis + 1) * COORD_W +: COORD_W] = maximum3(
        ceil_code[BASE + axis],
        ceil_code[BASE + AXES + axis],
        ceil_code[BASE + 2 * AXES + axis]
      );
    end

    assign lane_nan[lane] = |nan[BASE +: VERTICES * AXES];
  end

  // Spine launch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bx_valid <= '0;
      bx_first <= 1'b0;
      bx_last  <= 1'b0;
      bx_load  <= 1'b0;
      bx_keep  <= '0;
      bx_bank  <= 1'b0;
      bx_beat  <= '0;
    end else begin
      bx_valid <= valid_s2;
      bx_first <= first_s2;
      bx_last  <= last_s2;
      bx_load  <= load_s2;
      bx_keep  <= valid_s2 & lane_nan;
      bx_bank  <= bank_s2;
      bx_beat  <= beat_s2;
    end
  end

  always_ff @(posedge clk) begin
    bx_box <= box;
  end

endmodule
