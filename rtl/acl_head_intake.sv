module acl_head_intake
  import acl_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             sweep_active,

  input  logic             key_valid,
  output logic             key_ready,
  input  logic [KEY_W-1:0] key_data,

  output logic             head_valid,
  output logic [KEY_W-1:0] head_key,
  input  logic             take
);

  logic             key_valid_q;
  logic [KEY_W-1:0] key_data_q;
  logic             key_ready_q;
  logic             key_ready_seen_q;
  logic             arrived;
  logic             skid_empty;
  logic             skid_push;
  logic             skid_pop;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             first_load;
  logic             second_load;
  logic [KEY_W-1:0] first_data;
  logic             first_clk;
  logic             second_clk;
  logic [KEY_W-1:0] first_key;
  logic [KEY_W-1:0] second_key;

  // port registers
  always_ff @(posedge clk) begin
    key_data_q <= key_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid_q <= 1'b0;
      key_ready_seen_q <= 1'b0;
    end
    else begin
      key_valid_q <= key_valid;
      key_ready_seen_q <= key_ready_q;
    end
  end

  // a key was transferred in the previous cycle
  assign arrived = key_valid_q && key_ready_seen_q;

  // skid buffer: the oldest key is always in entry 0, so the lookup sees
  // one two-way choice ahead of the crc trees
  assign skid_empty = skid_count == 2'd0;
  assign skid_push = arrived && !(skid_empty && take);
  assign skid_pop = take && !skid_empty;
  assign first_load = skid_empty ? skid_push : skid_pop && (skid_count == 2'd2 || arrived);
  assign second_load = arrived && (skid_count == 2'd1 ? !take : skid_count == 2'd2 && take);
  assign first_data = skid_count == 2'd2 ? second_key : key_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end
    else begin
      skid_count <= skid_count_next;
    end
  end

  acl_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_key <= first_data;
  end

  acl_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_key <= key_data_q;
  end

  assign head_valid = !skid_empty || arrived;
  assign head_key = skid_empty ? key_data_q : first_key;

  // ready: key_valid is not seen before it is registered, so a key accepted
  // now and one more accepted next cycle must both find a skid entry
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      key_ready_q <= 1'b0;
    end
    else begin
      key_ready_q <= !sweep_active && (skid_count_next + {1'b0, key_ready_q}) <= 2'd1;
    end
  end

  assign key_ready = key_ready_q;

endmodule
