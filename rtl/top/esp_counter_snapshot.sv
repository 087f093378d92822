// Snapshot of the drop counts for the TAP. The TAP asks for one by toggling
// its request, which reaches clk through a two-stage synchronizer. When the
// request differs from the acknowledge, the counts are copied in one cycle and
// the acknowledge toggles in the next, so the TAP sees the answer only once the
// snapshot is stable. The handshake belongs to the TAP: trst_n clears the
// acknowledge, and rst_n only holds off loads until the core is released.
module esp_counter_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic [63:0] counts,
  input  logic        request,
  output logic        acknowledge,
  output logic [63:0] snapshot
);

  // Request from tck. The synchronizer has no reset, so that rst_n cannot
  // make an outstanding request look answered; it follows the request within
  // two edges.
  logic request_seen;

  esp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Load, then answer
  logic load;
  logic load_q;
  logic ack_q;

  assign load = (request_seen != ack_q) & ~load_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load;
    end
  end

  // A load cut short by rst_n is not answered, so the request stays
  // outstanding and is answered after the release with the counts after reset.
  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n) begin
      ack_q <= 1'b0;
    end else if (load_q && rst_n) begin
      ack_q <= ~ack_q;
    end
  end

  assign acknowledge = ack_q;

  // The snapshot has no reset, so that a fall of rst_n never changes bits
  // that the TAP may be capturing. It changes only at a load, which the
  // acknowledge announces a cycle later.
  logic [63:0] snapshot_q;

  always_ff @(posedge clk) begin
    if (load) begin
      snapshot_q <= counts;
    end
  end

  assign snapshot = snapshot_q;

endmodule
