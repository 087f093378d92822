// Crossbar queue of one partition. Up to four hashed indices are written a
// cycle behind the entries that stay, and the head entry drives the
// partition's index lane directly from its flops. An index or a clear marker
// goes out only with a lane credit, and the partition returns one credit pulse
// per lane transfer. The queue reports room while a full group of four would
// still fit after this cycle's writes.
module esp_index_queue #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // Hashed indices bound for this partition
  input  logic [3:0]   push,
  input  logic [2:0]   push_count,
  input  logic [127:0] push_row,
  input  logic [27:0]  push_set0,
  input  logic [27:0]  push_set1,
  output logic         room,

  // Directory clear marker
  input  logic         clear_request,
  output logic         clear_busy,

  // Index lane
  output logic         lane_valid,
  output logic         lane_clear,
  output logic [31:0]  lane_row,
  output logic [6:0]   lane_set0,
  output logic [6:0]   lane_set1,
  input  logic         credit_return,
  output logic         idle
);

  localparam int CREDITS = 4;

  typedef struct packed {
    logic [31:0] row;
    logic [6:0]  set0;
    logic [6:0]  set1;
  } entry_t;

  entry_t     entry_q [DEPTH];
  entry_t     entry_d [DEPTH];
  logic [2:0] count_q;
  logic [2:0] count_d;
  logic [2:0] credits_q;
  logic       marker_q;

  // Lane. Each transfer is decided a cycle ahead, so the lane leaves from
  // flops and reaches the far partition within the cycle.
  logic       send_q;
  logic       clear_q;
  logic       pop;

  assign pop        = send_q & ~clear_q;
  assign lane_valid = send_q;
  assign lane_clear = clear_q;
  assign lane_row   = entry_q[0].row;
  assign lane_set0  = entry_q[0].set0;
  assign lane_set1  = entry_q[0].set1;

  // Write positions behind the entries that stay
  logic [2:0] base;
  logic [2:0] rank [4];

  assign base    = count_q - {2'd0, pop};
  assign rank[0] = 3'd0;
  assign rank[1] = {2'd0, push[0]};
  assign rank[2] = rank[1] + {2'd0, push[1]};
  assign rank[3] = rank[2] + {2'd0, push[2]};
  assign count_d = base + push_count;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (3'(slot) < base) begin
        entry_d[slot] = (pop && slot + 1 < DEPTH) ? entry_q[(slot + 1) % DEPTH] : entry_q[slot];
      end else begin
        entry_d[slot] = entry_q[slot];
        for (int lane = 0; lane < 4; lane++) begin
          if (push[lane] && base + rank[lane] == 3'(slot)) begin
            entry_d[slot] = '{
              row:  push_row[32 * lane +: 32],
              set0: push_set0[7 * lane +: 7],
              set1: push_set1[7 * lane +: 7]
            };
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      entry_q[slot] <= entry_d[slot];
    end
  end

  // Next transfer. A clear marker is a lane transfer with clear set, and it
  // takes a credit like an index. It only leaves an empty queue.
  logic [2:0] credits_d;
  logic       marker_d;
  logic       clear_d;
  logic       send_d;

  assign credits_d = credits_q - {2'd0, send_q} + {2'd0, credit_return};
  assign marker_d  = clear_request | (marker_q & ~clear_q);
  assign clear_d   = marker_d & (count_d == 3'd0) & (credits_d != 3'd0);
  assign send_d    = ((count_d != 3'd0) | clear_d) & (credits_d != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q   <= 3'd0;
      credits_q <= 3'(CREDITS);
      marker_q  <= 1'b0;
      send_q    <= 1'b0;
      clear_q   <= 1'b0;
    end else begin
      count_q   <= count_d;
      credits_q <= credits_d;
      marker_q  <= marker_d;
      send_q    <= send_d;
      clear_q   <= clear_d;
    end
  end

  // Room for a whole group at the next edge
  logic [3:0] filled;

  assign filled     = {1'b0, count_q} + {1'b0, push_count};
  assign room       = pop ? (filled <= 4'(DEPTH - 3)) : (filled <= 4'(DEPTH - 4));
  assign clear_busy = marker_q;
  assign idle       = (count_q == 3'd0) & (credits_q == 3'(CREDITS)) & ~marker_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_d <= 3'(DEPTH));
      assert (push_count == 3'(rank[3] + {2'd0, push[3]}));
      assert (!(credit_return && credits_q == 3'(CREDITS)));
    end
  end

endmodule
