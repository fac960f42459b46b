module acl_secded_decode
  import acl_pkg::*;
(
  input  logic [ENTRY_W-1:0]      word,
  output logic [ENTRY_DATA_W-1:0] data,
  output logic                    corrected,
  output logic                    uncorrectable
);

  function automatic logic [ENTRY_DATA_W-1:0][6:0] data_positions();
    logic [ENTRY_DATA_W-1:0][6:0] positions;
    int                           index;
    index = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [ENTRY_DATA_W-1:0][6:0] POSITION = data_positions();

  logic [6:0] syndrome;
  logic       parity;

  // syndrome and overall parity
  always_comb begin
    syndrome = word[ENT_CHECK_LSB+:7];
    for (int i = 0; i < ENTRY_DATA_W; i++) begin
      for (int j = 0; j < 7; j++) begin
        if (POSITION[i][j]) begin
          syndrome[j] = syndrome[j] ^ word[i];
        end
      end
    end
  end

  assign parity = ^word;

  // single error correction
  always_comb begin
    for (int i = 0; i < ENTRY_DATA_W; i++) begin
      data[i] = word[i] ^ (parity && syndrome == POSITION[i]);
    end
  end

  assign corrected = parity;
  assign uncorrectable = !parity && syndrome != '0;

endmodule
