// Index crossbar, one queue per partition behind the hash register
module esp_crossbar (
  input  logic         clk,
  input  logic         rst_n,

  // Hash register
  input  logic [3:0]   hash_valid,
  input  logic [127:0] hash_row,
  input  logic [7:0]   hash_stage,
  input  logic [11:0]  hash_count,
  input  logic [27:0]  hash_set0,
  input  logic [27:0]  hash_set1,
  output logic         room,

  // Clear markers
  input  logic         clear_request,
  output logic         clear_busy,

  // Index lanes, lane k for partition k
  output logic [3:0]   idx_valid,
  output logic [3:0]   idx_clear,
  output logic [127:0] idx_row,
  output logic [27:0]  idx_set0,
  output logic [27:0]  idx_set1,
  input  logic [3:0]   idx_credit,
  output logic         idle
);

  // Credit pulses arrive through the partitions' feedthroughs, so we take them
  // into flops before they reach the counters.
  logic [3:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'b0000;
    end else begin
      credit_q <= idx_credit;
    end
  end

  logic [3:0] queue_room;
  logic [3:0] queue_busy;
  logic [3:0] queue_idle;

  for (genvar stage = 0; stage < 4; stage++) begin : g_queue
    logic [3:0] push;

    for (genvar lane = 0; lane < 4; lane++) begin : g_push
      assign push[lane] = hash_valid[lane] & (hash_stage[2 * lane +: 2] == 2'(stage));
    end

    esp_index_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (push),
      .push_count    (hash_count[3 * stage +: 3]),
      .push_row      (hash_row),
      .push_set0     (hash_set0),
      .push_set1     (hash_set1),
      .room          (queue_room[stage]),
      .clear_request (clear_request),
      .clear_busy    (queue_busy[stage]),
      .lane_valid    (idx_valid[stage]),
      .lane_clear    (idx_clear[stage]),
      .lane_row      (idx_row[32 * stage +: 32]),
      .lane_set0     (idx_set0[7 * stage +: 7]),
      .lane_set1     (idx_set1[7 * stage +: 7]),
      .credit_return (credit_q[stage]),
      .idle          (queue_idle[stage])
    );
  end

  assign room       = &queue_room;
  assign clear_busy = |queue_busy;
  assign idle       = &queue_idle;

endmodule
