// Triangle and register-set generators for the testbench runs
package scu_tb_stimulus;
  import scu_ref_model::*;

  typedef enum int {
    SCENE_CASCADES,
    SCENE_DENSE,
    SCENE_SPECIAL,
    SCENE_OUTSIDE,
    SCENE_FINEST,
    SCENE_BEYOND,
    SCENE_EDGES,
    SCENE_PATTERN
  } scene_t;

  // Cluster state of the cascade scene
  int  cluster_left = 0;
  int  cluster_cascade = 0;
  bit  cluster_outside = 0;
  real cluster_x = 0.0;
  real cluster_y = 0.0;
  int  special_step = 0;

  // Pattern scene: a lane hits every cascade or none, after its bit in survivor_words
  logic [63:0] survivor_words[$];
  int          pattern_index = 0;

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  function automatic logic [31:0] fp32(real value);
    logic [63:0] bits;
    int          exponent;

    bits = $realtobits(value);
    if (value == 0.0)
      return {bits[63], 31'b0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (exponent <= 0)
      return {bits[63], 31'b0};
    if (exponent >= 255)
      return {bits[63], 8'hff, 23'b0};
    return {bits[63], 8'(exponent), bits[51:29]};
  endfunction

  function automatic logic [23:0] code(real value);
    real scaled;
    scaled = value * 4194304.0;
    if (scaled >= 8388607.0)
      return 24'h7fffff;
    if (scaled <= -8388608.0)
      return 24'h800000;
    return 24'($rtoi(scaled));
  endfunction

  // Half width of cascade c's region: cascade 7 is [-1, 1), each finer one half as wide.
  function automatic real radius(int cascade);
    return 1.0 / real'(1 << (7 - cascade));
  endfunction

  function automatic slice_set_t with_region(slice_set_t set, int first_word, real half_width);
    set[first_word + 0] = code(-half_width);
    set[first_word + 1] = code(half_width) - 24'd1;
    set[first_word + 2] = code(-half_width);
    set[first_word + 3] = code(half_width) - 24'd1;
    set[first_word + 4] = CODE_MIN;
    set[first_word + 5] = code(1.0) - 24'd1;
    return set;
  endfunction

  // Nested cascades with 512 texels across each region; z is open towards the light.
  function automatic slice_set_t nested_set(int cascade, bit finer_enable);
    slice_set_t set;
    set = with_region('0, W_XLO, radius(cascade));
    if (cascade > 0)
      set = with_region(set, W_FINER, radius(cascade - 1));
    set[W_ORIGIN_X] = code(-radius(cascade));
    set[W_ORIGIN_Y] = code(-radius(cascade));
    set[W_SCALE_X]  = 24'(1 << (23 - cascade));
    set[W_SCALE_Y]  = 24'(1 << (23 - cascade));
    set[W_CONTROL]  = {23'b0, finer_enable && cascade > 0};
    return set;
  endfunction

  // Every side open, 256 texels per unit, no exclusion
  function automatic slice_set_t open_set();
    slice_set_t set;
    set = '0;
    for (int axis = 0; axis < 3; axis++) begin
      set[W_XLO + 2 * axis] = CODE_MIN;
      set[W_XHI + 2 * axis] = CODE_MAX;
    end
    set[W_SCALE_X] = 24'h010000;
    set[W_SCALE_Y] = 24'h010000;
    return set;
  endfunction

  function automatic int at(int lane, int vertex, int axis);
    return (lane * 9 + vertex * 3 + axis) * 32;
  endfunction

  // A right triangle of legs 2 x size at (x, y), which no cascade of open_set finds small
  function automatic logic [575:0] large_triangle(logic [575:0] pos, int lane, real x, real y, real size);
    real corners [3][2];
    corners = '{'{x - size, y - size}, '{x + size, y - size}, '{x - size, y + size}};
    for (int vertex = 0; vertex < 3; vertex++) begin
      pos[at(lane, vertex, 0) +: 32] = fp32(corners[vertex][0]);
      pos[at(lane, vertex, 1) +: 32] = fp32(corners[vertex][1]);
      pos[at(lane, vertex, 2) +: 32] = fp32(uniform(-0.9, 0.9));
    end
    return pos;
  endfunction

  // A triangle around (x, y) with its vertices within size of it
  function automatic logic [575:0] triangle(logic [575:0] pos, int lane, real x, real y, real size);
    for (int vertex = 0; vertex < 3; vertex++) begin
      pos[at(lane, vertex, 0) +: 32] = fp32(x + uniform(-size, size));
      pos[at(lane, vertex, 1) +: 32] = fp32(y + uniform(-size, size));
      pos[at(lane, vertex, 2) +: 32] = fp32(uniform(-0.9, 0.9));
    end
    return pos;
  endfunction

  // Clusters of neighbouring triangles, each in one cascade's region or outside them all
  function automatic logic [575:0] cascade_beat();
    logic [575:0] pos;
    real texel;
    real spread;

    if (cluster_left == 0) begin
      cluster_left    = 16 + int'($urandom_range(80));
      cluster_outside = $urandom_range(99) < 12;
      cluster_cascade = int'($urandom_range(CASCADES - 1));
      cluster_x       = uniform(-radius(cluster_cascade), radius(cluster_cascade));
      cluster_y       = uniform(-radius(cluster_cascade), radius(cluster_cascade));
    end
    cluster_left--;

    pos = '0;
    texel  = radius(cluster_cascade) / 256.0;
    spread = 24.0 * texel;
    for (int lane = 0; lane < 2; lane++) begin
      if (cluster_outside)
        pos = triangle(pos, lane, uniform(1.1, 1.8), uniform(-1.8, 1.8), 0.01);
      else
        pos = triangle(pos, lane, cluster_x + uniform(-spread, spread), cluster_y + uniform(-spread, spread),
                 uniform(1.0, 4.0) * texel);
    end
    return pos;
  endfunction

  // Special coordinate values
  function automatic logic [31:0] special_value(int which);
    case (which % 24)
      0:  return 32'h7fc00000;  // quiet NaN
      1:  return 32'h7f800001;  // signalling NaN
      2:  return 32'hffc12345;  // negative NaN with payload
      3:  return 32'h7f800000;  // +infinity
      4:  return 32'hff800000;  // -infinity
      5:  return 32'h00000001;  // smallest denormal
      6:  return 32'h807fffff;  // largest negative denormal
      7:  return 32'h00000000;
      8:  return 32'h80000000;
      9:  return 32'h40400000;  // 3.0
      10: return 32'hc0400000;  // -3.0
      11: return 32'h7149f2ca;  // 1e30
      12: return 32'hc0000000;  // exactly -2
      13: return 32'h40000000;  // exactly 2
      14: return 32'h3fffffff;  // just below 2
      15: return 32'hbfffffff;  // just above -2
      16: return 32'h00800000;  // smallest normal
      17: return 32'h2edbe6ff;  // 1e-10
      18: return 32'h80000001;  // smallest negative denormal
      19: return 32'h34800000;  // one code
      20: return 32'hb4800000;  // minus one code
      21: return 32'h34c00000;  // one and a half codes
      22: return 32'hf149f2ca;  // -1e30
      default: return 32'h3f800000;
    endcase
  endfunction

  function automatic logic [575:0] special_beat();
    logic [575:0] pos;
    int           lane;
    int           spot;

    pos = cascade_beat();
    special_step++;

    // NaN at each of the 18 coordinate positions in turn, then random special values
    if (special_step <= 18) begin
      spot = special_step - 1;
      pos[spot * 32 +: 32] = special_value(spot % 3);
      return pos;
    end
    for (int count = 0; count < 1 + int'($urandom_range(2)); count++) begin
      spot = int'($urandom_range(17));
      pos[spot * 32 +: 32] = special_value(int'($urandom_range(23)));
    end
    return pos;
  endfunction

  // Casters beyond one side of the range: every vertex of a lane past +-2 on one axis
  function automatic logic [575:0] beyond_beat();
    logic [575:0] pos;
    logic [31:0]  far [6];
    int           axis;
    int           which;

    far = '{32'h40400000, 32'h7149f2ca, 32'h7f800000, 32'hc0400000, 32'hf149f2ca, 32'hff800000};
    pos = '0;
    for (int lane = 0; lane < 2; lane++) begin
      pos   = triangle(pos, lane, uniform(-0.5, 0.5), uniform(-0.5, 0.5), 0.05);
      axis  = int'($urandom_range(2));
      which = int'($urandom_range(5));
      for (int vertex = 0; vertex < 3; vertex++)
        pos[at(lane, vertex, axis) +: 32] = far[which];
    end
    return pos;
  endfunction

  // Boxes that end on a bound of the nested cascades, or one code either side of it. The codes
  // are exact in FP32, so floor and ceiling are the code itself.
  function automatic logic [575:0] edge_beat();
    logic [575:0] pos;
    int           cascade;
    int           axis;
    int           edge_code;
    int           inward;
    real          texel;
    real          centre;

    pos = '0;
    for (int lane = 0; lane < 2; lane++) begin
      cascade = int'($urandom_range(CASCADES - 1));
      texel   = radius(cascade) / 256.0;
      axis    = int'($urandom_range(2));
      centre  = uniform(-radius(cascade), radius(cascade)) * 0.5;
      pos     = triangle(pos, lane, centre, centre, 3.0 * texel);
      if ($urandom_range(1) == 1) begin
        edge_code = (axis == 2) ? int'($signed(code(1.0))) - 1 : int'($signed(code(radius(cascade)))) - 1;
        inward    = -1;
      end else begin
        edge_code = (axis == 2) ? int'($signed(code(-0.9))) : int'($signed(code(-radius(cascade))));
        inward    = 1;
      end
      edge_code = edge_code + int'($urandom_range(2)) - 1;
      for (int vertex = 0; vertex < 3; vertex++)
        pos[at(lane, vertex, axis) +: 32] =
          fp32(real'(edge_code + inward * vertex * int'(texel * 4194304.0 * 2.0)) / 4194304.0);
    end
    return pos;
  endfunction

  // Bit positions in [low, low + span), distinct
  function automatic logic [63:0] random_bits(int low, int span, int count);
    logic [63:0] bits;
    int          position;
    bits = '0;
    while ($countones(bits) < count) begin
      position = low + int'($urandom_range(span - 1));
      bits[position] = 1'b1;
    end
    return bits;
  endfunction

  // Survivor words for the replay reader's search for the two lowest bits. For every subtree of
  // four bits or more, a word holds one survivor in one half and two in the other, both ways round,
  // so each node sees its three-bit case alone. Random sparse words follow, each bit set with
  // probability 1/8.
  function automatic void sparse_words(int random_words);
    int          half;
    logic [63:0] word;
    for (int level = 2; level <= 6; level++) begin
      half = 1 << (level - 1);
      for (int node = 0; node < (64 >> level); node++) begin
        survivor_words.push_back(random_bits(2 * half * node, half, 1) | random_bits(2 * half * node + half, half, 2));
        survivor_words.push_back(random_bits(2 * half * node, half, 2) | random_bits(2 * half * node + half, half, 1));
      end
    end
    for (int count = 0; count < random_words; count++) begin
      word = '0;
      for (int position = 0; position < 64; position++)
        word[position] = $urandom_range(7) == 0;
      survivor_words.push_back(word);
    end
  endfunction

  function automatic bit pattern_hits(int index);
    return index / 64 < survivor_words.size() && survivor_words[index / 64][index % 64];
  endfunction

  function automatic logic [575:0] beat(scene_t scene);
    logic [575:0] pos;

    case (scene)
      SCENE_CASCADES: return cascade_beat();
      SCENE_SPECIAL:  return special_beat();
      SCENE_BEYOND:   return beyond_beat();
      SCENE_EDGES:    return edge_beat();
      default: ;
    endcase

    pos = '0;
    for (int lane = 0; lane < 2; lane++)
      case (scene)
        SCENE_DENSE:   pos = large_triangle(pos, lane, uniform(-0.95, 0.95), uniform(-0.95, 0.95), 0.01);
        SCENE_OUTSIDE: pos = triangle(pos, lane, uniform(1.1, 1.8), uniform(-1.8, 1.8), 0.01);
        SCENE_PATTERN:
          if (pattern_hits(pattern_index + lane))
            pos = large_triangle(pos, lane, uniform(-0.95, 0.95), uniform(-0.95, 0.95), 0.01);
          else
            pos = triangle(pos, lane, uniform(1.1, 1.8), uniform(-1.8, 1.8), 0.01);
        default:       pos = triangle(pos, lane, uniform(-0.006, 0.006), uniform(-0.006, 0.006), 0.0005);
      endcase
    return pos;
  endfunction

  // Probes of a register write that meets a load. Each lane puts one side of its box, or its texel
  // position, just below or just above the value at which the probed word flips the lane's pass
  // bit. A pair of lanes per byte mix of two values tells every mix apart from both of them.
  localparam int PROBE_WIDTH   = 419430;
  localparam int PROBE_REACH   = 7864320;
  localparam int PROBE_QUARTER = 1 << 22;

  function automatic bit probe_is_scale(int word);
    return word == W_SCALE_X || word == W_SCALE_Y;
  endfunction

  // Values the probes can reach. Origins stay within 0.75 of 0, where one pair of lanes sees a
  // single quarter-texel step, and scales within a factor of two, where a lane's texel box crosses
  // one sample centre at most.
  function automatic logic [23:0] probe_value(int word);
    if (probe_is_scale(word))
      return 24'($urandom_range(4095, 2048));
    if (word == W_ORIGIN_X || word == W_ORIGIN_Y)
      return 24'(int'($urandom_range(6291456)) - 3145728);
    return 24'(int'($urandom_range(12582912)) - 6291456);
  endfunction

  // Two values that differ in every byte a write can tear
  function automatic void probe_values(int word, output logic [23:0] first, output logic [23:0] second);
    first = probe_value(word);
    do
      second = probe_value(word);
    while (second[7:0] == first[7:0] || second[15:8] == first[15:8] ||
           (!probe_is_scale(word) && second[23:16] == first[23:16]));
  endfunction

  // Every word made of bytes 0 to 2 of one value or the other, each once
  function automatic void byte_mixes(logic [23:0] first, logic [23:0] second, output logic [23:0] mixes[$]);
    logic [23:0] mix;
    bit          known;
    mixes = {};
    for (int pick = 0; pick < 8; pick++) begin
      for (int index = 0; index < 3; index++)
        mix[8 * index +: 8] = pick[index] ? second[8 * index +: 8] : first[8 * index +: 8];
      known = 1'b0;
      foreach (mixes[i])
        if (mixes[i] == mix)
          known = 1'b1;
      if (!known)
        mixes.push_back(mix);
    end
  endfunction

  // Set of the probed slice: every side open and no exclusion, except that a finer bound excludes
  // on its own side. The texel words get a grid of a quarter texel per unit.
  function automatic slice_set_t probe_set(int word, logic [23:0] value);
    slice_set_t set;
    set = open_set();
    if (word >= W_FINER && word < W_ORIGIN_X) begin
      for (int axis = 0; axis < 3; axis++) begin
        set[W_FINER + 2 * axis]     = CODE_MIN;
        set[W_FINER + 2 * axis + 1] = CODE_MAX;
      end
      set[W_CONTROL] = 24'h1;
    end
    if (word >= W_ORIGIN_X) begin
      set[W_SCALE_X] = 24'h000040;
      set[W_SCALE_Y] = 24'h000040;
    end
    set[word] = value;
    return set;
  endfunction

  // Side of the two lanes of value's pair. The first lane passes and the second fails when the
  // word holds value, and they agree for any other value within reach.
  function automatic void probe_sides(int word, logic [23:0] value, output int sides [2]);
    int level;
    level = probe_is_scale(word) ? int'(value) : int'($signed(value));
    if (probe_is_scale(word)) begin
      sides[0] = (1 << 28) / (level - 1);
      sides[1] = (1 << 28) / level;
    end else if (word >= W_ORIGIN_X) begin
      sides[0] = level - PROBE_QUARTER - 1;
      sides[1] = level - PROBE_QUARTER;
    end else if (word % 2 == 0) begin
      sides[0] = level - 1;
      sides[1] = level;
    end else begin
      sides[0] = level;
      sides[1] = level + 1;
    end
  endfunction

  function automatic logic [31:0] code_fp32(int value);
    return fp32(real'(value) / 4194304.0);
  endfunction

  // One probe lane. A low region bound or a high finer bound is met by the box's maximum, the
  // other bounds by its minimum, and a texel word by a box of zero width on its axis.
  function automatic logic [575:0] probe_lane(logic [575:0] pos, int lane, int word, int side);
    int lows [3];
    int highs [3];
    int axis;
    bit at_max;

    for (int other = 0; other < 3; other++) begin
      lows[other]  = -PROBE_WIDTH;
      highs[other] = PROBE_WIDTH;
    end
    if (word < W_ORIGIN_X) begin
      axis   = (word % W_FINER) / 2;
      at_max = (word % 2 == 0) == (word < W_FINER);
      lows[axis]  = at_max ? side - PROBE_WIDTH : side;
      highs[axis] = at_max ? side : side + PROBE_WIDTH;
    end else begin
      axis = (word - W_ORIGIN_X) % 2;
      lows[1 - axis]  = -PROBE_REACH;
      highs[1 - axis] = PROBE_REACH;
      lows[axis]  = side;
      highs[axis] = side;
    end

    for (int other = 0; other < 3; other++) begin
      pos[at(lane, 0, other) +: 32] = code_fp32(lows[other]);
      pos[at(lane, 1, other) +: 32] = code_fp32((other == 1) ? lows[other] : highs[other]);
      pos[at(lane, 2, other) +: 32] = code_fp32((other == 1) ? highs[other] : lows[other]);
    end
    return pos;
  endfunction

  // A probe batch of count beats, one pair of lanes a beat, the mixes in turn
  function automatic void probe_beats(int word, logic [23:0] first, logic [23:0] second, int count,
                                      output logic [575:0] beats[$]);
    logic [23:0]  mixes[$];
    int           sides [2];
    logic [575:0] pos;

    byte_mixes(first, second, mixes);
    beats = {};
    for (int index = 0; index < count; index++) begin
      probe_sides(word, mixes[index % mixes.size()], sides);
      pos = '0;
      pos = probe_lane(pos, 0, word, sides[0]);
      pos = probe_lane(pos, 1, word, sides[1]);
      beats.push_back(pos);
    end
  endfunction

endpackage
