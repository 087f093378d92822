// (72,64) SEC-DED correction of one word from its registered syndrome
module esp_secded_correct
  import esp_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [6:0]  syndrome,
  input  logic        parity,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  for (genvar data_bit = 0; data_bit < 64; data_bit++) begin : g_flip
    localparam logic [6:0] POSITION = data_position(data_bit);
    assign corrected[data_bit] = data[data_bit] ^ (parity & (syndrome == POSITION));
  end

  // Positions above 71 hold no bit, so such a syndrome with odd parity is a multiple error.
  assign single_error = parity & (syndrome <= 7'd71);
  assign double_error = (~parity & (syndrome != 7'd0)) | (parity & (syndrome > 7'd71));

endmodule
