// Procida-SPR shared constants
package spr_pkg;

  // pairing size (accepted range 3 to 6)
  localparam int NEAREST = 4;

  // crossing and cluster format
  localparam int PAIRS = 4;
  localparam int CYCLE_SLOTS = 16;
  localparam int SLOT_W = 16;
  localparam int POS_W = 11;
  localparam int WIDTH_W = 3;
  localparam int SLOT_INDEX_W = 5;
  localparam int SEGMENT_BIT = 9;

  // partition lists
  localparam int AXIAL_MAX = 6;
  localparam int STEREO_MAX = 8;
  localparam int STEREO_INDEX_W = $clog2(STEREO_MAX);
  localparam int LANES = 3;
  localparam int CANDIDATES = AXIAL_MAX * NEAREST;
  localparam int LANE_W = 1 + WIDTH_W + POS_W;
  localparam int STEREO_W = 1 + SLOT_INDEX_W + POS_W;

  // window words
  localparam int WORD_W = 32;
  localparam int BOUND_W = 8;
  localparam int TABLE_ADDR_W = 9;
  localparam int TABLE_WORDS = 512;

  // space points
  localparam int OFFSET_W = 8;
  localparam int SCORE_W = 8;
  localparam int PAIR_POINT_W = 1 + POS_W + OFFSET_W + SCORE_W + SLOT_INDEX_W;
  localparam int POINT_W = 1 + POS_W + OFFSET_W;
  localparam int CYCLE_POINTS = 6;
  localparam int CROSSING_POINTS = 12;

  // configuration ring
  localparam int COUNT_W = 16;
  localparam int MARGIN_W = 6;
  localparam int NARROW_W = 3;
  localparam int HEAD_BITS = 54;
  localparam int PAIR_RING_BITS = 1 + NARROW_W + COUNT_W;
  localparam int STATUS_BITS = 3 + COUNT_W + 2 * PAIRS * COUNT_W;
  localparam int RING_BITS = HEAD_BITS + PAIRS * PAIR_RING_BITS + STATUS_BITS;

  // table commands
  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;

  // scan chains
  localparam int PAIR_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_W = PAIRS * PAIR_CHAINS + TOP_CHAINS;

  // raw readout
  localparam int RAW_W = 72;

endpackage
