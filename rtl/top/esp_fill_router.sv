// Fill router. Read beats are taken into a two-entry buffer behind clock
// gates, and one beat a cycle leaves for the fill chain, the older first
// unless its partition has had two beats in the last three cycles. A beat for
// another partition may then pass it, so at most two beats for one partition
// enter the chain in any four cycles. The registered ready stays up while at
// least one entry will be free.
module esp_fill_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read data channel
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [8:0]   r_id,
  input  logic [511:0] r_data,
  input  logic [63:0]  r_check,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  // Fill chain into the first partition
  output logic         fill_valid,
  output logic [8:0]   fill_id,
  output logic [511:0] fill_data,
  output logic [63:0]  fill_check,
  output logic [1:0]   fill_resp,
  output logic         fill_last
);

  typedef struct packed {
    logic [8:0]   id;
    logic [1:0]   resp;
    logic         last;
    logic [63:0]  check;
    logic [511:0] data;
  } beat_t;

  logic         ready_q;
  logic         arrive;
  logic [1:0]   valid_q;
  logic         older_q;
  logic         target;
  logic [1:0]   write;
  beat_t        incoming;
  beat_t        entry [2];

  assign arrive   = r_valid & ready_q;
  assign target   = valid_q[0];
  assign write[0] = arrive & ~target;
  assign write[1] = arrive & target;
  assign incoming = '{id: r_id, resp: r_resp, last: r_last, check: r_check, data: r_data};

  // Buffer entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic gated_clk;

    esp_clock_gate u_gate (
      .clk     (clk),
      .en      (write[slot]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    beat_t stored_q;

    always_ff @(posedge gated_clk) begin
      stored_q <= incoming;
    end

    assign entry[slot] = stored_q;
  end

  // Pick. A partition may take a beat next cycle unless two of the beats sent
  // in this cycle and the two before were its own. That is kept in flops, so
  // the wide output mux is selected early.
  logic [3:0]   allowed_q;
  logic [1:0]   sent_q;
  logic [1:0]   sent_stage_q [2];
  logic [1:0]   candidate;
  logic         pick;
  logic         send;
  logic [1:0]   send_stage;
  logic [3:0]   allowed_d;

  for (genvar slot = 0; slot < 2; slot++) begin : g_candidate
    assign candidate[slot] = valid_q[slot] & allowed_q[entry[slot].id[8:7]];
  end

  assign pick       = candidate[older_q] ? older_q : ~older_q;
  assign send       = candidate[pick];
  assign send_stage = entry[pick].id[8:7];

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      logic [1:0] recent;
      recent = {1'b0, send && send_stage == 2'(stage)}
             + {1'b0, sent_q[0] && sent_stage_q[0] == 2'(stage)}
             + {1'b0, sent_q[1] && sent_stage_q[1] == 2'(stage)};
      allowed_d[stage] = recent < 2'd2;
    end
  end

  // Occupancy, age and ready
  logic [1:0]   valid_d;
  logic [1:0]   occupancy_d;

  always_comb begin
    valid_d = valid_q;
    if (send) begin
      valid_d[pick] = 1'b0;
    end
    valid_d = valid_d | write;
  end

  assign occupancy_d = {1'b0, valid_d[0]} + {1'b0, valid_d[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 2'b00;
      older_q      <= 1'b0;
      ready_q      <= 1'b0;
      allowed_q    <= 4'b1111;
      sent_q       <= 2'b00;
      sent_stage_q <= '{default: 2'd0};
    end else begin
      valid_q <= valid_d;
      if (arrive) begin
        older_q <= ~target;
      end
      ready_q         <= occupancy_d < 2'd2;
      allowed_q       <= allowed_d;
      sent_q          <= {sent_q[0], send};
      sent_stage_q[1] <= sent_stage_q[0];
      sent_stage_q[0] <= send_stage;
    end
  end

  assign r_ready    = ready_q;
  assign fill_valid = send;
  assign fill_id    = entry[pick].id;
  assign fill_data  = entry[pick].data;
  assign fill_check = entry[pick].check;
  assign fill_resp  = entry[pick].resp;
  assign fill_last  = entry[pick].last;

  always_ff @(posedge clk) begin
    if (rst_n && arrive) begin
      assert (!(&valid_q));
    end
  end

endmodule
