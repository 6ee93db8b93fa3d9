package qfm_pkg;

  // input quad
  localparam int QUAD_WIDTH = 128;
  localparam int COV_LSB = 0;
  localparam int COV_WIDTH = 16;
  localparam int X_LSB = 16;
  localparam int Y_LSB = 29;
  localparam int POS_WIDTH = 13;
  localparam int DRAW_LSB = 42;
  localparam int DRAW_WIDTH = 16;
  localparam int PRIM_LSB = 58;
  localparam int PRIM_WIDTH = 32;
  localparam int QUAD_USED = 90;

  // warp slot
  localparam int SLOT_WIDTH = 70;
  localparam int SLOT_X_LSB = 0;
  localparam int SLOT_Y_LSB = 13;
  localparam int SLOT_LANE_LSB = 26;
  localparam int SLOT_TAG_LSB = 34;
  localparam int TAG_WIDTH = 12;
  localparam int LANE_HELPER = 3;

  // warp
  localparam int SLOTS = 8;
  localparam int WARP_WIDTH = 608;
  localparam int WARP_ID_LSB = 560;
  localparam int WARP_ID_WIDTH = 8;
  localparam int WARP_VALID_LSB = 568;
  localparam int WARP_DRAW_LSB = 576;
  localparam int WARP_COUNT_LSB = 592;

  // slot scatter record
  localparam int SEQ_WIDTH = 16;
  localparam int SCATTER_SLOT_WIDTH = 88;
  localparam int SCATTER_LANE_LSB = 48;
  localparam int SCATTER_LANE_WIDTH = 10;
  localparam int SAMPLE_UNCOVERED = 3;
  localparam int SCATTER_WIDTH = 704;
  localparam int SCATTER_RAMS = 11;

  // completion token
  localparam int TOKEN_WIDTH = 40;
  localparam int TOKEN_MASK_LSB = 8;
  localparam int LANES = 32;

  // fragment record
  localparam int RECORD_WIDTH = 80;
  localparam int REC_SEQ_LSB = 0;
  localparam int REC_WARP_LSB = 16;
  localparam int REC_SLOT_LSB = 24;
  localparam int REC_PRIM_LSB = 27;
  localparam int REC_KEPT_LSB = 29;
  localparam int REC_OWNER_LSB = 45;
  localparam int REC_HELPER_LSB = 53;

  // control defaults
  localparam logic DEFAULT_MERGE_ENABLE = 1'b1;
  localparam logic [7:0] DEFAULT_FLUSH_TIMEOUT = 8'h40;

endpackage
