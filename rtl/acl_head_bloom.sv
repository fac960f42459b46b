module acl_head_bloom
  import acl_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      sweep_active,
  input  logic                      sweep_write,
  input  logic [SRAM_ADDR_W-1:0]    sweep_address,

  input  logic                      table_access,
  input  logic                      table_write,
  input  logic [2:0]                table_screen,
  input  logic [SRAM_ADDR_W-1:0]    table_word,
  input  logic [31:0]               table_wdata,
  output logic [SCREENS*32-1:0]     screen_rdata,

  input  logic                      lookup,
  input  logic [KEY_W-1:0]          lookup_key,

  output logic                      mask_valid,
  output logic [KEY_W-1:0]          mask_key,
  output logic [63:0]               mask
);

  logic [63:0] screen_address;
  logic [15:0] destination_select;
  logic [15:0] destination_select_q;

  // partial crcs of the key being looked up
  acl_head_hash u_hash (
    .source            (lookup_key[KEY_SRC_LSB +: 32]),
    .destination       (lookup_key[KEY_DST_LSB +: 32]),
    .screen_address    (screen_address),
    .destination_select(destination_select)
  );

  // screens: the sweep comes first, then a table access, then the lookup
  for (genvar s = 0; s < SCREENS; s++) begin : g_screen
    logic                   table_here;
    logic                   enable;
    logic                   write;
    logic [SRAM_ADDR_W-1:0] address;
    logic [31:0]            wdata;

    assign table_here = table_access && table_screen == 3'(s);
    assign enable = sweep_write || table_here || lookup;
    assign write = sweep_write || (table_here && table_write);
    assign address = sweep_active ? sweep_address : table_here ? table_word : screen_address[8*s +: 8];
    assign wdata = sweep_active ? 32'h0 : table_wdata;

    acl_sram_256x32 u_sram (
      .clk  (clk),
      .ce   (enable),
      .we   (write),
      .addr (address),
      .wdata(wdata),
      .rdata(screen_rdata[32*s +: 32])
    );
  end

  // lookup stage
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
    end
    else begin
      mask_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    mask_key <= lookup_key;
    destination_select_q <= destination_select;
  end

  // candidate mask from the words read in the previous cycle
  for (genvar s = 0; s < SCREENS; s++) begin : g_mask_row
    for (genvar d = 0; d < 8; d++) begin : g_mask_bit
      assign mask[8*s+d] = screen_rdata[32*s + 4*d + int'(destination_select_q[2*d +: 2])];
    end
  end

endmodule
