// Row delivery of the staging partition.
// A held row request starts a row when the head slot of the order queue is
// resident, at most once every four cycles and only when the output path has
// room for both beats. The two bank reads come back into a raw register with
// their syndromes, are corrected on the way into a two-entry output buffer,
// and a double error poisons the slot.
module esp_stage_read #(
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_port,
  input  logic             scan_en,

  // lane requests
  input  logic             request_valid,
  output logic [2:0]       requests_held,

  // order queue head and slot state
  input  logic             head_valid,
  input  logic [6:0]       head_slot,
  output logic             head_pop,
  input  logic [SLOTS-1:0] resident,
  input  logic [SLOTS-1:0] poisoned,
  input  logic             retire_taken,

  // banks
  output logic             read_request,
  output logic [6:0]       read_slot,
  output logic             read_beat,
  input  logic             read_go,
  input  logic [511:0]     read_data,
  input  logic [63:0]      read_check,

  // double error found
  output logic             poison_valid,
  output logic [6:0]       poison_slot,

  // output port
  output logic [511:0]     pool_data,
  output logic [6:0]       pool_data_slot,
  output logic             pool_data_last,
  output logic [1:0]       pool_data_err,
  output logic             pool_data_valid,
  input  logic             pool_data_ready
);

  // Held requests, at most four
  logic [2:0] requests_q;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_q <= 3'd0;
    end else begin
      requests_q <= requests_q + 3'(request_valid && requests_q != 3'd4) - 3'(start);
    end
  end

  assign requests_held = requests_q;

  // Rows delivered and not yet retired, at most 16
  logic [4:0] outstanding_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 5'd0;
    end else if (start && !(retire_taken && outstanding_q != 5'd0)) begin
      outstanding_q <= outstanding_q + 5'd1;
    end else if (!start && retire_taken && outstanding_q != 5'd0) begin
      outstanding_q <= outstanding_q - 5'd1;
    end
  end

  // Row pacing, one start every four cycles
  logic [1:0] since_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start_q <= 2'd3;
    end else if (start) begin
      since_start_q <= 2'd0;
    end else if (since_start_q != 2'd3) begin
      since_start_q <= since_start_q + 2'd1;
    end
  end

  // Beats in the path after the banks
  logic       bank_valid_q;
  logic       raw_valid_q;
  logic       out_valid_q;
  logic       spare_valid_q;
  logic [2:0] beats_held;

  assign beats_held = 3'(bank_valid_q) + 3'(raw_valid_q) + 3'(out_valid_q) + 3'(spare_valid_q);

  // Row sequencer
  logic [127:0] resident_all;
  logic [127:0] poisoned_all;
  logic         active_q;
  logic         beat_q;
  logic [6:0]   slot_q;
  logic         poison_q;

  always_comb begin
    resident_all = '0;
    poisoned_all = '0;
    resident_all[SLOTS-1:0] = resident;
    poisoned_all[SLOTS-1:0] = poisoned;
  end

  // The output path holds three beats (raw, output and spare), so a row may start while one is still held.
  assign start = ~active_q
               & (since_start_q == 2'd3)
               & (requests_q != 3'd0)
               & head_valid
               & resident_all[head_slot]
               & (outstanding_q != 5'd16)
               & (beats_held <= 3'd1);

  assign head_pop     = start;
  assign read_request = start | active_q;
  assign read_slot    = active_q ? slot_q : head_slot;
  assign read_beat    = active_q & beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      beat_q   <= 1'b0;
    end else if (read_go) begin
      active_q <= ~read_beat;
      beat_q   <= 1'b1;
    end else if (start) begin
      active_q <= 1'b1;
      beat_q   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_q   <= head_slot;
      poison_q <= poisoned_all[head_slot];
    end
  end

  // Bank read in flight
  logic       bank_beat_q;
  logic [6:0] bank_slot_q;
  logic       bank_poison_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_q <= 1'b0;
    end else begin
      bank_valid_q <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      bank_beat_q   <= read_beat;
      bank_slot_q   <= read_slot;
      bank_poison_q <= active_q ? poison_q : poisoned_all[head_slot];
    end
  end

  // Syndromes straight from the banks
  logic [6:0] syndrome [8];
  logic [7:0] parity;

  for (genvar word = 0; word < 8; word++) begin : g_syndrome
    esp_secded_syndrome u_syndrome (
      .data     (read_data[64*word +: 64]),
      .check    (read_check[8*word +: 8]),
      .syndrome (syndrome[word]),
      .parity   (parity[word])
    );
  end

  // Raw register, held while the output buffer is full
  logic         raw_advance;
  logic         raw_load;
  logic [511:0] raw_data_q;
  logic [6:0]   raw_syndrome_q [8];
  logic [7:0]   raw_parity_q;
  logic         raw_beat_q;
  logic [6:0]   raw_slot_q;
  logic         raw_poison_q;
  logic         output_full;

  assign output_full = out_valid_q & spare_valid_q;
  assign raw_advance = raw_valid_q & ~output_full;
  assign raw_load    = bank_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid_q <= 1'b0;
    end else begin
      raw_valid_q <= raw_load | (raw_valid_q & ~raw_advance);
    end
  end

  logic raw_clk;

  esp_clock_gate u_raw_gate (
    .clk     (clk),
    .en      (raw_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data_q     <= read_data;
    raw_syndrome_q <= syndrome;
    raw_parity_q   <= parity;
    raw_beat_q     <= bank_beat_q;
    raw_slot_q     <= bank_slot_q;
    raw_poison_q   <= bank_poison_q;
  end

  // Correction
  logic [511:0] corrected;
  logic [7:0]   single_error;
  logic [7:0]   double_error;
  logic         beat_double;
  logic         beat_bad;
  logic [511:0] beat_data;
  logic [1:0]   beat_err;

  for (genvar word = 0; word < 8; word++) begin : g_correct
    esp_secded_correct u_correct (
      .data         (raw_data_q[64*word +: 64]),
      .syndrome     (raw_syndrome_q[word]),
      .parity       (raw_parity_q[word]),
      .corrected    (corrected[64*word +: 64]),
      .single_error (single_error[word]),
      .double_error (double_error[word])
    );
  end

  assign beat_double = |double_error;
  assign beat_bad    = beat_double | raw_poison_q;
  assign beat_data   = beat_bad ? raw_data_q : corrected;
  assign beat_err    = beat_bad ? 2'd2 : {1'b0, |single_error};

  assign poison_valid = raw_advance & beat_double;
  assign poison_slot  = raw_slot_q;

  // Two-entry output buffer, the output register first
  logic         take;
  logic         out_load;
  logic         spare_load;
  logic [511:0] out_data_q;
  logic [6:0]   out_slot_q;
  logic         out_last_q;
  logic [1:0]   out_err_q;
  logic [511:0] spare_data_q;
  logic [6:0]   spare_slot_q;
  logic         spare_last_q;
  logic [1:0]   spare_err_q;

  assign take       = out_valid_q & pool_data_ready;
  assign out_load   = (~out_valid_q | take) & (spare_valid_q | raw_advance);
  assign spare_load = raw_advance & ((out_valid_q & ~take) | spare_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      out_valid_q   <= out_load | (out_valid_q & ~take);
      spare_valid_q <= spare_load | (spare_valid_q & ~out_load);
    end
  end

  logic out_clk;
  logic spare_clk;

  esp_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  esp_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_slot_q <= 7'd0;
      out_last_q <= 1'b0;
      out_err_q  <= 2'd0;
    end else if (spare_valid_q) begin
      out_slot_q <= spare_slot_q;
      out_last_q <= spare_last_q;
      out_err_q  <= spare_err_q;
    end else begin
      out_slot_q <= raw_slot_q;
      out_last_q <= raw_beat_q;
      out_err_q  <= beat_err;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data_q <= spare_valid_q ? spare_data_q : beat_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= beat_data;
    spare_slot_q <= raw_slot_q;
    spare_last_q <= raw_beat_q;
    spare_err_q  <= beat_err;
  end

  assign pool_data       = out_data_q;
  assign pool_data_slot  = out_slot_q;
  assign pool_data_last  = out_last_q;
  assign pool_data_err   = out_err_q;
  assign pool_data_valid = out_valid_q & rst_n_port;

endmodule
