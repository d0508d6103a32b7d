// Converts one FP32 coordinate to a floor and a ceiling fixed-point code (COORD_FRAC fraction bits).
// The first cycle shifts the significand right to the code's binary point, keeps a sticky bit
// for the bits shifted out, and replaces out-of-range values by the magnitude of the extreme code.
// The second negates through the inverted magnitude and forms both codes from one increment.
module scu_float_to_fixed
  import scu_pkg::*;
(
  input  logic               clk,
  input  logic [31:0]        in_value,
  output logic [COORD_W-1:0] out_floor,
  output logic [COORD_W-1:0] out_ceil,
  output logic               out_nan
);

  localparam int SIGNIFICAND_W = 24;

  // Field decode
  logic                     sign;
  logic [7:0]               exponent;
  logic [22:0]              fraction;
  logic                     is_nan;
  logic                     saturate_high;
  logic                     saturate_low;
  logic [SIGNIFICAND_W-1:0] significand;
  logic [7:0]               shift;
  logic                     shift_out_of_range;

  assign sign     = in_value[31];
  assign exponent = in_value[30:23];
  assign fraction = in_value[22:0];
  assign is_nan   = (exponent == 8'hff) && (fraction != '0);

  // The largest value below 2 (0x3fffffff) has a ceiling of 2^23, which is out of range, so it is
  // saturated here together with the values at or above 2 and stage 2 needs no clamp.
  assign saturate_high = !sign && (exponent[7] || (exponent == 8'd127 && fraction == '1));
  assign saturate_low  = sign && exponent[7];

  // A value in [1, 2) has exponent 127 and needs a right shift of 1, so the shift is 128 - exponent.
  // Denormals get a shift of 128 and, like every shift past the significand, keep only the sticky bit.
  assign significand        = {exponent != '0, fraction};
  assign shift              = 8'd128 - exponent;
  assign shift_out_of_range = shift[7:5] != '0;

  // Alignment shift and sticky bit
  logic [SIGNIFICAND_W-1:0] shifted;
  logic [SIGNIFICAND_W-1:0] lost_mask;
  logic [COORD_W-1:0]       magnitude;
  logic                     sticky;

  assign shifted   = significand >> shift[4:0];
  assign lost_mask = ~({SIGNIFICAND_W{1'b1}} << shift[4:0]);

  // Saturated values carry the magnitude of their extreme code, 2^23 - 1 or 2^23, with no
  // sticky bit, and a NaN carries a zero of either sign.
  always_comb begin
    if (is_nan) begin
      magnitude = '0;
      sticky    = 1'b0;
    end else if (saturate_high) begin
      magnitude = 24'h7fffff;
      sticky    = 1'b0;
    end else if (saturate_low) begin
      magnitude = 24'h800000;
      sticky    = 1'b0;
    end else if (shift_out_of_range) begin
      magnitude = '0;
      sticky    = significand != '0;
    end else begin
      magnitude = {1'b0, shifted[COORD_W-2:0]};
      sticky    = (significand & lost_mask) != '0;
    end
  end

  // Stage 1 registers
  logic               sign_s1;
  logic               nan_s1;
  logic [COORD_W-1:0] magnitude_s1;
  logic               sticky_s1;

  always_ff @(posedge clk) begin
    sign_s1      <= sign;
    nan_s1       <= is_nan;
    magnitude_s1 <= magnitude;
    sticky_s1    <= sticky;
  end

  // Rounding increment
  // For a negative value, floor = -(magnitude + sticky) = ~magnitude + !sticky and
  // ceil = -magnitude = ~magnitude + 1. Either sign then needs only the operand and the
  // operand plus one, so both codes share a single incrementer.
  logic [COORD_W-1:0] operand;
  logic [COORD_W-1:0] operand_plus_one;

  assign operand          = sign_s1 ? ~magnitude_s1 : magnitude_s1;
  assign operand_plus_one = operand + 1'b1;

  // Stage 2 registers
  always_ff @(posedge clk) begin
    out_floor <= (sign_s1 && !sticky_s1) ? operand_plus_one : operand;
    out_ceil  <= (sign_s1 || sticky_s1) ? operand_plus_one : operand;
    out_nan   <= nan_s1;
  end

endmodule
