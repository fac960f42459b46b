module acl_column_entry
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         sweep_active,

  input  logic                         sp_in_valid,
  output logic                         sp_in_ready,
  input  logic [SPINE_W-1:0]           sp_in_data,

  input  logic                         context_free,
  output logic                         alloc_valid,
  output logic [KEY_W-1:0]             alloc_key,
  output logic [63:0]                  alloc_mask,
  output logic [2:0]                   alloc_s,
  output logic [2:0]                   alloc_d,
  output logic                         alloc_best_valid,
  output logic [RULE_W-1:0]            alloc_best,
  output logic                         alloc_error,
  output logic [SLOT_W-1:0]            alloc_slot,
  output logic [1:0][HASH_W-1:0]       crc_source,
  output logic [7:0][HASH_W-1:0]       crc_destination,

  input  logic                         bypass_ready,
  output logic                         bypass_valid,
  output logic [SPINE_W-1:0]           bypass_word
);

  localparam int DEPTH = INPUT_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  // crc-32 of a 64-bit message holding a single one, for every message bit
  function automatic logic [63:0][HASH_W-1:0] crc_columns();
    logic [63:0][HASH_W-1:0] columns;
    logic [31:0]             crc;
    logic                    feedback;
    for (int position = 0; position < 64; position++) begin
      crc = '0;
      for (int message_bit = 63; message_bit >= 0; message_bit--) begin
        feedback = crc[31] ^ (message_bit == position);
        crc = {crc[30:0], 1'b0};
        if (feedback) begin
          crc = crc ^ CRC_POLY;
        end
      end
      columns[position] = crc[HASH_W-1:0];
    end
    return columns;
  endfunction

  localparam logic [63:0][HASH_W-1:0] CRC_COLUMN = crc_columns();

  // class c's partial crc is the xor of the nibble parts 0 to c
  function automatic logic [7:0][HASH_W-1:0] prefix_xor(input logic [7:0][HASH_W-1:0] part);
    logic [7:0][HASH_W-1:0] prefix;
    logic [HASH_W-1:0]      pair01;
    logic [HASH_W-1:0]      pair23;
    logic [HASH_W-1:0]      pair45;
    logic [HASH_W-1:0]      pair67;
    logic [HASH_W-1:0]      quad03;
    pair01 = part[0] ^ part[1];
    pair23 = part[2] ^ part[3];
    pair45 = part[4] ^ part[5];
    pair67 = part[6] ^ part[7];
    quad03 = pair01 ^ pair23;
    prefix[0] = part[0];
    prefix[1] = pair01;
    prefix[2] = pair01 ^ part[2];
    prefix[3] = quad03;
    prefix[4] = quad03 ^ part[4];
    prefix[5] = quad03 ^ pair45;
    prefix[6] = quad03 ^ (pair45 ^ part[6]);
    prefix[7] = quad03 ^ (pair45 ^ pair67);
    return prefix;
  endfunction

  logic                   input_valid;
  logic [SPINE_W-1:0]     input_word;
  logic                   ready_delayed;
  logic                   ready_sent;
  logic                   input_take;
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W:0]     count;
  logic [POINTER_W:0]     next_count;
  logic [POINTER_W-1:0]   next_read_pointer;
  logic [DEPTH-1:0]       read_select;
  logic [SPINE_W-1:0]     queue_word [DEPTH];
  logic                   queue_empty;
  logic                   head_valid;
  logic [SPINE_W-1:0]     head_word;
  logic [2:0]             head_s;
  logic [2:0]             head_d;
  logic [63:0]            head_mask;
  logic [63:0]            rotated_mask;
  logic [7:0]             column;
  logic [7:0]             candidates;
  logic [2:0]             first_row;
  logic                   head_bypass;
  logic                   consume;
  logic [POINTER_W:0]     count_taken;
  logic                   ready_if_kept;
  logic                   ready_if_consumed;
  logic [7:0][HASH_W-1:0] source_part;
  logic [7:0][HASH_W-1:0] destination_part;
  logic [7:0][HASH_W-1:0] source_crc;
  logic [1:0][HASH_W-1:0] pair_source_crc;
  logic [7:0][HASH_W-1:0] destination_crc;
  logic [SLOT_W-1:0]      first_hash;

  // input register, straight from the port
  always_ff @(posedge clk) begin
    input_valid <= sp_in_valid;
    input_word <= sp_in_data;
  end

  // a word is taken when the sender saw ready, two cycles after it was driven
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_delayed <= 1'b0;
      ready_sent <= 1'b0;
    end
    else begin
      ready_delayed <= sp_in_ready;
      ready_sent <= ready_delayed;
    end
  end

  assign input_take = input_valid && ready_sent;

  // The input word is written on every take, and kept only if it is not consumed at once.
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic               entry_clk;
    logic [SPINE_W-1:0] entry;

    acl_clock_gate u_gate (
      .clk        (clk),
      .enable     (input_take && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= input_word;
    end

    assign queue_word[i] = entry;
  end

  // queue head, or the input word when the queue is empty
  assign head_valid = !queue_empty || input_take;

  always_comb begin
    head_word = {SPINE_W{queue_empty}} & input_word;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | ({SPINE_W{read_select[i]}} & queue_word[i]);
    end
  end

  // first candidate at or below d in column s
  assign head_s = head_word[SP_S_LSB+:3];
  assign head_d = head_word[SP_D_LSB+:3];
  assign head_mask = head_word[SP_MASK_LSB+:64];

  always_comb begin
    case (head_s[2:1])
      2'd0: rotated_mask = head_mask;
      2'd1: rotated_mask = {head_mask[15:0], head_mask[63:16]};
      2'd2: rotated_mask = {head_mask[31:0], head_mask[63:32]};
      default: rotated_mask = {head_mask[47:0], head_mask[63:48]};
    endcase
  end

  assign column = head_s[0] ? rotated_mask[15:8] : rotated_mask[7:0];

  always_comb begin
    first_row = '0;
    for (int row = 0; row < 8; row++) begin
      candidates[row] = column[row] && 3'(row) <= head_d;
      if (candidates[row]) begin
        first_row = 3'(row);
      end
    end
  end

  assign head_bypass = head_word[SP_DONE_BIT] || candidates == '0;

  assign alloc_valid = head_valid && !head_bypass && context_free;
  assign bypass_valid = head_valid && head_bypass;
  assign consume = alloc_valid || (bypass_valid && bypass_ready);

  // queue pointers
  assign next_count = count_taken - (POINTER_W + 1)'(consume);
  assign next_read_pointer = read_pointer + POINTER_W'(consume && !queue_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queue_empty <= 1'b1;
      read_select <= '0;
    end
    else begin
      if (input_take && !(consume && queue_empty)) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= next_read_pointer;
      count <= next_count;
      queue_empty <= next_count == '0;
      for (int i = 0; i < DEPTH; i++) begin
        read_select[i] <= next_count != '0 && next_read_pointer == POINTER_W'(i);
      end
    end
  end

  // ready while five entries stay free, the input register's word counted
  assign count_taken = count + (POINTER_W + 1)'(input_take);
  assign ready_if_kept = count_taken <= (POINTER_W + 1)'(DEPTH - INPUT_READY_FREE);
  assign ready_if_consumed = count_taken <= (POINTER_W + 1)'(DEPTH - INPUT_READY_FREE + 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      sp_in_ready <= 1'b0;
    end
    else begin
      sp_in_ready <= !sweep_active && (consume ? ready_if_consumed : ready_if_kept);
    end
  end

  // partial crcs of source classes s and s+1 and of every destination class
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      source_part[part] = '0;
      destination_part[part] = '0;
      for (int b = 0; b < 4; b++) begin
        source_part[part] = source_part[part]
          ^ ({HASH_W{head_word[KEY_SRC_LSB + 28 - 4 * part + b]}} & CRC_COLUMN[32 + 28 - 4 * part + b]);
        destination_part[part] = destination_part[part]
          ^ ({HASH_W{head_word[KEY_DST_LSB + 28 - 4 * part + b]}} & CRC_COLUMN[28 - 4 * part + b]);
      end
    end
  end

  assign source_crc = prefix_xor(source_part);
  assign destination_crc = prefix_xor(destination_part);
  assign pair_source_crc[0] = source_crc[{head_s[2:1], 1'b0}];
  assign pair_source_crc[1] = source_crc[{head_s[2:1], 1'b1}];

  // slot number of the first probe, so that a context is allocated ready to issue
  always_comb begin
    first_hash = pair_source_crc[head_s[0]][SLOT_W-1:0];
    for (int row = 0; row < 8; row++) begin
      if (first_row == 3'(row)) begin
        first_hash = first_hash ^ destination_crc[row][SLOT_W-1:0];
      end
    end
  end

  assign alloc_slot = first_hash ^ {head_s[0], first_row, 6'b0};

  // The partial crcs reach the contexts a cycle after allocation, so that their wide broadcast starts at a register.
  // A context reads them first when its first probe returns.
  always_ff @(posedge clk) begin
    crc_source <= pair_source_crc;
    crc_destination <= destination_crc;
  end

  // context fields
  assign alloc_key = head_word[KEY_W-1:0];
  assign alloc_mask = rotated_mask;
  assign alloc_s = head_s;
  assign alloc_d = first_row;
  assign alloc_best_valid = head_word[SP_BEST_VALID_BIT];
  assign alloc_best = head_word[SP_BEST_LSB+:RULE_W];
  assign alloc_error = head_word[SP_ERROR_BIT];

  // finished walks pass on as done words
  always_comb begin
    bypass_word = head_word;
    bypass_word[SP_S_LSB+:3] = '0;
    bypass_word[SP_D_LSB+:3] = '0;
    bypass_word[SP_DONE_BIT] = 1'b1;
  end

endmodule
