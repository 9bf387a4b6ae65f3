package fha_pkg;

  // sizing
  localparam int HYPOTHESES = 8;
  localparam int HYP_BITS = 5;
  localparam int PORTS = 8;
  localparam int MAX_RB = 273;
  localparam int RB_BITS = 9;
  localparam int SLOTS = 3;
  localparam int SLOT_WORDS = 69;

  // symbol number {frame, subframe, slot, symbol}
  localparam int SYMBOL_BITS = 24;

  // record fields
  localparam int REC_VALID = 63;
  localparam int REC_ERRORED = 62;
  localparam int REC_TAG_MSB = 61;
  localparam int REC_TAG_LSB = 54;
  localparam int REC_COUNT_MSB = 53;
  localparam int REC_COUNT_LSB = 50;
  localparam int REC_BEST_MSB = 49;
  localparam int REC_BEST_LSB = 45;
  localparam int REC_METRIC_MSB = 44;
  localparam int REC_METRIC_LSB = 37;
  localparam int REC_SECOND_MSB = 36;
  localparam int REC_SECOND_LSB = 29;
  localparam int REC_POWER_MSB = 28;
  localparam int REC_POWER_LSB = 13;

  // map field
  localparam int MAP_ALLOC = 15;
  localparam int MAP_MULTIPLE = 14;
  localparam int MAP_MASK_MSB = 11;

  // verdict classes
  localparam logic [1:0] VD_IDLE = 2'd0;
  localparam logic [1:0] VD_MATCH = 2'd1;
  localparam logic [1:0] VD_MISSING = 2'd2;
  localparam logic [1:0] VD_UNEXPECTED = 2'd3;
  localparam logic [15:0] VD_NO_WINDOW = 16'hffff;

  // pilot families
  localparam logic [1:0] FAMILY_DMRS1 = 2'd0;
  localparam logic [1:0] FAMILY_DMRS2 = 2'd1;
  localparam logic [1:0] FAMILY_CRS = 2'd2;

  // descriptor fields
  localparam int DESC_SYMBOL_LSB = 40;
  localparam int DESC_START_LSB = 30;
  localparam int DESC_NUM_LSB = 22;
  localparam int DESC_MASK_LSB = 10;
  localparam int DESC_NSYM_LSB = 6;

endpackage
