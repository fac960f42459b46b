module acl_column_output
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                handoff_valid,
  input  logic [SPINE_W-1:0]  handoff_word,
  output logic                handoff_commit,

  input  logic                bypass_valid,
  input  logic [SPINE_W-1:0]  bypass_word,
  output logic                bypass_ready,

  output logic                sp_out_valid,
  input  logic                sp_out_ready,
  output logic [SPINE_W-1:0]  sp_out_data
);

  localparam int DEPTH = OUTPUT_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic                   ready_q;
  logic                   out_load;
  logic                   pop;
  logic                   room;
  logic                   push;
  logic [SPINE_W-1:0]     push_word;
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W:0]     count;
  logic [SPINE_W-1:0]     queue_word [DEPTH];
  logic                   out_clk;

  // registered copy of the receiver's ready
  always_ff @(posedge clk) begin
    ready_q <= sp_out_ready;
  end

  // the output register loads when empty or when its word is taken
  assign out_load = !sp_out_valid || ready_q;
  assign pop = out_load && count != '0;
  assign room = count != (POINTER_W + 1)'(DEPTH) || pop;

  // hand-off words go first, since they free a context
  assign handoff_commit = handoff_valid && room;
  assign bypass_ready = room && !handoff_valid;
  assign push = handoff_commit || (bypass_valid && bypass_ready);
  assign push_word = handoff_valid ? handoff_word : bypass_word;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic               entry_clk;
    logic [SPINE_W-1:0] entry;

    acl_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_word;
    end

    assign queue_word[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      sp_out_valid <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      if (out_load) begin
        sp_out_valid <= count != '0;
      end
    end
  end

  // output register, straight to the port
  acl_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    sp_out_data <= queue_word[read_pointer];
  end

endmodule
