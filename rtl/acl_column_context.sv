module acl_column_context
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              alloc,
  input  logic [KEY_W-1:0]                  alloc_key,
  input  logic [63:0]                       alloc_mask,
  input  logic [2:0]                        alloc_s,
  input  logic [2:0]                        alloc_d,
  input  logic                              alloc_best_valid,
  input  logic [RULE_W-1:0]                 alloc_best,
  input  logic                              alloc_error,
  input  logic [SLOT_W-1:0]                 alloc_slot,
  input  logic [2:0]                        alloc_miss_row,
  input  logic [2:0]                        alloc_hit_row,
  input  logic                              alloc_miss_any,
  input  logic                              alloc_hit_any,
  input  logic                              alloc_follow,
  input  logic                              follower,
  input  logic [1:0][HASH_W-1:0]            crc_source,
  input  logic [7:0][HASH_W-1:0]            crc_destination,

  input  logic                              issued,
  output logic [BANKS-1:0]                  ready_bank,
  output logic [SRAM_ADDR_W-1:0]            word,

  input  logic [ISSUE_SLOTS-1:0]            result_mine,
  input  logic [ISSUE_SLOTS-1:0]            result_hit,
  input  logic [ISSUE_SLOTS-1:0]            result_hint,
  input  logic [ISSUE_SLOTS-1:0]            result_error,
  input  logic [ISSUE_SLOTS-1:0]            result_best_valid,
  input  logic [ISSUE_SLOTS-1:0][RULE_W-1:0] result_best,

  input  logic                              release_context,
  output logic                              busy,
  output logic                              finished,
  output logic                              finish_now,

  output logic [KEY_W-1:0]                  key,
  output logic [63:0]                       mask,
  output logic [2:0]                        s,
  output logic [2:0]                        d,
  output logic                              done,
  output logic                              best_valid,
  output logic [RULE_W-1:0]                 best,
  output logic                              error
);

  logic                         storage_clk;
  logic                         crc_load;
  logic                         crc_clk;
  logic [1:0][HASH_W-1:0]       source_crc;
  logic [7:0][HASH_W-1:0]       destination_crc;
  logic                         second;
  logic [7:0]                   column_here;
  logic [7:0]                   column_next;
  logic [7:0]                   miss_candidates;
  logic [7:0]                   hit_candidates;
  logic [2:0]                   miss_row;
  logic [2:0]                   hit_row;
  logic [2:0]                   miss_row_q;
  logic [2:0]                   hit_row_q;
  logic                         miss_any;
  logic                         hit_any;
  logic [HASH_W-1:0]            source_here;
  logic [SLOT_W-1:0]            hash_here;
  logic [SLOT_W-1:0]            hash_miss;
  logic [SLOT_W-1:0]            hash_hit;
  logic [SLOT_W-1:0]            slot_second;
  logic [SLOT_W-1:0]            slot_miss;
  logic [SLOT_W-1:0]            slot_hit;
  logic                         mine;
  logic                         hit;
  logic                         hint;
  logic                         probe_error;
  logic                         new_best_valid;
  logic [RULE_W-1:0]            new_best;
  logic                         take_second;
  logic                         go_hit;
  logic                         go_second;
  logic                         go_miss;
  logic                         finish_done;
  logic                         load_slot;
  logic [SLOT_W-1:0]            next_slot;

  // walk storage, clocked only at allocation
  acl_clock_gate u_gate (
    .clk        (clk),
    .enable     (alloc),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    key <= alloc_key;
    mask <= alloc_mask;
  end

  // partial crcs, one cycle after allocation
  always_ff @(posedge clk) begin
    if (reset) begin
      crc_load <= 1'b0;
    end
    else begin
      crc_load <= alloc;
    end
  end

  acl_clock_gate u_crc_gate (
    .clk        (clk),
    .enable     (crc_load),
    .test_enable(scan_en),
    .gated_clk  (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    source_crc <= crc_source;
    destination_crc <= crc_destination;
  end

  // next candidates, below d after a miss and at or below d in column s+1 after a hit
  assign column_here = s[0] ? mask[15:8] : mask[7:0];
  assign column_next = mask[15:8];

  always_comb begin
    miss_row = '0;
    hit_row = '0;
    for (int row = 0; row < 8; row++) begin
      miss_candidates[row] = column_here[row] && 3'(row) < d;
      hit_candidates[row] = column_next[row] && 3'(row) <= d;
      if (miss_candidates[row]) begin
        miss_row = 3'(row);
      end
      if (hit_candidates[row]) begin
        hit_row = 3'(row);
      end
    end
  end

  // Rows are registered, since the position is steady while its probe is in flight. At allocation they are loaded
  // from the new walk's own rows, because a follower can take a result in the next cycle.
  always_ff @(posedge clk) begin
    if (alloc) begin
      miss_row_q <= alloc_miss_row;
      hit_row_q <= alloc_hit_row;
      miss_any <= alloc_miss_any;
      hit_any <= alloc_hit_any;
    end
    else begin
      miss_row_q <= miss_row;
      hit_row_q <= hit_row;
      miss_any <= miss_candidates != '0;
      hit_any <= hit_candidates != '0;
    end
  end

  // slot numbers of the three possible next probes
  assign source_here = s[0] ? source_crc[1] : source_crc[0];
  assign hash_here = source_here[19:10] ^ destination_crc[d][19:10];
  assign hash_miss = source_here[9:0] ^ destination_crc[miss_row_q][9:0];
  assign hash_hit = source_crc[1][9:0] ^ destination_crc[hit_row_q][9:0];
  assign slot_second = hash_here ^ {s[0], d, 6'b0};
  assign slot_miss = hash_miss ^ {s[0], miss_row_q, 6'b0};
  assign slot_hit = hash_hit ^ {1'b1, hit_row_q, 6'b0};

  // probe result of this context
  assign mine = |result_mine;
  assign hit = result_mine[1] ? result_hit[1] : result_hit[0];
  assign hint = result_mine[1] ? result_hint[1] : result_hint[0];
  assign probe_error = result_mine[1] ? result_error[1] : result_error[0];
  assign new_best_valid = result_mine[1] ? result_best_valid[1] : result_best_valid[0];
  assign new_best = result_mine[1] ? result_best[1] : result_best[0];

  assign take_second = !hit && hint && !probe_error && !second;
  assign go_hit = mine && hit && !s[0] && hit_any;
  assign go_second = mine && take_second;
  assign go_miss = mine && !hit && !take_second && miss_any;
  assign finish_now = mine && !go_hit && !go_second && !go_miss;

  // a hit in the odd class hands off unless it is class 7
  assign finish_done = !(hit && s[0] && s[2:1] != 2'd3);

  assign load_slot = go_hit || go_second || go_miss;

  always_comb begin
    if (go_hit) begin
      next_slot = slot_hit;
    end
    else if (go_second) begin
      next_slot = slot_second;
    end
    else begin
      next_slot = slot_miss;
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      finished <= 1'b0;
      ready_bank <= '0;
    end
    else begin
      if (alloc) begin
        busy <= 1'b1;
      end
      else if (release_context) begin
        busy <= 1'b0;
      end
      if (alloc || release_context) begin
        finished <= 1'b0;
      end
      else if (finish_now) begin
        finished <= 1'b1;
      end
      if (alloc) begin
        ready_bank <= alloc_follow ? '0 : BANKS'(1) << alloc_slot[9:8];
      end
      else if (load_slot) begin
        ready_bank <= follower ? '0 : BANKS'(1) << next_slot[9:8];
      end
      else if (issued) begin
        ready_bank <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      word <= alloc_slot[7:0];
    end
    else if (load_slot) begin
      word <= next_slot[7:0];
    end
    if (alloc) begin
      second <= 1'b0;
    end
    else if (go_second) begin
      second <= 1'b1;
    end
    else if (go_hit || go_miss) begin
      second <= 1'b0;
    end
    if (alloc) begin
      s <= alloc_s;
    end
    else if (go_hit) begin
      s <= {s[2:1], 1'b1};
    end
    if (alloc) begin
      d <= alloc_d;
    end
    else if (go_hit) begin
      d <= hit_row_q;
    end
    else if (go_miss) begin
      d <= miss_row_q;
    end
    if (finish_now) begin
      done <= finish_done;
    end
    if (alloc) begin
      best_valid <= alloc_best_valid;
      best <= alloc_best;
      error <= alloc_error;
    end
    else if (mine) begin
      best_valid <= new_best_valid;
      best <= new_best;
      error <= error || probe_error;
    end
  end

endmodule
