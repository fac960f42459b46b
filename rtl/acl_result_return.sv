module acl_result_return
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [RESULT_W-1:0] in_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [RESULT_W-1:0] out_data
);

  localparam int DEPTH = 6;
  // ready promises room for four more words beyond those counted, and at most two more can come
  localparam int READY_FREE = 5;

  logic                in_ready_q;
  logic                sender_ready_q;
  logic                in_valid_q;
  logic [RESULT_W-1:0] in_data_q;
  logic [RESULT_W-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0]    write_q;
  logic [DEPTH-1:0]    read_q;
  logic [2:0]          count_q;
  logic                out_ready_q;
  logic                out_valid_q;
  logic [RESULT_W-1:0] out_data_q;

  // receiver: a word is taken while the sender holds valid and its copy of ready is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sender_ready_q <= 1'b0;
      in_valid_q <= 1'b0;
    end
    else begin
      sender_ready_q <= in_ready_q;
      in_valid_q <= in_valid & sender_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // queue
  logic       enqueue;
  logic       dequeue;
  logic       out_load;
  logic [2:0] count_next;

  assign enqueue = in_valid_q;
  assign out_load = !out_valid_q | out_ready_q;
  assign dequeue = out_load & (count_q != 3'd0);
  assign count_next = count_q + 3'(enqueue) - 3'(dequeue);

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= DEPTH'(1);
      read_q <= DEPTH'(1);
      count_q <= '0;
      in_ready_q <= 1'b0;
    end
    else begin
      if (enqueue) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (dequeue) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      count_q <= count_next;
      in_ready_q <= count_next <= 3'(DEPTH - READY_FREE);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (enqueue && write_q[index]) begin
        entry_q[index] <= in_data_q;
      end
    end
  end

  logic [RESULT_W-1:0] head_word;

  always_comb begin
    head_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_word = head_word | ({RESULT_W{read_q[index]}} & entry_q[index]);
    end
  end

  // sender: the output register loads while empty or while the head's registered ready is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end
    else begin
      out_ready_q <= out_ready;
      if (out_load) begin
        out_valid_q <= count_q != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      out_data_q <= head_word;
    end
  end

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
