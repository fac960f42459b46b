package acl_column_pkg;

  // walk contexts per column: the sizing parameter, 8 to 24
  localparam int CONTEXTS = 20;

  localparam int CONTEXT_ID_W = $clog2(CONTEXTS);

  // partial crc bits kept per class, and slot number width
  localparam int HASH_W = 20;
  localparam int SLOT_W = 10;

  // probes issued per cycle
  localparam int ISSUE_SLOTS = 2;

  // probe key sent to the bank pipes: {best valid, best, s, d, source, destination}
  localparam int PROBE_W = 82;
  localparam int PROBE_DST_LSB = 0;
  localparam int PROBE_SRC_LSB = 32;
  localparam int PROBE_D_LSB = 64;
  localparam int PROBE_S_LSB = 67;
  localparam int PROBE_BEST_LSB = 70;
  localparam int PROBE_BEST_VALID_BIT = 81;

  // spine queues, powers of two
  localparam int INPUT_QUEUE_DEPTH = 8;
  localparam int INPUT_READY_FREE = 5;
  localparam int OUTPUT_QUEUE_DEPTH = 2;

  // cycles a table access waits before its bank is withheld from issue
  localparam int TABLE_WAIT_LIMIT = 4;

  // table port registers
  localparam logic [12:0] TP_CORRECTED = 13'h1000;
  localparam logic [12:0] TP_UNCORRECTABLE = 13'h1001;
  localparam logic [12:0] TP_CAPTURE = 13'h1002;
  localparam logic [12:0] TP_CONTROL = 13'h1003;
  localparam logic [12:0] TP_PROBES = 13'h1004;
  localparam logic [12:0] TP_WALKS = 13'h1005;

endpackage
