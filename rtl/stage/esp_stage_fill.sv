// Fill chain hop of the staging partition.
// Every beat on the chain is registered once and leaves from that register to
// the next partition. A beat whose ARID names this partition is taken when its
// slot has a fill pending, and otherwise dropped and counted. An error
// response poisons the slot when the beat is taken.
module esp_stage_fill #(
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_port,
  input  logic             scan_en,
  input  logic [1:0]       stage_id,

  input  logic             fill_in_valid,
  input  logic [8:0]       fill_in_id,
  input  logic [511:0]     fill_in_data,
  input  logic [63:0]      fill_in_check,
  input  logic [1:0]       fill_in_resp,
  input  logic             fill_in_last,

  output logic             fill_out_valid,
  output logic [8:0]       fill_out_id,
  output logic [511:0]     fill_out_data,
  output logic [63:0]      fill_out_check,
  output logic [1:0]       fill_out_resp,
  output logic             fill_out_last,

  input  logic [SLOTS-1:0] fill_pending,
  output logic             beat_valid,
  output logic [6:0]       beat_slot,
  output logic             beat_last,
  output logic             poison_valid,
  output logic [7:0]       drops
);

  logic         valid_q;
  logic [8:0]   id_q;
  logic [1:0]   resp_q;
  logic         last_q;
  logic [511:0] data_q;
  logic [63:0]  check_q;

  // Control fields on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      id_q    <= 9'd0;
      resp_q  <= 2'd0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= fill_in_valid;
      if (fill_in_valid) begin
        id_q   <= fill_in_id;
        resp_q <= fill_in_resp;
        last_q <= fill_in_last;
      end
    end
  end

  // Data fields load only with a beat
  logic data_clk;

  esp_clock_gate u_data_gate (
    .clk     (clk),
    .en      (fill_in_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q  <= fill_in_data;
    check_q <= fill_in_check;
  end

  assign fill_out_valid = valid_q & rst_n_port;
  assign fill_out_id    = id_q;
  assign fill_out_data  = data_q;
  assign fill_out_check = check_q;
  assign fill_out_resp  = resp_q;
  assign fill_out_last  = last_q;

  // Own beats
  logic         mine;
  logic [127:0] pending_all;
  logic         drop;
  logic [7:0]   drops_q;

  always_comb begin
    pending_all = '0;
    pending_all[SLOTS-1:0] = fill_pending;
  end

  assign mine         = valid_q & (id_q[8:7] == stage_id);
  assign beat_slot    = id_q[6:0];
  assign beat_last    = last_q;
  assign beat_valid   = mine & pending_all[beat_slot];
  assign poison_valid = beat_valid & resp_q[1];
  assign drop         = mine & ~pending_all[beat_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_q <= 8'd0;
    end else if (drop && drops_q != 8'd255) begin
      drops_q <= drops_q + 8'd1;
    end
  end

  assign drops = drops_q;

endmodule
