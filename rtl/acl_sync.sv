module acl_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  // the only asynchronous clear in the design, and kept off the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end
    else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // test mode holds the reset released rather than passing the pin through, so that no path runs from the reset
  // pin to the synchronous resets in any mode
  assign rst_out_n = stage_q[1] | test_mode;

endmodule
