// Bit placement of the (72,64) SEC-DED code
package esp_secded_pkg;

  // Hamming position (1 to 71) of data bit i, skipping the check positions 1, 2, 4 ... 64
  function automatic logic [6:0] data_position(input int data_bit);
    int position;
    int placed;
    position = 0;
    placed = -1;
    while (placed < data_bit) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        placed = placed + 1;
      end
    end
    return 7'(position);
  endfunction

endpackage
