module acl_column_bank
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 sweep_active,
  input  logic [SRAM_ADDR_W-1:0]               sweep_word,

  input  logic                                 probe_valid,
  input  logic [SRAM_ADDR_W-1:0]               probe_word,
  input  logic [CONTEXT_ID_W-1:0]              probe_id,
  input  logic                                 probe_slot,

  input  logic                                 access_request,
  input  logic                                 access_write,
  input  logic [SRAM_ADDR_W-1:0]               access_word,
  input  logic [1:0]                           access_lane,
  input  logic [ENTRY_W-1:0]                   write_data,
  output logic                                 access_granted,

  output logic                                 read_probe,
  output logic [CONTEXT_ID_W-1:0]              read_id,
  output logic                                 read_slot,

  input  logic [ISSUE_SLOTS-1:0][PROBE_W-1:0]  probe_key,

  output logic                                 lane_valid,
  output logic [TP_DATA_W-1:0]                 lane_data,

  output logic                                 corrected,
  output logic                                 uncorrectable,
  output logic [SRAM_ADDR_W-1:0]               error_word,

  output logic                                 result_valid,
  output logic [CONTEXT_ID_W-1:0]              result_id,
  output logic                                 result_slot,
  output logic                                 result_hit,
  output logic                                 result_hint,
  output logic                                 result_error,
  output logic                                 result_best_valid,
  output logic [RULE_W-1:0]                    result_best
);

  localparam int FIELD_W = ENT_BEST_LSB + RULE_W;

  logic                         sweep_write;
  logic                         sram_ce;
  logic                         sram_we;
  logic [SRAM_ADDR_W-1:0]       sram_addr;
  logic [ENTRY_W-1:0]           sram_rdata;
  logic                         read_table;
  logic [SRAM_ADDR_W-1:0]       read_word;
  logic                         raw_clk;
  logic [ENTRY_W-1:0]           raw;
  logic                         check_probe;
  logic                         check_table;
  logic [CONTEXT_ID_W-1:0]      check_id;
  logic                         check_slot;
  logic [SRAM_ADDR_W-1:0]       check_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_DATA_W-1:0]      decoded;
  // verilator lint_on UNUSEDSIGNAL
  logic                         decode_corrected;
  logic                         decode_uncorrectable;
  logic                         compare_probe;
  logic [CONTEXT_ID_W-1:0]      compare_id;
  logic                         compare_slot;
  logic                         compare_corrected;
  logic                         compare_uncorrectable;
  logic [FIELD_W-1:0]           entry;
  logic [PROBE_W-1:0]           key;
  logic                         tuple_match;
  logic                         key_match;
  logic                         hit;
  logic                         better;

  // memory port, with table accesses in cycles without a probe
  assign sweep_write = sweep_active && !reset;
  assign access_granted = access_request && !probe_valid && !sweep_active;
  assign sram_ce = sweep_write || probe_valid || access_granted;
  assign sram_we = sweep_write || (access_granted && access_write);

  always_comb begin
    if (sweep_active) begin
      sram_addr = sweep_word;
    end
    else if (probe_valid) begin
      sram_addr = probe_word;
    end
    else begin
      sram_addr = access_word;
    end
  end

  acl_sram_256x128 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(write_data),
    .rdata(sram_rdata)
  );

  // read cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_probe <= 1'b0;
      read_table <= 1'b0;
    end
    else begin
      read_probe <= probe_valid;
      read_table <= access_granted && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    read_id <= probe_id;
    read_slot <= probe_slot;
    read_word <= probe_word;
  end

  // read data is registered only in the cycle after a read
  acl_clock_gate u_raw_gate (
    .clk        (clk),
    .enable     (read_probe || read_table),
    .test_enable(scan_en),
    .gated_clk  (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw <= sram_rdata;
  end

  // ecc cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      check_probe <= 1'b0;
      check_table <= 1'b0;
    end
    else begin
      check_probe <= read_probe;
      check_table <= read_table;
    end
  end

  always_ff @(posedge clk) begin
    check_id <= read_id;
    check_slot <= read_slot;
    check_word <= read_word;
  end

  acl_secded_decode u_decode (
    .word         (raw),
    .data         (decoded),
    .corrected    (decode_corrected),
    .uncorrectable(decode_uncorrectable)
  );

  // table reads return the stored word unchanged
  assign lane_valid = check_table;
  assign lane_data = raw[32*access_lane+:32];

  // compare cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_probe <= 1'b0;
    end
    else begin
      compare_probe <= check_probe;
    end
  end

  always_ff @(posedge clk) begin
    compare_id <= check_id;
    compare_slot <= check_slot;
    error_word <= check_word;
    compare_corrected <= decode_corrected;
    compare_uncorrectable <= decode_uncorrectable;
    entry <= decoded[FIELD_W-1:0];
  end

  assign corrected = compare_probe && compare_corrected;
  assign uncorrectable = compare_probe && compare_uncorrectable;

  assign key = probe_key[compare_slot];
  assign tuple_match = entry[ENT_TUPLE_LSB+:6] == {key[PROBE_S_LSB+:3], key[PROBE_D_LSB+:3]};
  assign key_match = entry[ENT_SRC_LSB+:32] == key[PROBE_SRC_LSB+:32]
                  && entry[ENT_DST_LSB+:32] == key[PROBE_DST_LSB+:32];
  assign hit = entry[ENT_VALID_BIT] && tuple_match && key_match && !compare_uncorrectable;

  // the lower rule number wins
  assign better = hit && entry[ENT_BEST_VALID_BIT]
               && (!key[PROBE_BEST_VALID_BIT] || entry[ENT_BEST_LSB+:RULE_W] < key[PROBE_BEST_LSB+:RULE_W]);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= compare_probe;
    end
  end

  always_ff @(posedge clk) begin
    result_id <= compare_id;
    result_slot <= compare_slot;
    result_hit <= hit;
    result_hint <= entry[ENT_HINT_BIT] && !hit && !compare_uncorrectable;
    result_error <= compare_uncorrectable;
    result_best_valid <= better || key[PROBE_BEST_VALID_BIT];
    result_best <= better ? entry[ENT_BEST_LSB+:RULE_W] : key[PROBE_BEST_LSB+:RULE_W];
  end

endmodule
