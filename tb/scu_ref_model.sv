// Reference model of the cull function, register formats and replay order
package scu_ref_model;

  localparam int CASCADES        = 8;
  localparam int LANES           = 2;
  localparam int BATCH_BEATS     = 8192;
  localparam int BATCH_TRIS      = 16384;
  localparam int VIS_LATENCY     = 11;
  localparam int BANK_FULL_DELAY = 12;
  localparam int SET_WORDS       = 17;

  // Replay costs beyond the transfers, by the column of the slice: slices below NEAR_SLICES sit in
  // columns 1 and 2 and reach the sequencer through the corridor's midpoint register. They count
  // from REPLAY_DELAY edges after the closing beat.
  localparam int REPLAY_DELAY    = 15;
  localparam int TAIL_WORDS      = 4;
  localparam int NEAR_SLICES     = 4;
  localparam int SINGLE_NEAR     = 10;
  localparam int SINGLE_FAR      = 8;
  localparam int HANDOVER_NEAR   = 5;
  localparam int HANDOVER_FAR    = 3;

  localparam logic signed [23:0] CODE_MIN = 24'sh800000;
  localparam logic signed [23:0] CODE_MAX = 24'sh7fffff;
  localparam longint TEXEL_MIN = -(longint'(1) <<< 21);
  localparam longint TEXEL_MAX = (longint'(1) <<< 21) - 1;

  // Slice register words
  localparam int W_XLO      = 0;
  localparam int W_XHI      = 1;
  localparam int W_YLO      = 2;
  localparam int W_YHI      = 3;
  localparam int W_ZLO      = 4;
  localparam int W_ZHI      = 5;
  localparam int W_FINER    = 6;
  localparam int W_ORIGIN_X = 12;
  localparam int W_ORIGIN_Y = 13;
  localparam int W_SCALE_X  = 14;
  localparam int W_SCALE_Y  = 15;
  localparam int W_CONTROL  = 16;
  localparam int W_ACTIVE   = 32;
  localparam int W_STATUS   = 63;

  // A slice's register set as held: 24 bits a word, CONTROL in bit 0
  typedef logic [SET_WORDS-1:0][23:0] slice_set_t;
  typedef slice_set_t cascade_sets_t [CASCADES];

  typedef struct packed {
    logic signed [23:0] floor_code;
    logic signed [23:0] ceil_code;
    logic               nan;
  } fixed_t;

  typedef struct packed {
    logic signed [23:0] xmin;
    logic signed [23:0] xmax;
    logic signed [23:0] ymin;
    logic signed [23:0] ymax;
    logic signed [23:0] zmin;
    logic signed [23:0] zmax;
    logic               keep;
  } box_t;

  // FP32 to fixed point, floor and ceiling
  function automatic fixed_t to_fixed(logic [31:0] value);
    fixed_t result;
    logic        sign;
    int          exponent;
    longint      mantissa;
    longint      whole;
    longint      low;
    longint      high;
    bit          inexact;
    int          shift;

    result   = '0;
    sign     = value[31];
    exponent = int'(value[30:23]);
    mantissa = longint'(value[22:0]);

    if (exponent == 255) begin
      if (mantissa != 0) begin
        result.nan = 1'b1;
        return result;
      end
      result.floor_code = sign ? CODE_MIN : CODE_MAX;
      result.ceil_code  = result.floor_code;
      return result;
    end

    if (exponent == 0 && mantissa == 0)
      return result;

    if (exponent == 0)
      exponent = 1;
    else
      mantissa = mantissa | (longint'(1) <<< 23);

    // The code is mantissa x 2^(exponent - 128); from exponent 128 on the value is 2 or more.
    if (exponent >= 128) begin
      result.floor_code = sign ? CODE_MIN : CODE_MAX;
      result.ceil_code  = result.floor_code;
      return result;
    end

    shift = 128 - exponent;
    if (shift >= 40) begin
      whole   = 0;
      inexact = 1'b1;
    end else begin
      whole   = mantissa >>> shift;
      inexact = (mantissa & ((longint'(1) <<< shift) - 1)) != 0;
    end

    if (sign) begin
      low  = -whole - longint'(inexact);
      high = -whole;
    end else begin
      low  = whole;
      high = whole + longint'(inexact);
    end

    result.floor_code = 24'(clamp(low, -(longint'(1) <<< 23), (longint'(1) <<< 23) - 1));
    result.ceil_code  = 24'(clamp(high, -(longint'(1) <<< 23), (longint'(1) <<< 23) - 1));
    return result;
  endfunction

  function automatic longint clamp(longint value, longint lowest, longint highest);
    if (value < lowest)
      return lowest;
    if (value > highest)
      return highest;
    return value;
  endfunction

  function automatic logic [31:0] coordinate(logic [575:0] pos, int lane, int vertex, int axis);
    return pos[(lane * 9 + vertex * 3 + axis) * 32 +: 32];
  endfunction

  // Box of one lane
  function automatic box_t form_box(logic [575:0] pos, int lane);
    box_t   box;
    fixed_t code;
    logic signed [23:0] lows [3];
    logic signed [23:0] highs [3];

    box = '0;
    for (int axis = 0; axis < 3; axis++) begin
      lows[axis]  = CODE_MAX;
      highs[axis] = CODE_MIN;
      for (int vertex = 0; vertex < 3; vertex++) begin
        code = to_fixed(coordinate(pos, lane, vertex, axis));
        if (code.nan)
          box.keep = 1'b1;
        if (code.floor_code < lows[axis])
          lows[axis] = code.floor_code;
        if (code.ceil_code > highs[axis])
          highs[axis] = code.ceil_code;
      end
    end

    if (box.keep)
      return box;
    box.xmin = lows[0];
    box.xmax = highs[0];
    box.ymin = lows[1];
    box.ymax = highs[1];
    box.zmin = lows[2];
    box.zmax = highs[2];
    return box;
  endfunction

  function automatic logic signed [23:0] field(slice_set_t set, int word);
    return $signed(set[word]);
  endfunction

  // Texel coordinate in quarter texels, floor or ceiling
  function automatic longint texel(logic signed [23:0] x, logic signed [23:0] origin,
                                   logic [23:0] scale, bit round_up);
    longint product;
    longint quarters;

    product  = (longint'(x) - longint'(origin)) * longint'({40'b0, scale});
    quarters = product >>> 28;
    if (round_up && (product & ((longint'(1) <<< 28) - 1)) != 0)
      quarters = quarters + 1;
    return clamp(quarters, TEXEL_MIN, TEXEL_MAX);
  endfunction

  // Some k + 0.5 lies in [low, high]: a code of 2 modulo 4 in quarter texels
  function automatic bit holds_centre(longint low, longint high);
    longint first;
    first = low + ((((2 - low) % 4) + 4) % 4);
    return first <= high;
  endfunction

  function automatic bit overlaps(box_t box, slice_set_t set);
    return box.xmax >= field(set, W_XLO) && box.xmin <= field(set, W_XHI) &&
           box.ymax >= field(set, W_YLO) && box.ymin <= field(set, W_YHI) &&
           box.zmax >= field(set, W_ZLO) && box.zmin <= field(set, W_ZHI);
  endfunction

  function automatic bit excluded(box_t box, slice_set_t set);
    if (!set[W_CONTROL][0])
      return 1'b0;
    return box.xmin >= field(set, W_FINER + 0) && box.xmax <= field(set, W_FINER + 1) &&
           box.ymin >= field(set, W_FINER + 2) && box.ymax <= field(set, W_FINER + 3) &&
           box.zmin >= field(set, W_FINER + 4) && box.zmax <= field(set, W_FINER + 5);
  endfunction

  function automatic bit small_box(box_t box, slice_set_t set);
    longint x_low;
    longint x_high;
    longint y_low;
    longint y_high;

    x_low  = texel(box.xmin, field(set, W_ORIGIN_X), set[W_SCALE_X], 1'b0);
    x_high = texel(box.xmax, field(set, W_ORIGIN_X), set[W_SCALE_X], 1'b1);
    y_low  = texel(box.ymin, field(set, W_ORIGIN_Y), set[W_SCALE_Y], 1'b0);
    y_high = texel(box.ymax, field(set, W_ORIGIN_Y), set[W_SCALE_Y], 1'b1);
    return !holds_centre(x_low, x_high) || !holds_centre(y_low, y_high);
  endfunction

  function automatic bit passes(box_t box, slice_set_t set);
    return box.keep || (overlaps(box, set) && !excluded(box, set) && !small_box(box, set));
  endfunction

  // Visibility vector of one lane
  function automatic logic [7:0] visibility(logic [575:0] pos, int lane, logic present,
                                            cascade_sets_t sets, logic [7:0] enable);
    logic [7:0] vector;
    box_t       box;

    vector = '0;
    if (!present)
      return vector;
    box = form_box(pos, lane);
    for (int cascade = 0; cascade < CASCADES; cascade++)
      vector[cascade] = enable[cascade] && passes(box, sets[cascade]);
    return vector;
  endfunction

  // Read-back of a slice word: coordinates sign-extended, scales not
  function automatic logic [31:0] slice_word_read(slice_set_t set, int word);
    if (word == W_CONTROL)
      return {31'b0, set[W_CONTROL][0]};
    if (word == W_SCALE_X || word == W_SCALE_Y)
      return {8'b0, set[word]};
    return {{8{set[word][23]}}, set[word]};
  endfunction

  function automatic logic [23:0] slice_word_hold(int word, logic [31:0] data);
    if (word == W_CONTROL)
      return {23'b0, data[0]};
    return data[23:0];
  endfunction

  // Worked examples of the specification
  function automatic int self_test();
    int         failures;
    fixed_t     code;
    slice_set_t set;
    box_t       box;
    logic [31:0] inputs [14];
    logic [23:0] floors [14];
    logic [23:0] ceilings [14];

    failures = 0;
    inputs   = '{32'h7f800000, 32'hff800000, 32'h40000000, 32'hc0000000, 32'h3fffffff,
                 32'h80000000, 32'h00000001, 32'h80000001, 32'h3f800000, 32'hbfffffff,
                 32'h40400000, 32'hc0400000, 32'h00000000, 32'h3a83126f};
    floors   = '{24'h7fffff, 24'h800000, 24'h7fffff, 24'h800000, 24'h7fffff,
                 24'h000000, 24'h000000, 24'hffffff, 24'h400000, 24'h800000,
                 24'h7fffff, 24'h800000, 24'h000000, 24'h001062};
    ceilings = '{24'h7fffff, 24'h800000, 24'h7fffff, 24'h800000, 24'h7fffff,
                 24'h000000, 24'h000001, 24'h000000, 24'h400000, 24'h800001,
                 24'h7fffff, 24'h800000, 24'h000000, 24'h001063};
    for (int i = 0; i < 14; i++) begin
      code = to_fixed(inputs[i]);
      if (code.nan || code.floor_code !== floors[i] || code.ceil_code !== ceilings[i]) begin
        $display("ERROR model self-test: %h converts to %h %h", inputs[i], code.floor_code, code.ceil_code);
        failures++;
      end
    end
    code = to_fixed(32'h7fc00000);
    if (!code.nan)
      failures++;

    // Texel example: origin 0, scale 256.0
    set = '0;
    set[W_SCALE_X] = 24'h010000;
    set[W_SCALE_Y] = 24'h010000;
    box = '0;
    box.xmin = 24'sd2097;
    box.xmax = 24'sd2517;
    box.ymin = 24'sd4194;
    box.ymax = 24'sd5034;
    if (!small_box(box, set))
      failures++;
    box.xmin = 24'sd4194;
    box.xmax = 24'sd5034;
    if (small_box(box, set))
      failures++;
    if (failures != 0)
      $display("ERROR model self-test: %0d failures", failures);
    return failures;
  endfunction

endpackage
