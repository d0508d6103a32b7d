// Cull decision of one slice for the two lanes of a beat, three registers from the input register
// to pass. A lane passes when its box overlaps this cascade's region, is not wholly inside the
// next-finer cascade's region, and its box scaled to the cascade's texel grid holds a sample
// centre in x and in y; a lane marked keep passes regardless. The region tests and the differences
// to the texel origin share the first cycle, the texel multiply fills the second, and the centre
// test feeds the pass register in the third.
module scu_slice_cull
  import scu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     in_valid,
  input  logic [LANES-1:0]     in_keep,
  input  logic [BOX_BUS_W-1:0] in_box,
  input  logic [BOX_W-1:0]     act_bound,
  input  logic [BOX_W-1:0]     act_finer_bound,
  input  logic                 act_finer_en,
  input  logic [COORD_W-1:0]   act_origin_x,
  input  logic [COORD_W-1:0]   act_origin_y,
  input  logic [SCALE_W-1:0]   act_scale_x,
  input  logic [SCALE_W-1:0]   act_scale_y,
  output logic [LANES-1:0]     pass
);

  // Scales for the second cycle
  logic [SCALE_W-1:0] scale_x_s1;
  logic [SCALE_W-1:0] scale_y_s1;

  always_ff @(posedge clk) begin
    scale_x_s1 <= act_scale_x;
    scale_y_s1 <= act_scale_y;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BOX_W-1:0] box;

    assign box = in_box[lane * BOX_W +: BOX_W];

    // Region and exclusion
    logic overlap;
    logic excluded;

    scu_range_test u_range (
      .box         (box),
      .bound       (act_bound),
      .finer_bound (act_finer_bound),
      .finer_en    (act_finer_en),
      .overlap     (overlap),
      .excluded    (excluded)
    );

    // Texel grid
    logic signed [TEXEL_W-1:0] texel_xmin_s2;
    logic signed [TEXEL_W-1:0] texel_xmax_s2;
    logic signed [TEXEL_W-1:0] texel_ymin_s2;
    logic signed [TEXEL_W-1:0] texel_ymax_s2;

    scu_texel_mul #(.CEILING(1'b0)) u_xmin (
      .clk        (clk),
      .coordinate (box[F_XMIN * COORD_W +: COORD_W]),
      .origin     (act_origin_x),
      .scale_s1   (scale_x_s1),
      .texel      (texel_xmin_s2)
    );

    scu_texel_mul #(.CEILING(1'b1)) u_xmax (
      .clk        (clk),
      .coordinate (box[F_XMAX * COORD_W +: COORD_W]),
      .origin     (act_origin_x),
      .scale_s1   (scale_x_s1),
      .texel      (texel_xmax_s2)
    );

    scu_texel_mul #(.CEILING(1'b0)) u_ymin (
      .clk        (clk),
      .coordinate (box[F_YMIN * COORD_W +: COORD_W]),
      .origin     (act_origin_y),
      .scale_s1   (scale_y_s1),
      .texel      (texel_ymin_s2)
    );

    scu_texel_mul #(.CEILING(1'b1)) u_ymax (
      .clk        (clk),
      .coordinate (box[F_YMAX * COORD_W +: COORD_W]),
      .origin     (act_origin_y),
      .scale_s1   (scale_y_s1),
      .texel      (texel_ymax_s2)
    );

    // Sample centres
    logic holds_x;
    logic holds_y;
    logic small_box;

    scu_sample_test u_sample_x (
      .texel_min (texel_xmin_s2),
      .texel_max (texel_xmax_s2),
      .holds     (holds_x)
    );

    scu_sample_test u_sample_y (
      .texel_min (texel_ymin_s2),
      .texel_max (texel_ymax_s2),
      .holds     (holds_y)
    );

    assign small_box = !(holds_x && holds_y);

    // Control pipeline
    logic valid_s1;
    logic valid_s2;
    logic keep_s1;
    logic keep_s2;
    logic region_s1;
    logic region_s2;
    logic pass_s3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_s1 <= 1'b0;
        valid_s2 <= 1'b0;
        pass_s3  <= 1'b0;
      end else begin
        valid_s1 <= in_valid[lane];
        valid_s2 <= valid_s1;
        pass_s3  <= valid_s2 && (keep_s2 || (region_s2 && !small_box));
      end
    end

    always_ff @(posedge clk) begin
      keep_s1   <= in_keep[lane];
      keep_s2   <= keep_s1;
      region_s1 <= overlap && !excluded;
      region_s2 <= region_s1;
    end

    assign pass[lane] = pass_s3;
  end

endmodule
