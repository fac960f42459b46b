module acl_column_contexts
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,

  output logic                                          context_free,
  input  logic                                          alloc_valid,
  input  logic [KEY_W-1:0]                              alloc_key,
  input  logic [63:0]                                   alloc_mask,
  input  logic [2:0]                                    alloc_s,
  input  logic [2:0]                                    alloc_d,
  input  logic                                          alloc_best_valid,
  input  logic [RULE_W-1:0]                             alloc_best,
  input  logic                                          alloc_error,
  input  logic [SLOT_W-1:0]                             alloc_slot,
  input  logic [1:0][HASH_W-1:0]                        crc_source,
  input  logic [7:0][HASH_W-1:0]                        crc_destination,
  output logic [CONTEXTS-1:0]                           alloc_context,
  input  logic                                          table_write,

  input  logic [CONTEXTS-1:0]                           issued,
  output logic [CONTEXTS-1:0][BANKS-1:0]                ready_bank,
  output logic [CONTEXTS-1:0][SRAM_ADDR_W-1:0]          word,

  input  logic [BANKS-1:0]                              read_probe,
  input  logic [BANKS-1:0][CONTEXT_ID_W-1:0]            read_id,
  input  logic [BANKS-1:0]                              read_slot,
  output logic [ISSUE_SLOTS-1:0][PROBE_W-1:0]           probe_key,

  input  logic [BANKS-1:0]                              result_valid,
  input  logic [BANKS-1:0][CONTEXT_ID_W-1:0]            result_id,
  input  logic [BANKS-1:0]                              result_slot,
  input  logic [BANKS-1:0]                              result_hit,
  input  logic [BANKS-1:0]                              result_hint,
  input  logic [BANKS-1:0]                              result_error,
  input  logic [BANKS-1:0]                              result_best_valid,
  input  logic [BANKS-1:0][RULE_W-1:0]                  result_best,

  output logic                                          handoff_valid,
  output logic [SPINE_W-1:0]                            handoff_word,
  input  logic                                          handoff_commit
);

  logic [CONTEXTS-1:0]                        busy;
  logic [CONTEXTS-1:0]                        finished;
  logic [CONTEXTS-1:0]                        finish_now;
  logic [CONTEXTS-1:0]                        release_context;
  logic [CONTEXTS-1:0][KEY_W-1:0]             key;
  logic [CONTEXTS-1:0][63:0]                  mask;
  logic [CONTEXTS-1:0][2:0]                   s;
  logic [CONTEXTS-1:0][2:0]                   d;
  logic [CONTEXTS-1:0]                        done;
  logic [CONTEXTS-1:0]                        best_valid;
  logic [CONTEXTS-1:0][RULE_W-1:0]            best;
  logic [CONTEXTS-1:0]                        error;
  logic [CONTEXTS-1:0]                        free_context;
  logic [CONTEXTS-1:0]                        handoff_candidates;
  logic [CONTEXTS-1:0]                        grant;
  logic [CONTEXTS-1:0]                        next_grant;
  logic [CONTEXTS-1:0]                        granted;
  logic [CONTEXTS-1:0]                        answered;
  logic [CONTEXTS-1:0]                        open_walk;
  logic [CONTEXTS-1:0]                        follow;
  logic [CONTEXTS-1:0][CONTEXT_ID_W-1:0]      leader;

  logic [CONTEXTS-1:0]                        same_walk;
  logic [CONTEXTS-1:0]                        share;
  logic [CONTEXT_ID_W-1:0]                    share_leader;
  logic                                       join_walk;
  logic [7:0]                                 alloc_column_here;
  logic [7:0]                                 alloc_column_next;
  logic [2:0]                                 alloc_miss_row;
  logic [2:0]                                 alloc_hit_row;
  logic                                       alloc_miss_any;
  logic                                       alloc_hit_any;

  logic [ISSUE_SLOTS-1:0][CONTEXT_ID_W-1:0]   slot_id;
  logic [ISSUE_SLOTS-1:0][CONTEXT_ID_W-1:0]   slot_read_id;

  logic [ISSUE_SLOTS-1:0]                     answer_valid;
  logic [ISSUE_SLOTS-1:0][CONTEXT_ID_W-1:0]   answer_id;
  logic [ISSUE_SLOTS-1:0]                     answer_hit;
  logic [ISSUE_SLOTS-1:0]                     answer_hint;
  logic [ISSUE_SLOTS-1:0]                     answer_error;
  logic [ISSUE_SLOTS-1:0]                     answer_best_valid;
  logic [ISSUE_SLOTS-1:0][RULE_W-1:0]         answer_best;

  logic [KEY_W-1:0]                           out_key;
  logic [63:0]                                out_mask;
  logic [2:0]                                 out_s;
  logic [2:0]                                 out_d;
  logic                                       out_done;
  logic                                       out_best_valid;
  logic [RULE_W-1:0]                          out_best;
  logic                                       out_error;
  logic [63:0]                                spine_mask;

  // allocation into the lowest free context, or the one whose hand-off commits now
  assign free_context = ~busy | (granted & {CONTEXTS{handoff_commit}});
  assign context_free = |free_context;

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      alloc_context[i] = alloc_valid && free_context[i] && !lower;
      lower = lower || free_context[i];
    end
  end

  // A key equal to a walk that still waits for its first probe result, in the same position and with the same best
  // rule and error, follows that walk: it issues nothing and takes the leader's results, so a flow of equal keys does
  // not queue four probes per key on one bank. Until its first result a leader still holds its allocation values.
  // A table write closes every open walk, so that no key allocated after it takes results read before it.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      same_walk[i] = key[i][63:0] == alloc_key[63:0]
        && mask[i][15:0] == alloc_mask[15:0]
        && s[i] == alloc_s
        && d[i] == alloc_d
        && best_valid[i] == alloc_best_valid
        && best[i] == alloc_best
        && error[i] == alloc_error;
    end
  end

  assign share = open_walk & ~answered & same_walk;
  assign join_walk = share != '0 && !table_write;

  always_comb begin
    logic lower;
    lower = 1'b0;
    share_leader = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (share[i] && !lower) begin
        share_leader = CONTEXT_ID_W'(i);
      end
      lower = lower || share[i];
    end
  end

  // next rows of a new walk, as each context forms them from its own position
  assign alloc_column_here = alloc_s[0] ? alloc_mask[15:8] : alloc_mask[7:0];
  assign alloc_column_next = alloc_mask[15:8];

  always_comb begin
    alloc_miss_row = '0;
    alloc_hit_row = '0;
    alloc_miss_any = 1'b0;
    alloc_hit_any = 1'b0;
    for (int row = 0; row < 8; row++) begin
      if (alloc_column_here[row] && 3'(row) < alloc_d) begin
        alloc_miss_row = 3'(row);
        alloc_miss_any = 1'b1;
      end
      if (alloc_column_next[row] && 3'(row) <= alloc_d) begin
        alloc_hit_row = 3'(row);
        alloc_hit_any = 1'b1;
      end
    end
  end

  // probe key of each issue slot, gathered in the ecc cycle for the compare cycle
  always_comb begin
    slot_read_id = '0;
    for (int slot = 0; slot < ISSUE_SLOTS; slot++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (read_probe[b] && read_slot[b] == 1'(slot)) begin
          slot_read_id[slot] = slot_read_id[slot] | read_id[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_id <= slot_read_id;
  end

  for (genvar slot = 0; slot < ISSUE_SLOTS; slot++) begin : g_slot
    logic [31:0]       probe_source;
    logic [31:0]       probe_destination;
    logic [2:0]        probe_s;
    logic [2:0]        probe_d;
    logic              probe_best_valid;
    logic [RULE_W-1:0] probe_best;

    always_comb begin
      probe_source = '0;
      probe_destination = '0;
      probe_s = '0;
      probe_d = '0;
      probe_best_valid = 1'b0;
      probe_best = '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (slot_id[slot] == CONTEXT_ID_W'(i)) begin
          probe_source = probe_source | key[i][KEY_SRC_LSB+:32];
          probe_destination = probe_destination | key[i][KEY_DST_LSB+:32];
          probe_s = probe_s | s[i];
          probe_d = probe_d | d[i];
          probe_best_valid = probe_best_valid | best_valid[i];
          probe_best = probe_best | best[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      probe_key[slot] <= {probe_best_valid, probe_best, probe_s, probe_d,
                          probe_source & class_mask(probe_s), probe_destination & class_mask(probe_d)};
    end
  end

  // probe results by issue slot
  always_comb begin
    answer_valid = '0;
    answer_id = '0;
    answer_hit = '0;
    answer_hint = '0;
    answer_error = '0;
    answer_best_valid = '0;
    answer_best = '0;
    for (int slot = 0; slot < ISSUE_SLOTS; slot++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (result_valid[b] && result_slot[b] == 1'(slot)) begin
          answer_valid[slot] = 1'b1;
          answer_id[slot] = answer_id[slot] | result_id[b];
          answer_hit[slot] = answer_hit[slot] | result_hit[b];
          answer_hint[slot] = answer_hint[slot] | result_hint[b];
          answer_error[slot] = answer_error[slot] | result_error[b];
          answer_best_valid[slot] = answer_best_valid[slot] | result_best_valid[b];
          answer_best[slot] = answer_best[slot] | result_best[b];
        end
      end
    end
  end

  // contexts
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic [ISSUE_SLOTS-1:0] result_mine;
    logic [CONTEXT_ID_W-1:0] listen_id;

    // a follower takes the results addressed to its leader
    assign listen_id = follow[i] ? leader[i] : CONTEXT_ID_W'(i);

    for (genvar slot = 0; slot < ISSUE_SLOTS; slot++) begin : g_mine
      assign result_mine[slot] = answer_valid[slot] && answer_id[slot] == listen_id;
    end

    assign answered[i] = |result_mine;

    always_ff @(posedge clk) begin
      if (reset) begin
        open_walk[i] <= 1'b0;
        follow[i] <= 1'b0;
      end
      else begin
        if (alloc_context[i]) begin
          open_walk[i] <= !join_walk;
        end
        else if (answered[i] || table_write) begin
          open_walk[i] <= 1'b0;
        end
        if (alloc_context[i]) begin
          follow[i] <= join_walk;
        end
        else if (finish_now[i]) begin
          follow[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_context[i]) begin
        leader[i] <= share_leader;
      end
    end

    assign release_context[i] = granted[i] && handoff_commit;

    acl_column_context u_context (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .alloc                (alloc_context[i]),
      .alloc_key            (alloc_key),
      .alloc_mask           (alloc_mask),
      .alloc_s              (alloc_s),
      .alloc_d              (alloc_d),
      .alloc_best_valid     (alloc_best_valid),
      .alloc_best           (alloc_best),
      .alloc_error          (alloc_error),
      .alloc_slot           (alloc_slot),
      .alloc_miss_row       (alloc_miss_row),
      .alloc_hit_row        (alloc_hit_row),
      .alloc_miss_any       (alloc_miss_any),
      .alloc_hit_any        (alloc_hit_any),
      .alloc_follow         (join_walk),
      .follower             (follow[i]),
      .crc_source           (crc_source),
      .crc_destination      (crc_destination),
      .issued               (issued[i]),
      .ready_bank           (ready_bank[i]),
      .word                 (word[i]),
      .result_mine          (result_mine),
      .result_hit           (answer_hit),
      .result_hint          (answer_hint),
      .result_error         (answer_error),
      .result_best_valid    (answer_best_valid),
      .result_best          (answer_best),
      .release_context      (release_context[i]),
      .busy                 (busy[i]),
      .finished             (finished[i]),
      .finish_now           (finish_now[i]),
      .key                  (key[i]),
      .mask                 (mask[i]),
      .s                    (s[i]),
      .d                    (d[i]),
      .done                 (done[i]),
      .best_valid           (best_valid[i]),
      .best                 (best[i]),
      .error                (error[i])
    );
  end

  // The grant is registered ahead of the wide read, and held until the output queue takes the word. It goes round
  // the contexts from the one granted last, which the register keeps while no walk is waiting, so that a finished
  // walk waits for at most CONTEXTS - 1 other hand-offs while later walks keep finishing.
  assign granted = grant & {CONTEXTS{handoff_valid}};
  assign handoff_candidates = (finished & ~granted) | finish_now;

  always_comb begin
    logic after_last;
    logic found;
    logic [CONTEXTS-1:0] upper;
    after_last = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      upper[i] = handoff_candidates[i] && after_last;
      after_last = after_last || grant[i];
    end
    found = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      next_grant[i] = upper[i] && !found;
      found = found || upper[i];
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      next_grant[i] = next_grant[i] || (handoff_candidates[i] && !found);
      found = found || handoff_candidates[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      handoff_valid <= 1'b0;
    end
    else if (!handoff_valid || handoff_commit) begin
      handoff_valid <= handoff_candidates != '0;
      if (handoff_candidates != '0) begin
        grant <= next_grant;
      end
    end
  end

  // hand-off word of the granted context
  always_comb begin
    out_key = '0;
    out_mask = '0;
    out_s = '0;
    out_d = '0;
    out_done = 1'b0;
    out_best_valid = 1'b0;
    out_best = '0;
    out_error = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (grant[i]) begin
        out_key = out_key | key[i];
        out_mask = out_mask | mask[i];
        out_s = out_s | s[i];
        out_d = out_d | d[i];
        out_done = out_done | done[i];
        out_best_valid = out_best_valid | best_valid[i];
        out_best = out_best | best[i];
        out_error = out_error | error[i];
      end
    end
  end

  always_comb begin
    case (out_s[2:1])
      2'd0: spine_mask = out_mask;
      2'd1: spine_mask = {out_mask[47:0], out_mask[63:48]};
      2'd2: spine_mask = {out_mask[31:0], out_mask[63:32]};
      default: spine_mask = {out_mask[15:0], out_mask[63:16]};
    endcase
  end

  always_comb begin
    handoff_word = '0;
    handoff_word[KEY_W-1:0] = out_key;
    handoff_word[SP_MASK_LSB+:64] = spine_mask;
    handoff_word[SP_DONE_BIT] = out_done;
    handoff_word[SP_BEST_VALID_BIT] = out_best_valid;
    handoff_word[SP_BEST_LSB+:RULE_W] = out_best;
    handoff_word[SP_ERROR_BIT] = out_error;
    if (!out_done) begin
      handoff_word[SP_S_LSB+:3] = out_s + 3'd1;
      handoff_word[SP_D_LSB+:3] = out_d;
    end
  end

endmodule
