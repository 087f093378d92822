// (72,64) SEC-DED syndrome and overall parity of one stored word
module esp_secded_syndrome
  import esp_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [6:0]  syndrome,
  output logic        parity
);

  function automatic logic [63:0] check_mask(input logic [2:0] check_bit);
    logic [63:0] mask;
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      mask[data_bit] = data_position(data_bit)[check_bit];
    end
    return mask;
  endfunction

  for (genvar check_bit = 0; check_bit < 7; check_bit++) begin : g_syndrome
    localparam logic [63:0] MASK = check_mask(3'(check_bit));
    assign syndrome[check_bit] = check[check_bit] ^ (^(data & MASK));
  end

  assign parity = (^data) ^ (^check);

endmodule
