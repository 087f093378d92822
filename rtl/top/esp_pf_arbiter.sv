// Prefetch arbiter. Each prefetch lane has an arrival register and a
// four-entry queue, which together hold the lane's four credits, and a
// round-robin pick over the lane heads pops one prefetch a cycle into the read
// address register, or into a skid register while that is held. The address is
// the table base plus the row times 128, and each pop returns a lane credit.
module esp_pf_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // Prefetch lanes, lane k from partition k
  input  logic [3:0]   pf_valid,
  input  logic [127:0] pf_row,
  input  logic [27:0]  pf_slot,
  output logic [3:0]   pf_credit,

  // Read address channel
  input  logic [40:0]  table_base,
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [8:0]   ar_id,
  output logic [47:0]  ar_addr,
  output logic         idle
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [31:0] row;
    logic [6:0]  slot;
  } entry_t;

  entry_t     entry_q [4][DEPTH];
  logic [2:0] count_q [4];
  entry_t     head [4];
  logic [3:0] request;
  logic [3:0] grant;
  logic [3:0] pop;
  logic       ar_valid_q;
  logic       skid_valid_q;
  logic       pick;

  // The queues pop whenever the skid register is free, so arready only
  // reaches the enables of the two output registers.
  assign pick = (|request) & ~skid_valid_q;

  // Lane queues. A prefetch arrives late through the partitions'
  // feedthroughs, so it lands in an arrival register with no logic in front.
  // From there it is picked at once when its queue is empty, or else joins
  // the queue.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       arrival_valid_q;
    entry_t     arrival_q;
    logic       queued;
    logic       pop_queue;
    logic       write;
    logic [2:0] base;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_valid_q <= 1'b0;
      end else begin
        arrival_valid_q <= pf_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      arrival_q <= '{row: pf_row[32 * lane +: 32], slot: pf_slot[7 * lane +: 7]};
    end

    assign queued        = count_q[lane] != 3'd0;
    assign head[lane]    = queued ? entry_q[lane][0] : arrival_q;
    assign request[lane] = queued | arrival_valid_q;
    assign pop[lane]     = grant[lane] & ~skid_valid_q;
    assign pop_queue     = pop[lane] & queued;
    assign write         = arrival_valid_q & (queued | ~pop[lane]);
    assign base          = count_q[lane] - {2'd0, pop_queue};

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (write && base == 3'(slot)) begin
          entry_q[lane][slot] <= arrival_q;
        end else if (pop_queue && slot + 1 < DEPTH) begin
          entry_q[lane][slot] <= entry_q[lane][(slot + 1) % DEPTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[lane] <= 3'd0;
      end else begin
        count_q[lane] <= base + {2'd0, write};
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write && base == 3'(DEPTH)));
      end
    end
  end

  // Round robin, starting at the lane after the last grant
  logic [1:0] first_q;

  always_comb begin
    grant = 4'b0000;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[2'(first_q + 2'(offset))]) begin
        grant = 4'b0000;
        grant[2'(first_q + 2'(offset))] = 1'b1;
      end
    end
  end

  // Granted head and its address
  entry_t      chosen;
  logic [1:0]  chosen_lane;

  always_comb begin
    chosen      = '0;
    chosen_lane = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane]) begin
        chosen      = head[lane];
        chosen_lane = 2'(lane);
      end
    end
  end

  logic [8:0]  pick_id;
  logic [40:0] pick_row_addr;

  assign pick_id       = {chosen_lane, chosen.slot};
  assign pick_row_addr = table_base + {9'd0, chosen.row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 2'd0;
    end else if (pick) begin
      first_q <= chosen_lane + 2'd1;
    end
  end

  // Address and skid registers
  logic        ar_load;
  logic [8:0]  ar_id_q;
  logic [40:0] ar_row_addr_q;
  logic [8:0]  skid_id_q;
  logic [40:0] skid_row_addr_q;

  assign ar_load = ~ar_valid_q | ar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q   <= skid_valid_q | pick;
      skid_valid_q <= 1'b0;
    end else if (pick) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_id_q       <= skid_valid_q ? skid_id_q : pick_id;
      ar_row_addr_q <= skid_valid_q ? skid_row_addr_q : pick_row_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_load && pick) begin
      skid_id_q       <= pick_id;
      skid_row_addr_q <= pick_row_addr;
    end
  end

  // Credit pulses leave from flops
  logic [3:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'b0000;
    end else begin
      credit_q <= pop;
    end
  end

  assign pf_credit = credit_q;
  assign ar_valid  = ar_valid_q;
  assign ar_id     = ar_id_q;
  assign ar_addr   = {ar_row_addr_q, 7'd0};

  assign idle = ~(|request) & ~ar_valid_q & ~skid_valid_q;

endmodule
