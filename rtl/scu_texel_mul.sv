// Scales one box coordinate into the cascade's texel grid, (coordinate - origin) x scale, and
// rounds it outward to quarter texels, down for a box minimum and up for a maximum (CEILING).
// The first cycle registers the 25-bit difference. The second multiplies it by the scale,
// which the caller has registered in the same cycle, adds the rounding offset of a ceiling
// and registers the result.
//
// The whole product sits in the second cycle because in trial synthesis a 25 x 12 half product
// behind the subtract missed the first cycle at the slow corner, while one 25 x 24 product with the
// offset folded into its adder tree fits the second, with fewer registers than a split.
module scu_texel_mul
  import scu_pkg::*;
#(
  parameter bit CEILING = 1'b0
) (
  input  logic                      clk,
  input  logic signed [COORD_W-1:0] coordinate,
  input  logic signed [COORD_W-1:0] origin,
  input  logic        [SCALE_W-1:0] scale_s1,
  output logic signed [TEXEL_W-1:0] texel
);

  localparam int DIFFERENCE_W = COORD_W + 1;
  localparam int SHIFT        = COORD_FRAC + SCALE_FRAC - TEXEL_FRAC;
  localparam int SUM_W        = DIFFERENCE_W + SCALE_W + 1;
  localparam logic signed [SUM_W-1:0] OFFSET = CEILING ? SUM_W'((64'sd1 << SHIFT) - 1) : '0;

  // The largest result is the ceiling of (2^24 - 1)^2 / 2^28, which needs exactly 22 bits, so
  // a texel value never leaves the TEXEL_W range and no clamp is built.
  if (SUM_W - SHIFT > TEXEL_W) begin : g_width_check
    $error("texel result wider than TEXEL_W");
  end

  // Difference
  logic signed [DIFFERENCE_W-1:0] difference_s1;

  always_ff @(posedge clk) begin
    difference_s1 <= {coordinate[COORD_W-1], coordinate} - {origin[COORD_W-1], origin};
  end

  // Product and outward rounding
  logic signed [SCALE_W:0] scale;
  logic signed [SUM_W-1:0] sum;

  assign scale = {1'b0, scale_s1};
  assign sum   = difference_s1 * scale + OFFSET;

  always_ff @(posedge clk) begin
    texel <= sum[SHIFT +: TEXEL_W];
  end

endmodule
