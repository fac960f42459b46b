module acl_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         core_ready,
  input  logic         core_busy,
  input  logic         core_tag,
  input  logic [127:0] core_lanes,
  output logic         issue_tag,
  output logic         cmd_write,
  output logic [12:0]  cmd_addr,
  output logic [2:0]   cmd_target,
  output logic [127:0] cmd_data
);

  localparam logic [31:0] ID_VALUE = 32'h4F41_434C;

  // register words (byte address / 4)
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_STATUS = 14'h0001;
  localparam logic [13:0] WORD_DATA = 14'h0004;
  localparam logic [13:0] WORD_ADDR = 14'h0008;
  localparam logic [13:0] WORD_GO = 14'h0009;
  localparam logic [13:0] WORD_RDATA = 14'h000C;

  // write select: data lanes 0..3, address, go
  localparam int SEL_ADDR = 4;
  localparam int SEL_GO = 5;

  // read select: id, status, data lanes 0..3, address, read lanes 0..3
  localparam int RSEL_ID = 0;
  localparam int RSEL_STATUS = 1;
  localparam int RSEL_DATA = 2;
  localparam int RSEL_ADDR = 6;
  localparam int RSEL_RDATA = 7;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_have_q;
  logic        w_have_q;
  logic        ar_have_q;
  logic [5:0]  write_sel_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [10:0] read_sel_q;
  logic        wait_q;
  logic        bvalid_q;
  logic        slverr_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        issue_tag_q;
  logic        cmd_write_q;
  logic [7:0]  addr_low_q;
  logic [4:0]  addr_high_q;
  logic [2:0]  target_q;

  // handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;

  assign aw_take = axi_awvalid & awready_q;
  assign w_take = axi_wvalid & wready_q;
  assign ar_take = axi_arvalid & arready_q;
  assign b_take = bvalid_q & axi_bready;
  assign r_take = rvalid_q & axi_rready;

  // one transaction at a time, writes ahead of reads
  logic aw_have_next;
  logic w_have_next;
  logic ar_have_next;
  logic write_next;
  logic accept;

  assign aw_have_next = !b_take & (aw_have_q | aw_take);
  assign w_have_next = !b_take & (w_have_q | w_take);
  assign ar_have_next = !r_take & (ar_have_q | ar_take);
  assign write_next = aw_have_next | w_have_next;

  // no new transaction while a command handed over before an axi reset still runs
  assign accept = !core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= accept;
      wready_q <= accept;
      arready_q <= accept;
      aw_have_q <= 1'b0;
      w_have_q <= 1'b0;
      ar_have_q <= 1'b0;
    end
    else begin
      awready_q <= accept & !aw_have_next & (write_next | !ar_have_next);
      wready_q <= accept & !w_have_next & (write_next | !ar_have_next);
      arready_q <= accept & !write_next & !ar_have_next;
      aw_have_q <= aw_have_next;
      w_have_q <= w_have_next;
      ar_have_q <= ar_have_next;
    end
  end

  // address decode
  logic [13:0] aw_word;
  logic [13:0] ar_word;

  assign aw_word = axi_awaddr[15:2];
  assign ar_word = axi_araddr[15:2];

  always_ff @(posedge clk) begin
    if (aw_take) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_sel_q[lane] <= aw_word == WORD_DATA + 14'(lane);
      end
      write_sel_q[SEL_ADDR] <= aw_word == WORD_ADDR;
      write_sel_q[SEL_GO] <= aw_word == WORD_GO;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_sel_q[RSEL_ID] <= ar_word == WORD_ID;
      read_sel_q[RSEL_STATUS] <= ar_word == WORD_STATUS;
      for (int lane = 0; lane < 4; lane++) begin
        read_sel_q[RSEL_DATA + lane] <= ar_word == WORD_DATA + 14'(lane);
        read_sel_q[RSEL_RDATA + lane] <= ar_word == WORD_RDATA + 14'(lane);
      end
      read_sel_q[RSEL_ADDR] <= ar_word == WORD_ADDR;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      wdata_q <= axi_wdata;
      wstrb_q <= axi_wstrb;
    end
  end

  // write commit and command hand-over
  logic commit;
  logic go;
  logic go_refused;
  logic issue;
  logic end_error;
  logic end_ok;
  logic respond;

  assign commit = aw_have_q & w_have_q & !wait_q & !bvalid_q;
  assign go = commit & write_sel_q[SEL_GO];
  assign go_refused = go & !core_ready;
  assign issue = go & core_ready & !core_busy;
  assign end_error = wait_q & !core_ready;
  assign end_ok = wait_q & core_ready & !core_busy & (core_tag == issue_tag_q);
  assign respond = (commit & !write_sel_q[SEL_GO]) | go_refused | end_error | end_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 1'b0;
      bvalid_q <= 1'b0;
      slverr_q <= 1'b0;
    end
    else begin
      if (issue) begin
        wait_q <= 1'b1;
      end
      else if (end_error | end_ok) begin
        wait_q <= 1'b0;
      end

      if (respond) begin
        bvalid_q <= 1'b1;
        slverr_q <= go_refused | end_error;
      end
      else if (b_take) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // the tag follows the core's while this side is in reset or the core is not ready, so no stale toggle is taken later
  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      issue_tag_q <= core_tag;
    end
    else if (issue) begin
      issue_tag_q <= !issue_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write_q <= 1'b0;
    end
    else if (issue) begin
      cmd_write_q <= wdata_q[0];
    end
  end

  // command staging, one clock gate per byte
  logic [31:0] wdata_clear;
  logic [15:0] data_load;
  logic [15:0] data_clk;
  logic [2:0]  addr_load;
  logic [2:0]  addr_clk;

  assign wdata_clear = wdata_q & {32{rst_n}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_data_lane
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_data_byte
      localparam int INDEX = 4 * lane + byte_index;

      assign data_load[INDEX] = !rst_n | (commit & write_sel_q[lane] & wstrb_q[byte_index]);

      acl_clock_gate u_gate (
        .clk        (clk),
        .enable     (data_load[INDEX]),
        .test_enable(scan_en),
        .gated_clk  (data_clk[INDEX])
      );

      logic [7:0] byte_q;

      always_ff @(posedge data_clk[INDEX]) begin
        byte_q <= wdata_clear[8 * byte_index +: 8];
      end

      assign cmd_data[32 * lane + 8 * byte_index +: 8] = byte_q;
    end
  end

  for (genvar byte_index = 0; byte_index < 3; byte_index++) begin : g_addr_byte
    assign addr_load[byte_index] = !rst_n | (commit & write_sel_q[SEL_ADDR] & wstrb_q[byte_index]);

    acl_clock_gate u_gate (
      .clk        (clk),
      .enable     (addr_load[byte_index]),
      .test_enable(scan_en),
      .gated_clk  (addr_clk[byte_index])
    );
  end

  always_ff @(posedge addr_clk[0]) begin
    addr_low_q <= wdata_clear[7:0];
  end

  always_ff @(posedge addr_clk[1]) begin
    addr_high_q <= wdata_clear[12:8];
  end

  always_ff @(posedge addr_clk[2]) begin
    target_q <= wdata_clear[18:16];
  end

  // read data
  logic [31:0] status_word;
  logic [31:0] addr_word;
  logic [31:0] read_word;
  logic        read_load;
  logic        read_clk;

  assign status_word = {30'd0, core_busy, core_ready};
  assign addr_word = {13'd0, target_q, 3'd0, addr_high_q, addr_low_q};

  always_comb begin
    read_word = ({32{read_sel_q[RSEL_ID]}} & ID_VALUE)
              | ({32{read_sel_q[RSEL_STATUS]}} & status_word)
              | ({32{read_sel_q[RSEL_ADDR]}} & addr_word);
    for (int lane = 0; lane < 4; lane++) begin
      read_word = read_word
                | ({32{read_sel_q[RSEL_DATA + lane]}} & cmd_data[32 * lane +: 32])
                | ({32{read_sel_q[RSEL_RDATA + lane]}} & core_lanes[32 * lane +: 32]);
    end
  end

  assign read_load = ar_have_q & !aw_have_q & !w_have_q & !rvalid_q;

  acl_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end
    else if (read_load) begin
      rvalid_q <= 1'b1;
    end
    else if (r_take) begin
      rvalid_q <= 1'b0;
    end
  end

  // outputs: ready and valid are held low while the axi reset is asserted
  assign axi_awready = awready_q & rst_n;
  assign axi_wready = wready_q & rst_n;
  assign axi_arready = arready_q & rst_n;
  assign axi_bvalid = bvalid_q & rst_n;
  assign axi_rvalid = rvalid_q & rst_n;
  assign axi_bresp = {slverr_q, 1'b0};
  assign axi_rdata = rdata_q;
  assign axi_rresp = 2'b00;

  assign issue_tag = issue_tag_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr = {addr_high_q, addr_low_q};
  assign cmd_target = target_q;

endmodule
