// Word formats, sizes and credits shared by the top and the lane

package opaleye_pkg;

  // sizing
  localparam int WINDOW_DEPTH = 12;
  localparam int LANES = 4;
  localparam int LAYERS = 8;
  localparam int STUB_ID_BITS = 7;
  localparam int EMPTY_STUB_ID = 127;
  localparam int TAG_BITS = 4;
  localparam int MAX_EVENT_CANDIDATES = 256;

  // scan ports
  localparam int LANE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // lane credits held by the top after reset
  localparam int LANE_WORD_CREDITS = 16;
  localparam int LANE_TRACK_CREDITS = 16;
  localparam int LANE_EVENT_CREDITS = 4;
  localparam int LANE_RET_CREDITS = 4;

  // stub word
  localparam int STUB_WIDTH = 64;
  localparam int STUB_EOE = 63;
  localparam int STUB_TAG_LSB = 59;
  localparam int STUB_LAYER_LSB = 56;
  localparam int STUB_ID_LSB = 49;
  localparam int STUB_R_LSB = 35;
  localparam int STUB_PHI_LSB = 15;
  localparam int STUB_Z_LSB = 0;
  localparam int R_BITS = 14;
  localparam int PHI_BITS = 20;
  localparam int Z_BITS = 15;

  // candidate word
  localparam int CAND_WIDTH = 128;
  localparam int CAND_EOE = 127;
  localparam int CAND_TAG_LSB = 123;
  localparam int CAND_CURV_LSB = 108;
  localparam int CAND_PHI0_LSB = 92;
  localparam int CAND_TANL_LSB = 77;
  localparam int CAND_Z0_LSB = 64;
  localparam int CAND_MASK_LSB = 56;
  localparam int CAND_IDS_LSB = 0;
  localparam int SEED_CURV_BITS = 15;
  localparam int SEED_PHI0_BITS = 16;
  localparam int SEED_TANL_BITS = 15;
  localparam int SEED_Z0_BITS = 13;
  localparam int SEED_BITS = 59;

  // track word
  localparam int TRACK_WIDTH = 128;
  localparam int TRACK_EOE = 127;
  localparam int TRACK_TAG_LSB = 123;
  localparam int TRACK_CURV_LSB = 105;
  localparam int TRACK_PHI0_LSB = 87;
  localparam int TRACK_TANL_LSB = 69;
  localparam int TRACK_Z0_LSB = 53;
  localparam int TRACK_CHI2_RPHI_LSB = 41;
  localparam int TRACK_CHI2_RZ_LSB = 29;
  localparam int TRACK_STUB_MASK_LSB = 21;
  localparam int TRACK_MERGED_LSB = 16;
  localparam int TRACK_MISSING_LSB = 8;
  localparam int OUT_CURV_BITS = 18;
  localparam int OUT_PHI0_BITS = 18;
  localparam int OUT_TANL_BITS = 18;
  localparam int OUT_Z0_BITS = 16;
  localparam int CHI2_BITS = 12;
  localparam int MERGED_BITS = 5;

  // dispatch word to a lane
  localparam int DISP_WIDTH = 124;
  localparam int DISP_EOE = 123;
  localparam int DISP_FIRST = 122;
  localparam int DISP_LAST = 121;
  localparam int DISP_CFG_COPY = 120;
  localparam int DISP_BUFFER = 119;
  localparam int DISP_TAG_LSB = 115;
  localparam int DISP_SEED_LSB = 56;
  localparam int DISP_IDS_LSB = 0;

  // stub bank word returned to a lane: {valid, layer, r, phi, z}
  localparam int BANK_ADDR_BITS = 8;
  localparam int BANK_WIDTH = 53;
  localparam int BANK_VALID = 52;

  // lane configuration port
  localparam int CFG_ADDR_BITS = 5;
  localparam int CFG_DATA_BITS = 16;
  localparam int CFG_WORDS = 20;

  // MBIST
  localparam int MBIST_ADDR_BITS = 8;

endpackage
