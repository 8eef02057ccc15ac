package pyr_pkg;

  // sizing
  localparam int LANES = 2;

  // organisation
  localparam int TILES = 12;
  localparam int GROUPS = 4;
  localparam int SLOTS = 3;
  localparam int BANKS = 16;
  localparam int GROUP_BANKS = 4;

  // pixels and words
  localparam int PIXEL_BITS = 16;
  localparam int INPUT_PIXEL_BITS = 12;
  localparam int WORD_PIXELS = 8;
  localparam int WORD_BITS = 128;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int SLOT_WORDS = 85;
  localparam int TILE_ADDR_BITS = 9;
  localparam int TILE_WORDS = 340;

  // tile word map
  localparam int G0_BASE = 0;
  localparam int G1_BASE = 128;
  localparam int G2_BASE = 160;
  localparam int G3_BASE = 168;
  localparam int A0_BASE = 170;
  localparam int A1_BASE = 298;
  localparam int A2_BASE = 330;
  localparam int A3_BASE = 338;

  // streams
  localparam int BEAT_BITS = 256;
  localparam int HEADER_BITS = 7;
  localparam int PAYLOAD_BITS = 249;
  localparam int OUT_BITS = 128;
  localparam int SUPERBLOCK_BEATS = 1536;
  localparam int HALO_WORDS = 24;

  // configuration
  localparam int GAIN_BITS = 12;
  localparam int WEIGHT_BITS = 8;
  localparam int SHIFT_BITS = 4;
  localparam int TABLE_ENTRIES = 16;
  localparam int LEVELS = 4;
  localparam int MAX_FRAMES = 8;
  localparam int TABLE_BITS = TABLE_ENTRIES * WEIGHT_BITS;

  // register ring
  localparam int RING_BITS = 16;
  localparam logic [5:0] RING_NODE = 6'h11;
  localparam logic [15:0] ENGINE_ID = 16'h5059;

  // crossbar
  localparam int QUEUE_DEPTH = 4;
  localparam int RETURN_DEPTH = 4;
  localparam int MAX_READS = 4;

  // scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 17;

  // tile commands
  localparam int CMD_BITS = 8;
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_DECODE = 4'd1;
  localparam logic [3:0] OP_REDUCE = 4'd2;
  localparam logic [3:0] OP_BLEND = 4'd3;
  localparam logic [3:0] OP_RECON = 4'd4;
  localparam logic [3:0] OP_ABORT = 4'd5;

endpackage
