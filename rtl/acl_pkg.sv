package acl_pkg;

  // key and verdict
  localparam int KEY_W = 80;
  localparam int VRD_W = 64;
  localparam int TAG_W = 16;
  localparam int RULE_W = 11;
  localparam int ACTION_W = 32;

  localparam int KEY_DST_LSB = 0;
  localparam int KEY_SRC_LSB = 32;
  localparam int KEY_TAG_LSB = 64;

  localparam int VRD_ERROR_BIT = 3;
  localparam int VRD_HIT_BIT = 4;
  localparam int VRD_RULE_LSB = 5;
  localparam int VRD_ACTION_LSB = 16;
  localparam int VRD_TAG_LSB = 48;

  // spine word
  localparam int SPINE_W = 164;
  localparam int SP_KEY_LSB = 0;
  localparam int SP_MASK_LSB = 80;
  localparam int SP_S_LSB = 144;
  localparam int SP_D_LSB = 147;
  localparam int SP_DONE_BIT = 150;
  localparam int SP_BEST_VALID_BIT = 151;
  localparam int SP_BEST_LSB = 152;
  localparam int SP_ERROR_BIT = 163;

  // result word
  localparam int RESULT_W = 29;
  localparam int RES_TAG_LSB = 0;
  localparam int RES_BEST_VALID_BIT = 16;
  localparam int RES_BEST_LSB = 17;
  localparam int RES_ERROR_BIT = 28;

  // table entry
  localparam int ENTRY_W = 128;
  localparam int ENTRY_DATA_W = 120;
  localparam int ENT_VALID_BIT = 0;
  localparam int ENT_RULE_BIT = 1;
  localparam int ENT_MARKER_BIT = 2;
  localparam int ENT_HINT_BIT = 3;
  localparam int ENT_TUPLE_LSB = 4;
  localparam int ENT_DST_LSB = 10;
  localparam int ENT_SRC_LSB = 42;
  localparam int ENT_BEST_VALID_BIT = 74;
  localparam int ENT_BEST_LSB = 75;
  localparam int ENT_CHECK_LSB = 120;
  localparam int ENT_PARITY_BIT = 127;

  // table port
  localparam int TP_ADDR_W = 13;
  localparam int TP_DATA_W = 32;

  // memories
  localparam int SRAM_DEPTH = 256;
  localparam int SRAM_ADDR_W = 8;
  localparam int BANKS = 4;
  localparam int SCREENS = 8;
  localparam int ACTION_MEMS = 4;
  localparam int SWEEP_CYCLES = 256;

  // crc-32, msb first, zero start, no final inversion
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  function automatic logic [31:0] class_mask(input logic [2:0] cls);
    logic [31:0] mask;
    mask = 32'hFFFF_FFFF << (28 - 4 * int'(cls));
    return mask;
  endfunction

endpackage
