module acl_head_result_in
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                sweep_active,

  input  logic                res_in_valid,
  output logic                res_in_ready,
  input  logic [RESULT_W-1:0] res_in_data,

  output logic                result_valid,
  output logic [RESULT_W-1:0] result,
  input  logic                take
);

  localparam int DEPTH = 8;

  logic                res_in_valid_q;
  logic [RESULT_W-1:0] res_in_data_q;
  logic                ready_q;
  logic                ready_seen_q;
  logic                ready_seen_twice_q;
  logic                arrived;
  logic [3:0]          count;
  logic [3:0]          count_next;

  // port registers
  always_ff @(posedge clk) begin
    res_in_data_q <= res_in_data;
  end

  // The sender registers ready once, so a word it sent in the previous cycle
  // was taken if ready was high two cycles before that.
  always_ff @(posedge clk) begin
    if (reset) begin
      res_in_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
      ready_seen_twice_q <= 1'b0;
    end
    else begin
      res_in_valid_q <= res_in_valid;
      ready_seen_q <= ready_q;
      ready_seen_twice_q <= ready_seen_q;
    end
  end

  assign arrived = res_in_valid_q && ready_seen_twice_q;

  // result queue
  acl_head_queue #(
    .WIDTH(RESULT_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (arrived),
    .push_data(res_in_data_q),
    .pop      (take),
    .head_data(result),
    .count    (count)
  );

  assign result_valid = count != 4'd0;

  // ready promises room for four more words beyond those in flight
  assign count_next = count + {3'b0, arrived} - {3'b0, take};

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= !sweep_active && count_next <= 4'(DEPTH - 5);
    end
  end

  assign res_in_ready = ready_q;

endmodule
