module acl_column_issue
  import acl_pkg::*;
  import acl_column_pkg::*;
(
  input  logic                                   clk,

  input  logic [CONTEXTS-1:0]                    alloc_context,
  input  logic [CONTEXTS-1:0][BANKS-1:0]         ready_bank,
  input  logic [CONTEXTS-1:0][SRAM_ADDR_W-1:0]   word,
  input  logic [BANKS-1:0]                       withhold,

  output logic [BANKS-1:0]                       probe_valid,
  output logic [BANKS-1:0][SRAM_ADDR_W-1:0]      probe_word,
  output logic [BANKS-1:0][CONTEXT_ID_W-1:0]     probe_id,
  output logic [BANKS-1:0]                       probe_slot,
  output logic [CONTEXTS-1:0]                    issued
);

  // older[j][i] is set when context j was allocated before context i
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;
  logic [BANKS-1:0][CONTEXTS-1:0]    ready;
  logic [BANKS-1:0][CONTEXTS-1:0]    oldest_against;
  logic [BANKS-1:0][CONTEXTS-1:0]    winner;
  logic [BANKS-1:0]                  waiting;
  logic [BANKS-1:0][BANKS-1:0]       beats;

  // age matrix, upper triangle
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_column
      logic age;

      always_ff @(posedge clk) begin
        if (alloc_context[j]) begin
          age <= 1'b1;
        end
        else if (alloc_context[i]) begin
          age <= 1'b0;
        end
      end

      assign older[i][j] = age;
      assign older[j][i] = !age;
    end
  end

  // ready contexts by bank, none in a bank withheld for the table port
  for (genvar b = 0; b < BANKS; b++) begin : g_ready
    for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
      assign ready[b][i] = ready_bank[i][b] && !withhold[b];
    end
  end

  // oldest_against[c][i] is set when no ready context of bank c is older than context i
  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        logic younger;
        younger = 1'b0;
        for (int j = 0; j < CONTEXTS; j++) begin
          younger = younger | (ready[c][j] & older[j][i]);
        end
        oldest_against[c][i] = !younger;
      end
    end
  end

  // bank winners, and beats[c][b] when the winner of bank c is older than that of bank b
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waiting[b] = |ready[b];
      winner[b] = ready[b] & oldest_against[b];
      for (int c = 0; c < BANKS; c++) begin
        beats[c][b] = c != b && |(ready[c] & oldest_against[b]);
      end
    end
  end

  // the two oldest bank winners issue
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] ahead;
      ahead = '0;
      for (int c = 0; c < BANKS; c++) begin
        ahead = ahead + 2'(beats[c][b]);
      end
      probe_valid[b] = waiting[b] && ahead < 2'd2;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      probe_word[b] = '0;
      probe_id[b] = '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (winner[b][i]) begin
          probe_word[b] = probe_word[b] | word[i];
          probe_id[b] = probe_id[b] | CONTEXT_ID_W'(i);
        end
      end
    end
  end

  // the lower selected bank takes issue slot 0
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      probe_slot[b] = lower;
      lower = lower || probe_valid[b];
    end
  end

  always_comb begin
    issued = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (probe_valid[b]) begin
        issued = issued | winner[b];
      end
    end
  end

endmodule
