module acl_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;
  logic [1:0] retime_q;

  // the only asynchronous clear in the design, and kept off the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end
    else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Two plain stages follow, so that assertion reaches the synchronous logic at a clock edge too. The clear makes
  // stage_q[1] fall at any point in the cycle, and registers that took it directly could capture a mix of reset and
  // data in one edge.
  always_ff @(posedge clk) begin
    retime_q <= {retime_q[0], stage_q[1]};
  end

  // test mode holds the reset released rather than passing the pin through, so that no path runs from the reset
  // pin to the synchronous resets in any mode
  assign rst_out_n = retime_q[1] | test_mode;

endmodule
