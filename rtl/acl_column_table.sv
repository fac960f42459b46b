module acl_column_table
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  tp_req,
  input  logic                                  tp_we,
  input  logic [TP_ADDR_W-1:0]                  tp_addr,
  input  logic [TP_DATA_W-1:0]                  tp_wdata,
  output logic                                  tp_ack,
  output logic [TP_DATA_W-1:0]                  tp_rdata,

  output logic                                  sweep_active,
  output logic [SRAM_ADDR_W-1:0]                sweep_word,

  output logic [BANKS-1:0]                      access_request,
  output logic                                  access_write,
  output logic [SRAM_ADDR_W-1:0]                access_word,
  output logic [1:0]                            access_lane,
  output logic [ENTRY_W-1:0]                    write_data,
  input  logic [BANKS-1:0]                      access_granted,
  input  logic [BANKS-1:0]                      lane_valid,
  input  logic [BANKS-1:0][TP_DATA_W-1:0]       lane_data,
  output logic [BANKS-1:0]                      withhold,

  input  logic [BANKS-1:0]                      probe_read,
  input  logic                                  walk_started,
  input  logic [BANKS-1:0]                      corrected,
  input  logic [BANKS-1:0]                      uncorrectable,
  input  logic [BANKS-1:0][SRAM_ADDR_W-1:0]     error_word
);

  localparam int WAIT_W = $clog2(TABLE_WAIT_LIMIT + 1);

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [1:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {31'b0, step};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  function automatic logic [1:0] ones(input logic [BANKS-1:0] flags);
    logic [1:0] total;
    total = '0;
    for (int b = 0; b < BANKS; b++) begin
      total = total + 2'(flags[b]);
    end
    return total;
  endfunction

  logic                         request_q;
  logic                         write_q;
  logic [TP_ADDR_W-1:0]         address_q;
  logic [TP_DATA_W-1:0]         wdata_q;
  logic                         request_taken;
  logic                         command_valid;
  logic                         command_write;
  logic [TP_ADDR_W-1:0]         command_address;
  logic                         command_bit;
  logic                         command_entry;
  logic [1:0]                   command_bank;
  logic                         command_access;
  logic                         reading;
  logic                         active;
  logic                         requesting;
  logic                         granted;
  logic                         finish_register;
  logic                         finish_write;
  logic                         finish_read;
  logic [WAIT_W-1:0]            wait_count;
  logic [3:0][TP_DATA_W-1:0]    lane;
  logic [ENTRY_DATA_W-1:0]      entry_data;
  logic [ENTRY_W-1:0]           encoded;
  logic                         raw_write;
  logic [31:0]                  corrected_count;
  logic [31:0]                  uncorrectable_count;
  logic [31:0]                  probe_count;
  logic [31:0]                  walk_count;
  logic [1:0]                   corrected_step;
  logic [1:0]                   uncorrectable_step;
  logic [1:0]                   probe_step;
  logic                         walk_step;
  logic                         capture_valid;
  logic [1:0]                   capture_bank;
  logic [SRAM_ADDR_W-1:0]       capture_word;
  logic [TP_DATA_W-1:0]         register_data;
  logic                         clear;

  // init sweep: zero into every word of the four memories
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
    end
    else if (sweep_active) begin
      sweep_word <= sweep_word + 1'b1;
      sweep_active <= sweep_word != 8'hFF;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    request_q <= tp_req;
    write_q <= tp_we;
    address_q <= tp_addr;
    wdata_q <= tp_wdata;
  end

  // a request met by reset is dropped
  assign request_taken = request_q && !reset;

  always_ff @(posedge clk) begin
    if (request_taken) begin
      command_write <= write_q;
      command_address <= address_q;
      command_bit <= wdata_q[0];
    end
  end

  // lane staging, committed whole by the lane 3 write
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic                 lane_clk;
    logic [TP_DATA_W-1:0] staged;

    acl_clock_gate u_gate (
      .clk        (clk),
      .enable     (request_taken && write_q && !address_q[12] && address_q[1:0] == 2'(l)),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      staged <= wdata_q;
    end

    assign lane[l] = staged;
  end

  assign entry_data = {lane[3][23:0], lane[2], lane[1], lane[0]};

  acl_secded_encode u_encode (
    .data(entry_data),
    .word(encoded)
  );

  // check bits come from lane 3 unchanged in raw mode, for error injection
  always_comb begin
    if (sweep_active) begin
      write_data = '0;
    end
    else if (raw_write) begin
      write_data = {lane[3][31:24], entry_data};
    end
    else begin
      write_data = encoded;
    end
  end

  // command sequencing
  assign command_entry = !command_address[12];
  assign command_bank = command_address[11:10];
  assign command_access = command_entry && (!command_write || command_address[1:0] == 2'd3);
  assign active = command_valid && !sweep_active;
  assign requesting = active && command_access && !reading;
  assign granted = |access_granted;

  assign access_write = command_write;
  assign access_word = command_address[9:2];
  assign access_lane = command_address[1:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      access_request[b] = requesting && command_bank == 2'(b);
    end
  end

  assign finish_register = active && !command_access;
  assign finish_write = requesting && granted && command_write;
  assign finish_read = reading && lane_valid[command_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      reading <= 1'b0;
    end
    else begin
      if (request_taken) begin
        command_valid <= 1'b1;
      end
      else if (finish_register || finish_write || finish_read) begin
        command_valid <= 1'b0;
      end
      if (requesting && granted && !command_write) begin
        reading <= 1'b1;
      end
      else if (finish_read) begin
        reading <= 1'b0;
      end
    end
  end

  // After the wait limit the bank is withheld from issue for one cycle.
  // The flag is registered, since it starts the issue path.
  always_ff @(posedge clk) begin
    if (reset || !requesting || granted) begin
      wait_count <= '0;
      withhold <= '0;
    end
    else begin
      if (wait_count != WAIT_W'(TABLE_WAIT_LIMIT)) begin
        wait_count <= wait_count + 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        withhold[b] <= wait_count >= WAIT_W'(TABLE_WAIT_LIMIT - 1) && command_bank == 2'(b);
      end
    end
  end

  // register reads
  always_comb begin
    case (command_address)
      TP_CORRECTED: register_data = corrected_count;
      TP_UNCORRECTABLE: register_data = uncorrectable_count;
      TP_CAPTURE: register_data = capture_valid ? {1'b1, 21'b0, capture_bank, capture_word} : '0;
      TP_CONTROL: register_data = {31'b0, raw_write};
      TP_PROBES: register_data = probe_count;
      TP_WALKS: register_data = walk_count;
      default: register_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tp_ack <= 1'b0;
      tp_rdata <= '0;
    end
    else begin
      tp_ack <= finish_register || finish_write || finish_read;
      if (finish_read) begin
        tp_rdata <= lane_data[command_bank];
      end
      else if (finish_register && !command_write) begin
        tp_rdata <= register_data;
      end
      else begin
        tp_rdata <= '0;
      end
    end
  end

  // control and counters, cleared by a write
  assign clear = finish_register && command_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_write <= 1'b0;
    end
    else if (clear && command_address == TP_CONTROL) begin
      raw_write <= command_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_step <= '0;
      uncorrectable_step <= '0;
      probe_step <= '0;
      walk_step <= 1'b0;
    end
    else begin
      corrected_step <= ones(corrected);
      uncorrectable_step <= ones(uncorrectable);
      probe_step <= ones(probe_read);
      walk_step <= walk_started;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (clear && command_address == TP_CORRECTED)) begin
      corrected_count <= '0;
    end
    else begin
      corrected_count <= saturating_add(corrected_count, corrected_step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (clear && command_address == TP_UNCORRECTABLE)) begin
      uncorrectable_count <= '0;
    end
    else begin
      uncorrectable_count <= saturating_add(uncorrectable_count, uncorrectable_step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (clear && command_address == TP_PROBES)) begin
      probe_count <= '0;
    end
    else begin
      probe_count <= saturating_add(probe_count, probe_step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (clear && command_address == TP_WALKS)) begin
      walk_count <= '0;
    end
    else begin
      walk_count <= saturating_add(walk_count, {1'b0, walk_step});
    end
  end

  // first uncorrectable error since clear, lowest bank first
  always_ff @(posedge clk) begin
    if (reset || (clear && command_address == TP_CAPTURE)) begin
      capture_valid <= 1'b0;
    end
    else if (!capture_valid && uncorrectable != '0) begin
      capture_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!capture_valid) begin
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (uncorrectable[b]) begin
          capture_bank <= 2'(b);
          capture_word <= error_word[b];
        end
      end
    end
  end

endmodule
