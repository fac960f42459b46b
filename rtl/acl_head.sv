module acl_head
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 key_valid,
  output logic                 key_ready,
  input  logic [KEY_W-1:0]     key_data,

  output logic                 vrd_valid,
  input  logic                 vrd_ready,
  output logic [VRD_W-1:0]     vrd_data,

  output logic                 sp_out_valid,
  input  logic                 sp_out_ready,
  output logic [SPINE_W-1:0]   sp_out_data,

  input  logic                 res_in_valid,
  output logic                 res_in_ready,
  input  logic [RESULT_W-1:0]  res_in_data,

  input  logic                 tp_req,
  input  logic                 tp_we,
  input  logic [TP_ADDR_W-1:0] tp_addr,
  input  logic [TP_DATA_W-1:0] tp_wdata,
  output logic                 tp_ack,
  output logic [TP_DATA_W-1:0] tp_rdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]           scan_out
);

  logic                         reset_q;
  logic                         reset;
  logic                         sweep_active;
  logic [SRAM_ADDR_W-1:0]       sweep_address;
  logic                         sweep_write;
  logic                         head_valid;
  logic [KEY_W-1:0]             head_key;
  logic                         lookup;
  logic                         spine_room;
  logic                         mask_valid;
  logic [KEY_W-1:0]             mask_key;
  logic [63:0]                  mask;
  logic                         result_valid;
  logic [RESULT_W-1:0]          result;
  logic                         result_take;
  logic                         table_write;
  logic                         bloom_access;
  logic [2:0]                   bloom_screen;
  logic [SRAM_ADDR_W-1:0]       bloom_word;
  logic [31:0]                  bloom_wdata;
  logic [SCREENS*32-1:0]        screen_rdata;
  logic                         action_access;
  logic [1:0]                   action_memory;
  logic [SRAM_ADDR_W-1:0]       action_word_address;
  logic [63:0]                  action_wdata;
  logic [ACTION_MEMS*64-1:0]    action_rdata;
  logic [ACTION_W-1:0]          default_action;

  // local reset, taken straight from the pin in test mode
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign reset = test_mode ? !rst_n : reset_q;

  // init sweep: zero into every word of all twelve memories
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end
    else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      sweep_active <= sweep_address != 8'hFF;
    end
  end

  assign sweep_write = sweep_active && !reset;

  // key intake
  acl_head_intake u_intake (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .sweep_active(sweep_active),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_data    (key_data),
    .head_valid  (head_valid),
    .head_key    (head_key),
    .take        (lookup)
  );

  // bloom lookup waits for a table access to the screens
  assign lookup = head_valid && spine_room && !bloom_access && !sweep_active && !reset;

  acl_head_bloom u_bloom (
    .clk          (clk),
    .reset        (reset),
    .sweep_active (sweep_active),
    .sweep_write  (sweep_write),
    .sweep_address(sweep_address),
    .table_access (bloom_access),
    .table_write  (table_write),
    .table_screen (bloom_screen),
    .table_word   (bloom_word),
    .table_wdata  (bloom_wdata),
    .screen_rdata (screen_rdata),
    .lookup       (lookup),
    .lookup_key   (head_key),
    .mask_valid   (mask_valid),
    .mask_key     (mask_key),
    .mask         (mask)
  );

  // spine output to the first column
  acl_head_spine_out u_spine_out (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .word_valid  (mask_valid),
    .word_key    (mask_key),
    .word_mask   (mask),
    .room        (spine_room),
    .sp_out_valid(sp_out_valid),
    .sp_out_ready(sp_out_ready),
    .sp_out_data (sp_out_data)
  );

  // results from the last column
  acl_head_result_in u_result_in (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .sweep_active(sweep_active),
    .res_in_valid(res_in_valid),
    .res_in_ready(res_in_ready),
    .res_in_data (res_in_data),
    .result_valid(result_valid),
    .result      (result),
    .take        (result_take)
  );

  // action read and verdict output
  acl_head_verdict u_verdict (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .sweep_write   (sweep_write),
    .sweep_address (sweep_address),
    .table_access  (action_access),
    .table_write   (table_write),
    .table_memory  (action_memory),
    .table_word    (action_word_address),
    .table_wdata   (action_wdata),
    .action_rdata  (action_rdata),
    .default_action(default_action),
    .result_valid  (result_valid),
    .result        (result),
    .result_take   (result_take),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_data      (vrd_data)
  );

  // table port
  acl_head_table u_table (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .tp_req             (tp_req),
    .tp_we              (tp_we),
    .tp_addr            (tp_addr),
    .tp_wdata           (tp_wdata),
    .tp_ack             (tp_ack),
    .tp_rdata           (tp_rdata),
    .bloom_access       (bloom_access),
    .write              (table_write),
    .bloom_screen       (bloom_screen),
    .bloom_word         (bloom_word),
    .bloom_wdata        (bloom_wdata),
    .screen_rdata       (screen_rdata),
    .action_access      (action_access),
    .action_memory      (action_memory),
    .action_word_address(action_word_address),
    .action_wdata       (action_wdata),
    .action_rdata       (action_rdata),
    .default_action     (default_action)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
