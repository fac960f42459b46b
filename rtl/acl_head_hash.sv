module acl_head_hash
  import acl_pkg::*;
(
  input  logic [31:0] source,
  input  logic [31:0] destination,
  output logic [63:0] screen_address,
  output logic [15:0] destination_select
);

  // remainder of x^exponent modulo the crc polynomial
  function automatic logic [31:0] power_of_x(input int exponent);
    logic [31:0] remainder;
    remainder = 32'h1;
    for (int i = 0; i < exponent; i++) begin
      remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? CRC_POLY : 32'h0);
    end
    return remainder;
  endfunction

  // address bits that feed crc bit, for a message bit offset
  function automatic logic [31:0] crc_row(input int offset, input logic [4:0] crc_bit);
    logic [31:0] row;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = power_of_x(offset + i);
      row[i] = column[crc_bit];
    end
    return row;
  endfunction

  // The message is {source, destination} followed by the 32 zero bits of the
  // remainder, so source bit i stands at x^(64+i) and destination bit i at x^(32+i).
  for (genvar c = 0; c < 8; c++) begin : g_class
    for (genvar j = 0; j < 8; j++) begin : g_source_bit
      localparam logic [31:0] ROW = crc_row(64, 5'(24 + j)) & class_mask(3'(c));
      assign screen_address[8*c+j] = ^(source & ROW);
    end

    for (genvar j = 0; j < 2; j++) begin : g_destination_bit
      localparam logic [31:0] ROW = crc_row(32, 5'(30 + j)) & class_mask(3'(c));
      assign destination_select[2*c+j] = ^(destination & ROW);
    end
  end

endmodule
