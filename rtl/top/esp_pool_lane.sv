// Pooling lane registers of one partition, placed in the south band.
// Row requests are paced one every four cycles and passed on as one-cycle
// pulses, retires are passed on the same way, and beats cross one register
// stage whose data flops sit behind a clock gate.
module esp_pool_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready_up,
  input  logic         port_rst_n,

  // Lane side
  input  logic         req_valid,
  output logic         req_ready,
  output logic [511:0] data,
  output logic [6:0]   data_slot,
  output logic         data_last,
  output logic [1:0]   data_err,
  output logic         data_valid,
  input  logic         data_ready,
  input  logic         retire_valid,
  input  logic [6:0]   retire_slot,
  output logic         retire_ready,

  // Partition side
  output logic         part_req_valid,
  input  logic         part_req_ready,
  input  logic [511:0] part_data,
  input  logic [6:0]   part_data_slot,
  input  logic         part_data_last,
  input  logic [1:0]   part_data_err,
  input  logic         part_data_valid,
  output logic         part_data_ready,
  output logic         part_retire_valid,
  output logic [6:0]   part_retire_slot,
  input  logic         part_retire_ready,

  // Port activity since reset, for the BIST refusal
  output logic         moved
);

  // Requests
  logic       req_ready_q;
  logic       req_pulse_q;
  logic [1:0] req_gap_q;
  logic       req_accept;

  assign req_accept = req_valid & req_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      req_pulse_q <= 1'b0;
      req_gap_q   <= 2'd0;
    end else begin
      req_ready_q <= ready_up & part_req_ready & ~req_accept & (req_gap_q == 2'd0);
      req_pulse_q <= req_accept;
      if (req_accept) begin
        req_gap_q <= 2'd2;
      end else if (req_gap_q != 2'd0) begin
        req_gap_q <= req_gap_q - 2'd1;
      end
    end
  end

  assign req_ready      = req_ready_q;
  assign part_req_valid = req_pulse_q;

  // Retires
  logic       retire_ready_q;
  logic       retire_pulse_q;
  logic [6:0] retire_slot_q;
  logic       retire_accept;

  assign retire_accept = retire_valid & retire_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_ready_q <= 1'b0;
      retire_pulse_q <= 1'b0;
    end else begin
      retire_ready_q <= ready_up & part_retire_ready;
      retire_pulse_q <= retire_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_accept) begin
      retire_slot_q <= retire_slot;
    end
  end

  assign retire_ready      = retire_ready_q;
  assign part_retire_valid = retire_pulse_q;
  assign part_retire_slot  = retire_slot_q;

  // Data register
  logic       data_valid_q;
  logic       data_load;
  logic       data_gated_clk;

  assign data_load       = ~data_valid_q | data_ready;
  assign part_data_ready = data_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else if (data_load) begin
      data_valid_q <= part_data_valid;
    end
  end

  esp_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_load & part_data_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    data      <= part_data;
    data_slot <= part_data_slot;
    data_last <= part_data_last;
    data_err  <= part_data_err;
  end

  assign data_valid = data_valid_q;

  // The BIST controller sits far from the lanes, so each lane keeps its own
  // flag and the controller reads a flop. The flag clears only with the
  // synchronized rst_n, because a valid raised while BIST holds the lane in
  // reset still counts.
  logic moved_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      moved_q <= 1'b0;
    end else if (req_valid || retire_valid || data_valid_q) begin
      moved_q <= 1'b1;
    end
  end

  assign moved = moved_q;

endmodule
