module acl_head_table
  import acl_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        sweep_active,

  input  logic                        tp_req,
  input  logic                        tp_we,
  input  logic [TP_ADDR_W-1:0]        tp_addr,
  input  logic [TP_DATA_W-1:0]        tp_wdata,
  output logic                        tp_ack,
  output logic [TP_DATA_W-1:0]        tp_rdata,

  output logic                        bloom_access,
  output logic                        write,
  output logic [2:0]                  bloom_screen,
  output logic [SRAM_ADDR_W-1:0]      bloom_word,
  output logic [31:0]                 bloom_wdata,
  input  logic [SCREENS*32-1:0]       screen_rdata,

  output logic                        action_access,
  output logic [1:0]                  action_memory,
  output logic [SRAM_ADDR_W-1:0]      action_word_address,
  output logic [63:0]                 action_wdata,
  input  logic [ACTION_MEMS*64-1:0]   action_rdata,

  output logic [ACTION_W-1:0]         default_action
);

  localparam logic [TP_ADDR_W-1:0] DEFAULT_ACTION_ADDRESS = 13'h1000;

  logic                 request_q;
  logic                 write_q;
  logic [TP_ADDR_W-1:0] address_q;
  logic [TP_DATA_W-1:0] wdata_q;
  logic                 live;
  logic                 is_bloom;
  logic                 is_action;
  logic                 is_default;
  logic                 stage_write;
  logic                 default_write;
  logic                 staging_clk;
  logic [31:0]          staging;
  logic                 default_enable;
  logic                 default_clk;
  logic                 done_q;
  logic                 bloom_read_q;
  logic                 action_read_q;
  logic                 default_read_q;
  logic [2:0]           select_q;
  logic                 half_q;
  logic                 held_q;
  logic [31:0]          screen_word;
  logic [63:0]          action_word;
  logic [31:0]          read_data;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end
    else begin
      request_q <= tp_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= tp_we;
    address_q <= tp_addr;
    wdata_q <= tp_wdata;
  end

  // a request during the init sweep does nothing and is acknowledged when the sweep ends
  assign live = request_q && !sweep_active && !reset;
  assign is_bloom = address_q[12:11] == 2'b00;
  assign is_action = address_q[12:11] == 2'b01;
  assign is_default = address_q == DEFAULT_ACTION_ADDRESS;

  assign bloom_access = live && is_bloom;
  assign write = write_q;
  assign bloom_screen = address_q[10:8];
  assign bloom_word = address_q[7:0];
  assign bloom_wdata = wdata_q;

  // only the write of half 1 reaches the memory
  assign action_access = live && is_action && (!write_q || address_q[0]);
  assign action_memory = address_q[10:9];
  assign action_word_address = address_q[8:1];
  assign action_wdata = {wdata_q, staging};

  // half 0 staging
  assign stage_write = live && is_action && write_q && !address_q[0];

  acl_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (stage_write),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= wdata_q;
  end

  // default action register
  assign default_write = live && is_default && write_q;
  assign default_enable = default_write || reset;

  acl_clock_gate u_default_gate (
    .clk        (clk),
    .enable     (default_enable),
    .test_enable(scan_en),
    .gated_clk  (default_clk)
  );

  always_ff @(posedge default_clk) begin
    if (reset) begin
      default_action <= '0;
    end
    else begin
      default_action <= wdata_q;
    end
  end

  // read data returns in the cycle after the memory read
  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      bloom_read_q <= 1'b0;
      action_read_q <= 1'b0;
      default_read_q <= 1'b0;
      held_q <= 1'b0;
    end
    else begin
      done_q <= live;
      bloom_read_q <= live && is_bloom && !write_q;
      action_read_q <= live && is_action && !write_q;
      default_read_q <= live && is_default && !write_q;
      held_q <= (held_q || request_q) && sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    select_q <= address_q[10:8];
    half_q <= address_q[0];
  end

  // address bits 10:8 name the screen, and bits 10:9 the action memory
  assign screen_word = screen_rdata[32*int'(select_q) +: 32];
  assign action_word = action_rdata[64*int'(select_q[2:1]) +: 64];

  always_comb begin
    if (bloom_read_q) begin
      read_data = screen_word;
    end
    else if (action_read_q) begin
      read_data = half_q ? action_word[63:32] : action_word[31:0];
    end
    else if (default_read_q) begin
      read_data = default_action;
    end
    else begin
      read_data = '0;
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      tp_ack <= 1'b0;
      tp_rdata <= '0;
    end
    else begin
      tp_ack <= done_q || (held_q && !sweep_active);
      tp_rdata <= read_data;
    end
  end

endmodule
