module ormara_acl
  import acl_pkg::*;
(
  input  logic               clk,
  input  logic               clk_axi,
  input  logic               rst_n,
  input  logic               rst_axi_n,

  input  logic               key_valid,
  output logic               key_ready,
  input  logic [KEY_W-1:0]   key_data,
  output logic               vrd_valid,
  input  logic               vrd_ready,
  output logic [VRD_W-1:0]   vrd_data,

  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [15:0]        axi_awaddr,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bresp,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  input  logic [15:0]        axi_araddr,
  output logic               axi_rvalid,
  input  logic               axi_rready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,

  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  localparam int COLUMNS = 4;
  localparam int TARGETS = COLUMNS + 1;

  // reset synchronizers
  logic core_rst_n;
  logic axi_rst_n;

  acl_sync u_sync_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // a second synchronizer of the core reset drives only the two port gates, so that they do not wait on the
  // buffer tree of the core reset
  logic port_rst_n;

  acl_sync u_sync_port (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  acl_sync u_sync_axi (
    .clk      (clk_axi),
    .rst_in_n (rst_axi_n),
    .test_mode(test_mode),
    .rst_out_n(axi_rst_n)
  );

  // command hand-over between the axi and core domains
  logic                   issue_tag;
  logic                   cmd_write;
  logic [TP_ADDR_W-1:0]   cmd_addr;
  logic [2:0]             cmd_target;
  logic [4*TP_DATA_W-1:0] cmd_data;
  logic                   core_ready;
  logic                   core_busy;
  logic                   core_tag;
  logic [4*TP_DATA_W-1:0] core_lanes;

  acl_axi_slave u_axi (
    .clk        (clk_axi),
    .rst_n      (axi_rst_n),
    .scan_en    (scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .core_ready (core_ready),
    .core_busy  (core_busy),
    .core_tag   (core_tag),
    .core_lanes (core_lanes),
    .issue_tag  (issue_tag),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_target (cmd_target),
    .cmd_data   (cmd_data)
  );

  // table master, target 0 is the head and 1..4 the columns
  logic [TARGETS-1:0]           tp_req;
  logic                         tp_we;
  logic [TP_ADDR_W-1:0]         tp_addr;
  logic [TP_DATA_W-1:0]         tp_wdata;
  logic [TARGETS-1:0]           tp_ack;
  logic [TP_DATA_W-1:0]         tp_rdata [TARGETS];
  logic [TP_DATA_W-1:0]         tp_read_bus [TARGETS+1];

  // One read bus runs along the channel from u_col3 to the master. Each partition's word joins it under that
  // partition's own acknowledge, so the bus needs no select from the master and stays one word wide.
  assign tp_read_bus[TARGETS] = '0;

  for (genvar target = 0; target < TARGETS; target++) begin : g_read_bus
    assign tp_read_bus[target] = tp_read_bus[target + 1] | ({TP_DATA_W{tp_ack[target]}} & tp_rdata[target]);
  end

  acl_table_master u_table (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .issue_tag (issue_tag),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_target(cmd_target),
    .cmd_data  (cmd_data),
    .core_ready(core_ready),
    .core_busy (core_busy),
    .core_tag  (core_tag),
    .core_lanes(core_lanes),
    .tp_req    (tp_req),
    .tp_we     (tp_we),
    .tp_addr   (tp_addr),
    .tp_wdata  (tp_wdata),
    .tp_ack    (tp_ack),
    .tp_rdata  (tp_read_bus[0])
  );

  // spine: head, four columns, result return to the head
  logic                head_key_ready;
  logic                head_vrd_valid;
  logic [COLUMNS:0]    spine_valid;
  logic [COLUMNS:0]    spine_ready;
  logic [SPINE_W-1:0]  spine_data [COLUMNS+1];
  logic                result_valid;
  logic                result_ready;
  logic [RESULT_W-1:0] result_data;
  logic [RESULT_W-1:0] last_result;
  logic [7:0]          scan_link [COLUMNS+1];

  acl_head u_head (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key_valid),
    .key_ready   (head_key_ready),
    .key_data    (key_data),
    .vrd_valid   (head_vrd_valid),
    .vrd_ready   (vrd_ready),
    .vrd_data    (vrd_data),
    .sp_out_valid(spine_valid[0]),
    .sp_out_ready(spine_ready[0]),
    .sp_out_data (spine_data[0]),
    .res_in_valid(result_valid),
    .res_in_ready(result_ready),
    .res_in_data (result_data),
    .tp_req      (tp_req[0]),
    .tp_we       (tp_we),
    .tp_addr     (tp_addr),
    .tp_wdata    (tp_wdata),
    .tp_ack      (tp_ack[0]),
    .tp_rdata    (tp_rdata[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_link[0])
  );

  acl_column u_col0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sp_in_valid (spine_valid[0]),
    .sp_in_ready (spine_ready[0]),
    .sp_in_data  (spine_data[0]),
    .sp_out_valid(spine_valid[1]),
    .sp_out_ready(spine_ready[1]),
    .sp_out_data (spine_data[1]),
    .tp_req      (tp_req[1]),
    .tp_we       (tp_we),
    .tp_addr     (tp_addr),
    .tp_wdata    (tp_wdata),
    .tp_ack      (tp_ack[1]),
    .tp_rdata    (tp_rdata[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1])
  );

  acl_column u_col1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sp_in_valid (spine_valid[1]),
    .sp_in_ready (spine_ready[1]),
    .sp_in_data  (spine_data[1]),
    .sp_out_valid(spine_valid[2]),
    .sp_out_ready(spine_ready[2]),
    .sp_out_data (spine_data[2]),
    .tp_req      (tp_req[2]),
    .tp_we       (tp_we),
    .tp_addr     (tp_addr),
    .tp_wdata    (tp_wdata),
    .tp_ack      (tp_ack[2]),
    .tp_rdata    (tp_rdata[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2])
  );

  acl_column u_col2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sp_in_valid (spine_valid[2]),
    .sp_in_ready (spine_ready[2]),
    .sp_in_data  (spine_data[2]),
    .sp_out_valid(spine_valid[3]),
    .sp_out_ready(spine_ready[3]),
    .sp_out_data (spine_data[3]),
    .tp_req      (tp_req[3]),
    .tp_we       (tp_we),
    .tp_addr     (tp_addr),
    .tp_wdata    (tp_wdata),
    .tp_ack      (tp_ack[3]),
    .tp_rdata    (tp_rdata[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_link[3])
  );

  acl_column u_col3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sp_in_valid (spine_valid[3]),
    .sp_in_ready (spine_ready[3]),
    .sp_in_data  (spine_data[3]),
    .sp_out_valid(spine_valid[4]),
    .sp_out_ready(spine_ready[4]),
    .sp_out_data (spine_data[4]),
    .tp_req      (tp_req[4]),
    .tp_we       (tp_we),
    .tp_addr     (tp_addr),
    .tp_wdata    (tp_wdata),
    .tp_ack      (tp_ack[4]),
    .tp_rdata    (tp_rdata[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[3]),
    .scan_out    (scan_link[4])
  );

  // the last column's word keeps only the result fields
  assign last_result[RES_TAG_LSB+:TAG_W] = spine_data[COLUMNS][SP_KEY_LSB+KEY_TAG_LSB+:TAG_W];
  assign last_result[RES_BEST_VALID_BIT] = spine_data[COLUMNS][SP_BEST_VALID_BIT];
  assign last_result[RES_BEST_LSB+:RULE_W] = spine_data[COLUMNS][SP_BEST_LSB+:RULE_W];
  assign last_result[RES_ERROR_BIT] = spine_data[COLUMNS][SP_ERROR_BIT];

  acl_result_return u_result (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (spine_valid[COLUMNS]),
    .in_ready (spine_ready[COLUMNS]),
    .in_data  (last_result),
    .out_valid(result_valid),
    .out_ready(result_ready),
    .out_data (result_data)
  );

  // no key or verdict handshake while the core reset is asserted
  assign key_ready = head_key_ready & port_rst_n;
  assign vrd_valid = head_vrd_valid & port_rst_n;

  assign scan_out = scan_link[COLUMNS];

endmodule
