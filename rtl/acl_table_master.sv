module acl_table_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_tag,
  input  logic         cmd_write,
  input  logic [12:0]  cmd_addr,
  input  logic [2:0]   cmd_target,
  input  logic [127:0] cmd_data,
  output logic         core_ready,
  output logic         core_busy,
  output logic         core_tag,
  output logic [127:0] core_lanes,

  output logic [4:0]   tp_req,
  output logic         tp_we,
  output logic [12:0]  tp_addr,
  output logic [31:0]  tp_wdata,
  input  logic [4:0]   tp_ack,
  input  logic [31:0]  tp_rdata
);

  // partitions sweep their memories for 256 cycles after reset; the margin covers their local reset registers
  localparam int READY_DELAY = 260;
  localparam int TARGETS = 5;

  logic [8:0]         sweep_q;
  logic               ready_q;
  logic               busy_q;
  logic               tag_q;
  logic [TARGETS-1:0] target_q;
  logic               we_q;
  logic [12:0]        addr_q;
  logic [1:0]         lane_q;
  logic [1:0]         last_q;
  logic [TARGETS-1:0] req_q;
  logic               ack_q;
  logic [31:0]        response_q;
  logic [31:0]        send_q [4];

  // init sweep counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= 9'(READY_DELAY - 1);
      ready_q <= 1'b0;
    end
    else begin
      if (sweep_q != 9'd0) begin
        sweep_q <= sweep_q - 9'd1;
      end
      ready_q <= sweep_q == 9'd0;
    end
  end

  // command decode
  logic [TARGETS-1:0] target_select;
  logic               head_action;
  logic               column_entry;
  logic [1:0]         last_lane;
  logic [1:0]         first_low;

  for (genvar target = 0; target < TARGETS; target++) begin : g_target
    assign target_select[target] = cmd_target == 3'(target);
  end

  assign head_action = target_select[0] & (cmd_addr[12:11] == 2'b01);
  assign column_entry = (|target_select[4:1]) & !cmd_addr[12];
  assign last_lane = column_entry ? 2'd3 : {1'b0, head_action};
  assign first_low = column_entry ? 2'b00 : {cmd_addr[1], cmd_addr[0] & !head_action};

  // hand-over and transfer sequence
  logic take;
  logic advance;
  logic finish;

  // the axi reset stays out of this term: it asserts asynchronously to clk, and one edge could then take
  // the command into some of these registers and not others; a tag that toggled before that reset is taken
  assign take = (issue_tag != tag_q) & !busy_q & ready_q;
  assign advance = ack_q & busy_q & (lane_q != last_q);
  assign finish = ack_q & busy_q & (lane_q == last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      tag_q <= 1'b0;
      target_q <= '0;
      we_q <= 1'b0;
      addr_q <= '0;
      lane_q <= '0;
      last_q <= '0;
      req_q <= '0;
    end
    else if (take) begin
      busy_q <= |target_select;
      tag_q <= issue_tag;
      target_q <= target_select;
      we_q <= cmd_write;
      addr_q <= {cmd_addr[12:2], first_low};
      lane_q <= '0;
      last_q <= last_lane;
      req_q <= target_select;
    end
    else if (advance) begin
      addr_q[1:0] <= addr_q[1:0] + 2'd1;
      lane_q <= lane_q + 2'd1;
      req_q <= target_q;
    end
    else begin
      if (finish) begin
        busy_q <= 1'b0;
      end
      req_q <= '0;
    end
  end

  // acknowledge and read data from the partition of the command; the read bus carries only acknowledged words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end
    else begin
      ack_q <= |(tp_ack & target_q);
    end
  end

  always_ff @(posedge clk) begin
    response_q <= tp_rdata;
  end

  // write lanes shift down after each transfer, so lane 0 always drives the port
  logic send_load;
  logic send_clk;

  assign send_load = take | advance;

  acl_clock_gate u_send_gate (
    .clk        (clk),
    .enable     (send_load),
    .test_enable(scan_en),
    .gated_clk  (send_clk)
  );

  // the clock runs only on take (busy low) or advance (busy high), so busy selects the source
  always_ff @(posedge send_clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      send_q[lane] <= busy_q ? send_q[lane + 1] : cmd_data[32 * lane +: 32];
    end
    send_q[3] <= cmd_data[127:96];
  end

  // read lanes, cleared by the core reset
  logic [31:0] response_clear;
  logic [3:0]  lane_load;
  logic [3:0]  lane_clk;

  assign response_clear = response_q & {32{rst_n}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_load[lane] = !rst_n | (ack_q & busy_q & !we_q & (lane_q == 2'(lane)));

    acl_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_load[lane]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[lane])
    );

    logic [31:0] read_lane_q;

    always_ff @(posedge lane_clk[lane]) begin
      read_lane_q <= response_clear;
    end

    assign core_lanes[32 * lane +: 32] = read_lane_q;
  end

  assign core_ready = ready_q;
  assign core_busy = busy_q;
  assign core_tag = tag_q;
  assign tp_req = req_q;
  assign tp_we = we_q;
  assign tp_addr = addr_q;
  assign tp_wdata = send_q[0];

endmodule
