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

  // Position 72 holds no bit, but a syndrome of 72 with odd parity still counts as corrected.
  assign single_error = parity & (syndrome <= 7'd72);
  assign double_error = (~parity & (syndrome != 7'd0)) | (parity & (syndrome > 7'd72));

endmodule
