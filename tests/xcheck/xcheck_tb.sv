module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // cycles watched after each release, well past the 260-cycle init sweep
  localparam int WATCH_CYCLES = 600;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_CYCLES = 6;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic key_valid = 1'b1;
  logic key_ready;
  logic [79:0] key_data = 80'h0001_0A00_0001_C0A8_0101;
  logic vrd_valid;
  logic vrd_ready = 1'b1;
  logic [63:0] vrd_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = 16'h0004;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ormara_acl dut (.*);

  // clk_axi rises on every other rising edge of clk
  initial begin
    forever begin
      #0.420;
      clk = 1'b1;
      clk_axi = !clk_axi;
      #0.420;
      clk = 1'b0;
    end
  end

  // key source: a new key after each one taken
  always @(posedge clk) begin
    if (key_valid && key_ready) begin
      key_data[79:64] <= key_data[79:64] + 16'd1;
      key_data[31:0] <= key_data[31:0] + 32'h0000_0101;
    end
  end

  // status reads, one at a time, while the axi domain is out of reset
  logic reading = 1'b0;

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_arvalid <= 1'b0;
      reading <= 1'b0;
    end
    else if (axi_arvalid) begin
      if (axi_arready) begin
        axi_arvalid <= 1'b0;
        reading <= 1'b1;
      end
    end
    else if (reading) begin
      if (axi_rvalid) begin
        reading <= 1'b0;
      end
    end
    else begin
      axi_arvalid <= 1'b1;
    end
  end

  // x check, once a cycle in the middle of the clock's high phase
  string phase = "power-up";
  bit checking = 1'b0;
  int unsigned faults = 0;
  int unsigned checks = 0;
  int unsigned verdicts = 0;
  int unsigned reads = 0;

  task automatic known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      faults++;
      if (faults <= REPORT_LIMIT) begin
        $error("%0.2f ns, %s: %s is unknown", $realtime, phase, name);
      end
    end
  endtask

  always @(posedge clk) begin
    #0.200;
    if (checking) begin
      checks++;

      // top outputs
      known("key_ready", key_ready);
      known("vrd_valid", vrd_valid);
      known("axi_awready", axi_awready);
      known("axi_wready", axi_wready);
      known("axi_bvalid", axi_bvalid);
      known("axi_arready", axi_arready);
      known("axi_rvalid", axi_rvalid);
      known("scan_out", scan_out);

      // what goes with a valid
      if (vrd_valid === 1'b1) begin
        known("vrd_data", vrd_data);
      end
      if (axi_bvalid === 1'b1) begin
        known("axi_bresp", axi_bresp);
      end
      if (axi_rvalid === 1'b1) begin
        known("axi_rdata", axi_rdata);
        known("axi_rresp", axi_rresp);
      end

      // partition boundaries
      known("spine_valid", dut.spine_valid);
      known("spine_ready", dut.spine_ready);
      known("result_valid", dut.result_valid);
      known("result_ready", dut.result_ready);
      known("tp_req", dut.tp_req);
      known("tp_ack", dut.tp_ack);
      for (int hop = 0; hop < 5; hop++) begin
        known($sformatf("scan_link[%0d]", hop), dut.scan_link[hop]);
      end

      // command hand-over between the domains
      known("core_ready", dut.core_ready);
      known("core_busy", dut.core_busy);
      known("core_tag", dut.core_tag);
      known("issue_tag", dut.issue_tag);
    end
  end

  always @(posedge clk) begin
    if (vrd_valid === 1'b1 && vrd_ready) begin
      verdicts++;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_rvalid === 1'b1 && axi_rready) begin
      reads++;
    end
  end

  task automatic watch(input string name);
    int unsigned first;

    first = verdicts;
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("%s: %0d cycles checked after release, %0d verdicts, %0d status reads so far", name, WATCH_CYCLES,
             verdicts - first, reads);
  endtask

  // both resets from power-up, then each alone in mid-traffic, each asserted and released between clock edges
  initial begin
    repeat (CORE_RESET_CYCLES - 4) @(posedge clk);
    phase = "both resets";
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #0.130;
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    watch(phase);

    phase = "core reset";
    #0.170;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.130;
    rst_n = 1'b1;
    watch(phase);

    phase = "axi reset";
    #0.170;
    rst_axi_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
    #0.130;
    rst_axi_n = 1'b1;
    watch(phase);

    $display("%0d checks, %0d unknown values, %0d verdicts, %0d status reads", checks, faults, verdicts, reads);
    if (faults == 0 && checks >= 3 * WATCH_CYCLES && verdicts > 0 && reads > 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $error("an unknown value was seen, or the traffic did not run");
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
