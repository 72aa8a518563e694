// Sizes, field positions and codes shared by every level of the depth unit.
package zrop_pkg;

  // SIZING
  parameter int COALESCE_ENTRIES = 14;   // coalescer window, 8 to 32
  parameter int PORTS = 4;
  parameter int BANKS = 4;
  parameter int KEY_BITS = 64;
  parameter int INDEX_BITS = 10;         // pixel {y, x}
  parameter int TAG_BITS = 2;
  parameter int HIT_BITS = 80;
  parameter int READOUT_BITS = 256;
  parameter int RING_BITS = 47;
  parameter int PIXELS = 1024;

  // HIT WORD
  parameter int HIT_KEY_LSB = 0;
  parameter int HIT_SAMPLE_LSB = 64;     // [1:0] sample, [6:2] x, [11:7] y
  parameter int HIT_TAG_LSB = 76;
  parameter int HIT_OPCODE_LSB = 78;

  typedef enum logic [1:0] {
    OP_HIT      = 2'd0,
    OP_HIT_LAST = 2'd1,
    OP_END      = 2'd2,
    OP_RESERVED = 2'd3
  } opcode_t;

  // RING PACKET
  parameter int RING_RESPONSE = 46;
  parameter int RING_WRITE = 45;
  parameter int RING_ERROR = 44;
  parameter int RING_NODE_LSB = 40;
  parameter int RING_ADDRESS_LSB = 32;
  parameter int RING_DATA_LSB = 0;

  // REGISTER MAP
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_STATUS = 8'h01;
  parameter logic [7:0] REG_TILE_TAG = 8'h02;
  parameter logic [7:0] REG_FORCE_CLOSE = 8'h03;
  parameter logic [7:0] REG_HITS_PORT0 = 8'h10;   // 0x10 to 0x13, one a port
  parameter logic [7:0] REG_DROPPED_TAG = 8'h14;
  parameter logic [7:0] REG_DROPPED_OPCODE = 8'h15;
  parameter logic [7:0] REG_WINDOW_MERGES = 8'h16;
  parameter logic [7:0] REG_QUEUED_BANK0 = 8'h18;  // 0x18 to 0x1b, one a bank
  parameter logic [7:0] REG_QUEUE_MERGES = 8'h1c;
  parameter logic [7:0] REG_TILES = 8'h1d;
  parameter logic [31:0] ZROP_ID = 32'h5a52_0001;

  // TILE STATES
  typedef enum logic [1:0] {
    TILE_ACCUMULATE = 2'd0,
    TILE_DRAIN      = 2'd1,
    TILE_READOUT    = 2'd2,
    TILE_CLEAR      = 2'd3
  } tile_state_t;

  // BANK
  parameter int QUEUE_ENTRIES = 8;
  parameter int SRAMS = 8;               // per bank, selected by index[9:7]
  parameter int SRAM_ROW_BITS = 7;
  parameter int VALID_GROUP_INDEX_BITS = 5;   // 32 valid bits behind one clock gate

endpackage
