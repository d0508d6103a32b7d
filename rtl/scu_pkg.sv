// Shared sizes, field positions and fixed latencies of the cull unit
package scu_pkg;

  // Number formats
  localparam int COORD_W      = 24;
  localparam int COORD_FRAC   = 22;
  localparam int TEXEL_W      = 22;
  localparam int TEXEL_FRAC   = 2;
  localparam int SCALE_W      = 24;
  localparam int SCALE_FRAC   = 8;
  localparam logic signed [COORD_W-1:0] COORD_MIN = 24'sh800000;
  localparam logic signed [COORD_W-1:0] COORD_MAX = 24'sh7fffff;

  // Box of one lane: xmin, xmax, ymin, ymax, zmin, zmax
  localparam int BOX_FIELDS = 6;
  localparam int BOX_W      = BOX_FIELDS * COORD_W;
  localparam int LANES      = 2;
  localparam int BOX_BUS_W  = LANES * BOX_W;
  localparam int F_XMIN     = 0;
  localparam int F_XMAX     = 1;
  localparam int F_YMIN     = 2;
  localparam int F_YMAX     = 3;
  localparam int F_ZMIN     = 4;
  localparam int F_ZMAX     = 5;

  // Input beat
  localparam int POS_W      = LANES * 9 * 32;

  // Batch and survivor bitmask
  localparam int BATCH_TRIS   = 16384;
  localparam int BATCH_BEATS  = 8192;
  localparam int BEAT_W       = 13;
  localparam int INDEX_W      = 14;
  localparam int WORD_BITS    = 64;
  localparam int WORDS        = 256;
  localparam int WORD_ADDR_W  = 8;
  localparam int BEATS_PER_WORD = WORD_BITS / LANES;

  // Register bus
  // A 32-bit register travels to and from a slice as four byte beats, least significant first, to
  // keep the spine corridor's net count down.
  localparam int CF_ADDR_W     = 6;
  localparam int CF_DATA_W     = 32;
  localparam int CF_BUS_W      = 8;
  localparam int CF_BYTE_W     = 2;
  localparam int CF_BEATS      = CF_DATA_W / CF_BUS_W;
  localparam int CF_BUS_ADDR_W = CF_ADDR_W + CF_BYTE_W;

  // Slice register word addresses
  localparam logic [CF_ADDR_W-1:0] SR_XLO        = 6'h00;
  localparam logic [CF_ADDR_W-1:0] SR_XHI        = 6'h01;
  localparam logic [CF_ADDR_W-1:0] SR_YLO        = 6'h02;
  localparam logic [CF_ADDR_W-1:0] SR_YHI        = 6'h03;
  localparam logic [CF_ADDR_W-1:0] SR_ZLO        = 6'h04;
  localparam logic [CF_ADDR_W-1:0] SR_ZHI        = 6'h05;
  localparam logic [CF_ADDR_W-1:0] SR_FINER_XLO  = 6'h06;
  localparam logic [CF_ADDR_W-1:0] SR_FINER_ZHI  = 6'h0b;
  localparam logic [CF_ADDR_W-1:0] SR_ORIGIN_X   = 6'h0c;
  localparam logic [CF_ADDR_W-1:0] SR_ORIGIN_Y   = 6'h0d;
  localparam logic [CF_ADDR_W-1:0] SR_SCALE_X    = 6'h0e;
  localparam logic [CF_ADDR_W-1:0] SR_SCALE_Y    = 6'h0f;
  localparam logic [CF_ADDR_W-1:0] SR_CONTROL    = 6'h10;
  localparam logic [CF_ADDR_W-1:0] SR_ACTIVE     = 6'h20;
  localparam logic [CF_ADDR_W-1:0] SR_STATUS     = 6'h3f;
  localparam int SLICE_SET_REGS = 17;

  // Fixed latencies in geo_clk cycles
  localparam int VIS_LATENCY     = 11;
  localparam int BANK_FULL_DELAY = 12;

  // Spine depths in geo_clk edges
  // Columns 1 and 2 (slices 0 to NEAR_SLICES - 1) lie west of the corridor's midpoint register,
  // so their replay control and replay return take it and are one edge longer each way than those
  // of columns 3 and 4. The constants give the longer depth, and GO_LOOP is built from them.
  localparam int NEAR_SLICES          = 4;
  localparam int CF_ROUND_TRIP        = 5;  // bridge request register to its capture of a read beat
  localparam int REPLAY_CONTROL_DEPTH = 1;  // sequencer register to the slice pins
  localparam int REPLAY_RETURN        = 2;  // slice output register to the sequencer's arrival register
  localparam int GO_LOOP              = REPLAY_CONTROL_DEPTH + 2 + REPLAY_RETURN + 1;  // rp_go register to the FIFO push

endpackage
