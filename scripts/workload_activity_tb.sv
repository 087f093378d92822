// Flops of the flat top that change at each rising edge of clk, around the top-level bench
`timescale 1ns/1ps

module workload_activity_tb;

  esp_tb bench ();

  function automatic logic [1023:0] random_bits(inout integer seed);
    for (int i = 0; i < 32; i++)
      random_bits[32 * i +: 32] = $random(seed);
  endfunction

  `include "workload_flops.svh"

  logic [FLOPS-1:0] previous;
  logic [FLOPS-1:0] changed;
  longint edge_count = 0;
  longint unknown_edge = -1;
  integer start_seed = 1;
  realtime edge_ns;

  initial begin
    $display("activity_flops %0d %0d %0d %0d %0d %0d %0d %0d", $countones(CLOCKED), $countones(SCAN),
             $countones(TOP), $countones(U_STAGE0), $countones(U_STAGE1), $countones(U_STAGE2),
             $countones(U_STAGE3), $countones(OTHER_CLOCK));
    check_widths();
    previous = 'x;
    void'($value$plusargs("activity_unknown_edge=%d", unknown_edge));

    // Every flop and macro word starts at a random value, as in a chip, unless the run asks for
    // unknowns. The seed is the monitor's own, so the bench draws the same traffic either way.
    if ($test$plusargs("activity_unknown_start")) begin
      $display("activity_start unknown");
    end else begin
      void'($value$plusargs("activity_seed=%d", start_seed));
      $display("activity_start random %0d", start_seed);
      random_start(start_seed);
    end
  end

  // The power-on reset ends here. Its first edges take every flop from its start to its reset
  // value, which says more about the start than about the workload.
  always @(posedge bench.rst_n)
    if (edge_count > 0)
      $display("activity_reset_release %0d", edge_count);

  // Each sample is taken half a period after its edge, when every flop has passed its
  // clock-to-output delay and the next edge is still ahead. Unknown bits count as unchanged.
  always @(posedge bench.clk) begin
    edge_count++;
    edge_ns = $realtime;
    #(bench.period_ns / 2.0);
    changed = state ^ previous;
    $display("activity %0d %.3f %0d %0d %0d %0d %0d %0d %0d %0d %0d", edge_count, edge_ns,
             $countones(changed & CLOCKED), $countones(changed & SCAN), $countones(changed & TOP),
             $countones(changed & U_STAGE0), $countones(changed & U_STAGE1),
             $countones(changed & U_STAGE2), $countones(changed & U_STAGE3),
             $countones(changed & OTHER_CLOCK), $countbits(state & CLOCKED, 1'bx, 1'bz));
    if (edge_count == unknown_edge)
      for (int i = 0; i < FLOPS; i++)
        if (CLOCKED[i] && $isunknown(state[i]))
          $display("activity_unknown %0d", i);
    previous = state;
  end

endmodule
