module acl_head_spine_out
  import acl_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               word_valid,
  input  logic [KEY_W-1:0]   word_key,
  input  logic [63:0]        word_mask,
  output logic               room,

  output logic               sp_out_valid,
  input  logic               sp_out_ready,
  output logic [SPINE_W-1:0] sp_out_data
);

  localparam int WORD_W = KEY_W + 64;
  localparam int DEPTH = 2;

  logic              ready_q;
  logic              valid_q;
  logic [WORD_W-1:0] data_q;
  logic              load;
  logic              queue_empty;
  logic              pop;
  logic [1:0]        count;
  logic [WORD_W-1:0] head_data;

  // words waiting for the output register
  acl_head_queue #(
    .WIDTH(WORD_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (word_valid),
    .push_data({word_mask, word_key}),
    .pop      (pop),
    .head_data(head_data),
    .count    (count)
  );

  assign queue_empty = count == 2'd0;

  // A lookup issued now is written into the queue one cycle later, while the
  // word already in flight is written now, so both need an entry.
  assign room = count + {1'b0, word_valid} < 2'(DEPTH) + {1'b0, pop};

  // output register: loads only while the registered ready is high or it is empty
  assign load = !valid_q || ready_q;
  assign pop = load && !queue_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end
    else begin
      ready_q <= sp_out_ready;
      if (load) begin
        valid_q <= !queue_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      data_q <= head_data;
    end
  end

  // a new walk starts at (0, 7) with no best rule
  assign sp_out_valid = valid_q;
  assign sp_out_data[SP_KEY_LSB +: KEY_W] = data_q[KEY_W-1:0];
  assign sp_out_data[SP_MASK_LSB +: 64] = data_q[KEY_W +: 64];
  assign sp_out_data[SP_S_LSB +: 3] = 3'd0;
  assign sp_out_data[SP_D_LSB +: 3] = 3'd7;
  assign sp_out_data[SP_DONE_BIT] = 1'b0;
  assign sp_out_data[SP_BEST_VALID_BIT] = 1'b0;
  assign sp_out_data[SP_BEST_LSB +: RULE_W] = '0;
  assign sp_out_data[SP_ERROR_BIT] = 1'b0;

endmodule
