// Header CRC-8

module cre_crc8 (
  input  logic [55:0] data,
  output logic [7:0]  crc
);

  // Shift the header in most significant bit first, polynomial 8'h07
  function automatic logic [7:0] crc_of(input logic [55:0] value);
    logic [7:0] remainder;
    remainder = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      remainder = {remainder[6:0], 1'b0} ^ ((remainder[7] ^ value[i]) ? 8'h07 : 8'h00);
    end
    return remainder;
  endfunction

  assign crc = crc_of(data);

endmodule
