// Sample-centre test of one texel-space interval, centres lying at 4k + 2 quarter texels
module scu_sample_test
  import scu_pkg::*;
(
  input  logic signed [TEXEL_W-1:0] texel_min,
  input  logic signed [TEXEL_W-1:0] texel_max,
  output logic                      holds
);

  localparam int WIDE_W = TEXEL_W + 1;

  // First and last centre index, ceil((min - 2) / 4) and floor((max - 2) / 4)
  logic signed [WIDE_W-1:0] first_centre;
  logic signed [WIDE_W-1:0] last_centre;

  assign first_centre = (WIDE_W'(texel_min) + WIDE_W'(1)) >>> 2;
  assign last_centre  = (WIDE_W'(texel_max) - WIDE_W'(2)) >>> 2;

  assign holds = last_centre >= first_centre;

endmodule
