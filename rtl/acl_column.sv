module acl_column
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 sp_in_valid,
  output logic                 sp_in_ready,
  input  logic [SPINE_W-1:0]   sp_in_data,

  output logic                 sp_out_valid,
  input  logic                 sp_out_ready,
  output logic [SPINE_W-1:0]   sp_out_data,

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

  logic                                         reset_q;
  logic                                         reset;
  logic                                         sweep_active;
  logic [SRAM_ADDR_W-1:0]                       sweep_word;

  logic                                         context_free;
  logic                                         alloc_valid;
  logic [KEY_W-1:0]                             alloc_key;
  logic [63:0]                                  alloc_mask;
  logic [2:0]                                   alloc_s;
  logic [2:0]                                   alloc_d;
  logic                                         alloc_best_valid;
  logic [RULE_W-1:0]                            alloc_best;
  logic                                         alloc_error;
  logic [SLOT_W-1:0]                            alloc_slot;
  logic [1:0][HASH_W-1:0]                       crc_source;
  logic [7:0][HASH_W-1:0]                       crc_destination;
  logic [CONTEXTS-1:0]                          alloc_context;
  logic                                         bypass_valid;
  logic                                         bypass_ready;
  logic [SPINE_W-1:0]                           bypass_word;
  logic                                         handoff_valid;
  logic                                         handoff_commit;
  logic [SPINE_W-1:0]                           handoff_word;

  logic [CONTEXTS-1:0]                          issued;
  logic [CONTEXTS-1:0][BANKS-1:0]               ready_bank;
  logic [CONTEXTS-1:0][SRAM_ADDR_W-1:0]         context_word;
  logic [BANKS-1:0]                             withhold;
  logic [BANKS-1:0]                             probe_valid;
  logic [BANKS-1:0][SRAM_ADDR_W-1:0]            probe_word;
  logic [BANKS-1:0][CONTEXT_ID_W-1:0]           probe_id;
  logic [BANKS-1:0]                             probe_slot;
  logic [ISSUE_SLOTS-1:0][PROBE_W-1:0]          probe_key;

  logic [BANKS-1:0]                             read_probe;
  logic [BANKS-1:0][CONTEXT_ID_W-1:0]           read_id;
  logic [BANKS-1:0]                             read_slot;
  logic [BANKS-1:0]                             result_valid;
  logic [BANKS-1:0][CONTEXT_ID_W-1:0]           result_id;
  logic [BANKS-1:0]                             result_slot;
  logic [BANKS-1:0]                             result_hit;
  logic [BANKS-1:0]                             result_hint;
  logic [BANKS-1:0]                             result_error;
  logic [BANKS-1:0]                             result_best_valid;
  logic [BANKS-1:0][RULE_W-1:0]                 result_best;

  logic [BANKS-1:0]                             access_request;
  logic                                         access_write;
  logic [SRAM_ADDR_W-1:0]                       access_word;
  logic [1:0]                                   access_lane;
  logic [ENTRY_W-1:0]                           write_data;
  logic [BANKS-1:0]                             access_granted;
  logic                                         table_write;
  logic [BANKS-1:0]                             lane_valid;
  logic [BANKS-1:0][TP_DATA_W-1:0]              lane_data;
  logic [BANKS-1:0]                             corrected;
  logic [BANKS-1:0]                             uncorrectable;
  logic [BANKS-1:0][SRAM_ADDR_W-1:0]            error_word;

  // local reset, taken straight from the pin in test mode
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign reset = test_mode ? !rst_n : reset_q;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // walk entry
  acl_column_entry u_entry (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .sweep_active         (sweep_active),
    .sp_in_valid          (sp_in_valid),
    .sp_in_ready          (sp_in_ready),
    .sp_in_data           (sp_in_data),
    .context_free         (context_free),
    .alloc_valid          (alloc_valid),
    .alloc_key            (alloc_key),
    .alloc_mask           (alloc_mask),
    .alloc_s              (alloc_s),
    .alloc_d              (alloc_d),
    .alloc_best_valid     (alloc_best_valid),
    .alloc_best           (alloc_best),
    .alloc_error          (alloc_error),
    .alloc_slot           (alloc_slot),
    .crc_source           (crc_source),
    .crc_destination      (crc_destination),
    .bypass_ready         (bypass_ready),
    .bypass_valid         (bypass_valid),
    .bypass_word          (bypass_word)
  );

  // walk contexts
  acl_column_contexts u_contexts (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .context_free         (context_free),
    .alloc_valid          (alloc_valid),
    .alloc_key            (alloc_key),
    .alloc_mask           (alloc_mask),
    .alloc_s              (alloc_s),
    .alloc_d              (alloc_d),
    .alloc_best_valid     (alloc_best_valid),
    .alloc_best           (alloc_best),
    .alloc_error          (alloc_error),
    .alloc_slot           (alloc_slot),
    .crc_source           (crc_source),
    .crc_destination      (crc_destination),
    .alloc_context        (alloc_context),
    .table_write          (table_write),
    .issued               (issued),
    .ready_bank           (ready_bank),
    .word                 (context_word),
    .read_probe           (read_probe),
    .read_id              (read_id),
    .read_slot            (read_slot),
    .probe_key            (probe_key),
    .result_valid         (result_valid),
    .result_id            (result_id),
    .result_slot          (result_slot),
    .result_hit           (result_hit),
    .result_hint          (result_hint),
    .result_error         (result_error),
    .result_best_valid    (result_best_valid),
    .result_best          (result_best),
    .handoff_valid        (handoff_valid),
    .handoff_word         (handoff_word),
    .handoff_commit       (handoff_commit)
  );

  assign table_write = access_write && access_granted != '0;

  // dual-issue probe selection
  acl_column_issue u_issue (
    .clk          (clk),
    .alloc_context(alloc_context),
    .ready_bank   (ready_bank),
    .word         (context_word),
    .withhold     (withhold),
    .probe_valid  (probe_valid),
    .probe_word   (probe_word),
    .probe_id     (probe_id),
    .probe_slot   (probe_slot),
    .issued       (issued)
  );

  // bank pipes
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    acl_column_bank u_bank (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .sweep_active     (sweep_active),
      .sweep_word       (sweep_word),
      .probe_valid      (probe_valid[b]),
      .probe_word       (probe_word[b]),
      .probe_id         (probe_id[b]),
      .probe_slot       (probe_slot[b]),
      .access_request   (access_request[b]),
      .access_write     (access_write),
      .access_word      (access_word),
      .access_lane      (access_lane),
      .write_data       (write_data),
      .access_granted   (access_granted[b]),
      .read_probe       (read_probe[b]),
      .read_id          (read_id[b]),
      .read_slot        (read_slot[b]),
      .probe_key        (probe_key),
      .lane_valid       (lane_valid[b]),
      .lane_data        (lane_data[b]),
      .corrected        (corrected[b]),
      .uncorrectable    (uncorrectable[b]),
      .error_word       (error_word[b]),
      .result_valid     (result_valid[b]),
      .result_id        (result_id[b]),
      .result_slot      (result_slot[b]),
      .result_hit       (result_hit[b]),
      .result_hint      (result_hint[b]),
      .result_error     (result_error[b]),
      .result_best_valid(result_best_valid[b]),
      .result_best      (result_best[b])
    );
  end

  // hand-off and bypass words to the next partition
  acl_column_output u_output (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .handoff_valid (handoff_valid),
    .handoff_word  (handoff_word),
    .handoff_commit(handoff_commit),
    .bypass_valid  (bypass_valid),
    .bypass_word   (bypass_word),
    .bypass_ready  (bypass_ready),
    .sp_out_valid  (sp_out_valid),
    .sp_out_ready  (sp_out_ready),
    .sp_out_data   (sp_out_data)
  );

  // table port, init sweep and counters
  acl_column_table u_table (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .tp_req        (tp_req),
    .tp_we         (tp_we),
    .tp_addr       (tp_addr),
    .tp_wdata      (tp_wdata),
    .tp_ack        (tp_ack),
    .tp_rdata      (tp_rdata),
    .sweep_active  (sweep_active),
    .sweep_word    (sweep_word),
    .access_request(access_request),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_lane   (access_lane),
    .write_data    (write_data),
    .access_granted(access_granted),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .withhold      (withhold),
    .probe_read    (read_probe),
    .walk_started  (alloc_valid),
    .corrected     (corrected),
    .uncorrectable (uncorrectable),
    .error_word    (error_word)
  );

endmodule
