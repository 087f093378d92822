// Failure count and messages used by all testbench classes
`timescale 1ns / 1ps
class esp_log;
  static int errors = 0;
  static int error_limit = 25;
  static longint edge_number = 0;

  static function void fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL edge %0d: %s", edge_number, message);
  endfunction
endclass
