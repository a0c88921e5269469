// Ushuaia-L1D shared definitions
package l1d_pkg;

  // Size parameter: lanes extracted by each bank per cycle (8 to 16)
  localparam int LANES = 8;

  // Instruction port
  localparam int NUM_LANES = 16;

  // Lane groups of a bank's beat
  localparam int LANE_GROUPS = (NUM_LANES + LANES - 1) / LANES;
  localparam int GROUP_BITS = LANE_GROUPS > 1 ? $clog2(LANE_GROUPS) : 1;
  localparam int ADDR_BITS = 44;
  localparam int ID_BITS = 6;

  // Address fields
  localparam int WORD_LSB = 2;
  localparam int SECTOR_LSB = 5;
  localparam int PAIR_LSB = 7;
  localparam int COLUMN_BIT = 9;
  localparam int SET_LSB = 10;
  localparam int TAG_LSB = 15;
  localparam int SET_BITS = 5;
  localparam int TAG_BITS = 29;
  localparam int LINE_BITS = ADDR_BITS - PAIR_LSB;

  // Organization
  localparam int NUM_PAIRS = 4;
  localparam int NUM_BANKS = 8;
  localparam int NUM_WAYS = 4;
  localparam int NUM_SECTORS = 4;
  localparam int NUM_SETS = 32;
  localparam int NUM_ENTRIES = 4;
  localparam int NUM_RECORDS = 8;
  localparam int SECTOR_BITS = 256;
  localparam int LANE_WORD_BITS = 5;
  localparam int SECTOR_WORD_BITS = 3;

  // L2 link
  localparam int L2_REQ_CREDITS = 16;
  localparam int FILL_SLOTS = 19;
  localparam int SOURCE_BITS = 5;

  // Scan chains
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 30;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Top level
  localparam int HIGH_BITS = ADDR_BITS - 32;
  localparam int TAG_LOW_BITS = TAG_BITS - HIGH_BITS;
  localparam int LANE_PAIRS = NUM_LANES * (NUM_LANES - 1) / 2;
  localparam int QUEUE_DEPTH = 28;
  localparam int STORE_SLOTS = 4;
  localparam int HOLD_SLOTS = 9;
  localparam int SLOT_PAIRS = FILL_SLOTS * (FILL_SLOTS - 1) / 2;
  localparam int SLOT_BITS = $clog2(FILL_SLOTS);
  localparam int ENTRY_CREDITS = NUM_ENTRIES;
  localparam int RECORD_CREDITS = NUM_RECORDS;

  // Bank operation codes
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_INVALIDATE = 2'd3;

endpackage
