module acl_head_verdict
  import acl_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       sweep_active,
  input  logic                       sweep_write,
  input  logic [SRAM_ADDR_W-1:0]     sweep_address,

  input  logic                       table_access,
  input  logic                       table_write,
  input  logic [1:0]                 table_memory,
  input  logic [SRAM_ADDR_W-1:0]     table_word,
  input  logic [63:0]                table_wdata,
  output logic [ACTION_MEMS*64-1:0]  action_rdata,
  input  logic [ACTION_W-1:0]        default_action,

  input  logic                       result_valid,
  input  logic [RESULT_W-1:0]        result,
  output logic                       result_take,

  output logic                       vrd_valid,
  input  logic                       vrd_ready,
  output logic [VRD_W-1:0]           vrd_data
);

  localparam int QUEUE_DEPTH = 4;

  // the three low verdict bits are always zero and are not stored
  localparam int WORD_W = VRD_W - 3;

  logic                result_best_valid;
  logic [1:0]          result_memory;
  logic [7:0]          result_word;
  logic                conflict;
  logic                room;
  logic                read_valid_q;
  logic [RESULT_W-1:0] read_result_q;
  logic                best_valid;
  logic [RULE_W-1:0]   best_rule;
  logic [63:0]         action_word;
  logic [ACTION_W-1:0] action;
  logic [WORD_W-1:0]   verdict;
  logic [WORD_W-1:0]   queue_head;
  logic [2:0]          queue_count;
  logic                queue_empty;
  logic                load;
  logic                pop;
  logic                valid_q;
  logic [WORD_W-1:0]   data_q;

  assign result_best_valid = result[RES_BEST_VALID_BIT];
  assign result_memory = result[RES_BEST_LSB+9 +: 2];
  assign result_word = result[RES_BEST_LSB+1 +: 8];

  // take a result when its memory is free and the verdict queue has room
  assign conflict = table_access && result_best_valid && table_memory == result_memory;
  assign room = queue_count + {2'b0, read_valid_q} < 3'(QUEUE_DEPTH);
  assign result_take = result_valid && room && !conflict && !sweep_active && !reset;

  // action memories: the sweep comes first, then a table access, then the verdict read
  for (genvar m = 0; m < ACTION_MEMS; m++) begin : g_memory
    logic                   table_here;
    logic                   read_here;
    logic                   enable;
    logic                   write;
    logic [SRAM_ADDR_W-1:0] address;
    logic [63:0]            wdata;

    assign table_here = table_access && table_memory == 2'(m);
    assign read_here = result_take && result_best_valid && result_memory == 2'(m);
    assign enable = sweep_write || table_here || read_here;
    assign write = sweep_write || (table_here && table_write);
    assign address = sweep_active ? sweep_address : table_here ? table_word : result_word;
    assign wdata = sweep_active ? 64'h0 : table_wdata;

    acl_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (enable),
      .we   (write),
      .addr (address),
      .wdata(wdata),
      .rdata(action_rdata[64*m +: 64])
    );
  end

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= result_take;
    end
  end

  always_ff @(posedge clk) begin
    read_result_q <= result;
  end

  // verdict word from the action read in the previous cycle
  assign best_valid = read_result_q[RES_BEST_VALID_BIT];
  assign best_rule = read_result_q[RES_BEST_LSB +: RULE_W];
  assign action_word = action_rdata[64*int'(best_rule[10:9]) +: 64];

  always_comb begin
    if (!best_valid) begin
      action = default_action;
    end
    else if (best_rule[0]) begin
      action = action_word[63:32];
    end
    else begin
      action = action_word[31:0];
    end
  end

  assign verdict[VRD_TAG_LSB-3 +: TAG_W] = read_result_q[RES_TAG_LSB +: TAG_W];
  assign verdict[VRD_ACTION_LSB-3 +: ACTION_W] = action;
  assign verdict[VRD_RULE_LSB-3 +: RULE_W] = best_valid ? best_rule : '0;
  assign verdict[VRD_HIT_BIT-3] = best_valid;
  assign verdict[VRD_ERROR_BIT-3] = read_result_q[RES_ERROR_BIT];

  acl_head_queue #(
    .WIDTH(WORD_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (read_valid_q),
    .push_data(verdict),
    .pop      (pop),
    .head_data(queue_head),
    .count    (queue_count)
  );

  assign queue_empty = queue_count == 3'd0;

  // Output register slice. vrd_ready arrives late in the cycle, so the data
  // register loads on the slice enable alone and follows the queue head
  // while vrd_valid is low.
  assign load = vrd_ready || !valid_q;
  assign pop = load && !queue_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end
    else if (load) begin
      valid_q <= !queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= queue_head;
    end
  end

  assign vrd_valid = valid_q;
  assign vrd_data = {data_q, 3'b000};

endmodule
