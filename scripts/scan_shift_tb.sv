// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  // Run length and snapshots
  localparam int MARGIN = 64;
  localparam int SNAPSHOTS [4] = '{0, 13, 37, MARGIN - 1};

  // Ports and clock
  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] scan_ret_out;

  always #5 clk = ~clk;

  // Top or partition
`ifdef LEVEL_TOP
  esp_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  assign scan_ret_out = '0;
`else
  // The return lane is driven with the chain's input too and checked as a plain feedthrough.
  esp_stage dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_ret_in  (scan_in),
    .scan_ret_out (scan_ret_out)
  );
`endif

  // Chain constants and taps
  `include "scan_chains.svh"

  // Streams and counts
  int unsigned seed;
  int longest;
  bit stream [8][$];
  int errors = 0;
  int compared [8];
  int cells_compared [8];

  // Shift and compare
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    foreach (LENGTH[k]) if (LENGTH[k] > longest) longest = LENGTH[k];

    // Inputs change on falling edges
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge clk);
      #1;
      for (int k = 0; k < 8; k++) begin
        // The chain's output one length after each bit went in is read in the low phase, where the
        // last lockup latch is open.
        if (stream[k].size() >= LENGTH[k]) begin
          bit expected;
          expected = stream[k][stream[k].size() - LENGTH[k]] ^ INVERTED[k];
          if (scan_out[k] !== expected) begin
            if (errors < 20)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            errors++;
          end
          compared[k]++;
        end
`ifndef LEVEL_TOP
        if (scan_ret_out[k] !== (scan_in[k] ^ RETURN_INVERTED[k])) begin
          if (errors < 20) $display("return lane %0d cycle %0d: %b for %b", k, cycle, scan_ret_out[k], scan_in[k]);
          errors++;
        end
`endif
      end

      // Cell states once every chain is full. A flop's QN shows the complement of its bit, and a
      // lockup latch, open in this phase, shows the bit of the flop before it.
      if ((cycle - longest) inside {SNAPSHOTS}) begin
        for (int index = 0; index < CELLS; index++) begin
          int k;
          bit expected;
          k = CELL_CHAIN[index];
          expected = stream[k][stream[k].size() - 1 - CELL_POSITION[index]] ^ CELL_PARITY[index] ^ !CELL_LATCH[index];
          if (cell_out[index] !== expected) begin
            if (errors < 20)
              $display("chain %0d cycle %0d: cell %0d at position %0d shows %b, expected %b", k, cycle, index,
                       CELL_POSITION[index], cell_out[index], expected);
            errors++;
          end
          cells_compared[k]++;
        end
      end

      // Next input bits
      for (int k = 0; k < 8; k++) begin
        bit value;
        value = $urandom(seed + 8 * cycle + k) & 1;
        scan_in[k] = value;
        stream[k].push_back(value);
      end
    end

    // Per-chain summary
    for (int k = 0; k < 8; k++) begin
      if (compared[k] < MARGIN / 2 || cells_compared[k] < LENGTH[k]) begin
        $display("chain %0d: only %0d bits and %0d cell states compared", k, compared[k], cells_compared[k]);
        errors++;
      end
      $display("chain %0d: %0d flops, %0d bits compared at scan_out, %0d cell states compared", k, LENGTH[k],
               compared[k], cells_compared[k]);
    end
    if (errors) $error("scan shift: %0d mismatches", errors);
    else $display("PASS: every chain shifts its stream through");
    $finish;
  end

endmodule
