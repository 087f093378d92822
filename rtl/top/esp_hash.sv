// Index hash h = H x over GF(2), as XOR trees of constant circulant blocks.
// H is two rows of four 8x8 circulant blocks, each the sum of two cyclic
// shifts, except blocks (0, 0) and (1, 1), which take a third shift so that H
// has full rank. Every hash bit is the XOR of nine index bits. The
// construction follows "A Hardwired QC-LDPC Encoder Generator", Section III
// (multiplication by constant matrices in GF(2)).
module esp_hash (
  input  logic [31:0] index,
  output logic [15:0] hash
);

  // Output bit i of a shift by s takes input bit (i + s) mod 8
  function automatic logic [7:0] shift_byte(input logic [7:0] value, input logic [2:0] amount);
    logic [15:0] doubled;
    doubled = {value, value};
    return doubled[{1'b0, amount} +: 8];
  endfunction

  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;

  assign byte0 = index[7:0];
  assign byte1 = index[15:8];
  assign byte2 = index[23:16];
  assign byte3 = index[31:24];

  // Block row 0, hash bits 7:0
  logic [7:0] block_00;
  logic [7:0] block_01;
  logic [7:0] block_02;
  logic [7:0] block_03;

  assign block_00 = shift_byte(byte0, 3'd0) ^ shift_byte(byte0, 3'd3) ^ shift_byte(byte0, 3'd6);
  assign block_01 = shift_byte(byte1, 3'd1) ^ shift_byte(byte1, 3'd5);
  assign block_02 = shift_byte(byte2, 3'd2) ^ shift_byte(byte2, 3'd7);
  assign block_03 = shift_byte(byte3, 3'd4) ^ shift_byte(byte3, 3'd6);

  // Block row 1, hash bits 15:8
  logic [7:0] block_10;
  logic [7:0] block_11;
  logic [7:0] block_12;
  logic [7:0] block_13;

  assign block_10 = shift_byte(byte0, 3'd1) ^ shift_byte(byte0, 3'd6);
  assign block_11 = shift_byte(byte1, 3'd0) ^ shift_byte(byte1, 3'd2) ^ shift_byte(byte1, 3'd5);
  assign block_12 = shift_byte(byte2, 3'd3) ^ shift_byte(byte2, 3'd5);
  assign block_13 = shift_byte(byte3, 3'd4) ^ shift_byte(byte3, 3'd7);

  assign hash[7:0]  = block_00 ^ block_01 ^ block_02 ^ block_03;
  assign hash[15:8] = block_10 ^ block_11 ^ block_12 ^ block_13;

endmodule
