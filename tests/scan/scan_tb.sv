module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // chain lengths, inversions and the shift period of the level under test
  `include "scan_setup.svh"

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;
  localparam int REPORT_LIMIT = 4;

  function automatic int longest();
    int found = 0;
    foreach (LENGTHS[chain])
      if (LENGTHS[chain] > found)
        found = LENGTHS[chain];
    return found;
  endfunction

  localparam int CYCLES = longest() + COMPARED;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2);
      clk = !clk;
    end
  end

  // one pseudo-random pattern per chain, so that a link to another chain shows
  bit pattern [CHAINS][CYCLES];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1D87_2B41 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // The bit driven before rising edge c leaves the last flop after edge c + length - 1, so it is read before edge
  // c + length. A flop that inverts flips it once.
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    logic expected;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain]) begin
          expected = pattern[chain][cycle - LENGTHS[chain]] ^ 1'(INVERSIONS[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORT_LIMIT)
              $display("chain %0d: bit %0d of the pattern arrived as %b, expected %b", chain,
                       cycle - LENGTHS[chain], scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d wrong", chain, LENGTHS[chain],
               INVERSIONS[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0)
        $error("chain %0d does not shift its pattern through %0d flops", chain, LENGTHS[chain]);
    end
    if (errors.sum() == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
