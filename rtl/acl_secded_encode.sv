module acl_secded_encode
  import acl_pkg::*;
(
  input  logic [ENTRY_DATA_W-1:0] data,
  output logic [ENTRY_W-1:0]      word
);

  // data bit i sits at the i-th hamming position that is not a power of two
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

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < ENTRY_DATA_W; i++) begin
      for (int j = 0; j < 7; j++) begin
        if (POSITION[i][j]) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
  end

  assign word = {^{check, data}, check, data};

endmodule
