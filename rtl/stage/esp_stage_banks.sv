// Staging banks of the partition and their schedule.
// Four 256x128 data banks and one 256x64 check bank run in lockstep, so a bank
// row is one 576-bit beat at address {slot, beat}. Reads go first. A fill beat
// that meets a read waits in a one-beat buffer, and a read waits one cycle
// only when the buffer is full and another beat arrives, so no beat is lost.
module esp_stage_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_port,
  input  logic         scan_en,

  // read request of the delivery sequencer
  input  logic         read_request,
  input  logic [6:0]   read_slot,
  input  logic         read_beat,
  output logic         read_go,
  output logic [511:0] read_data,
  output logic [63:0]  read_check,

  // fill beat taken from the chain register
  input  logic         beat_valid,
  input  logic [6:0]   beat_slot,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_check,
  output logic         write_valid,
  output logic [6:0]   write_slot,

  // BIST, way order data 0 to 3 then check
  input  logic         bist_run,
  input  logic         bist_step,
  input  logic [2:0]   bist_elem,
  output logic [4:0]   bist_done,
  output logic [4:0]   bist_pass
);

  // Fill buffer
  logic         buffer_valid_q;
  logic [6:0]   buffer_slot_q;
  logic         buffer_last_q;
  logic [511:0] buffer_data_q;
  logic [63:0]  buffer_check_q;
  logic         buffer_load;
  logic         write_buffer;
  logic         write_beat;

  assign read_go      = read_request & ~(buffer_valid_q & beat_valid);
  assign write_buffer = ~read_go & buffer_valid_q;
  assign write_beat   = ~read_go & ~buffer_valid_q & beat_valid;
  assign buffer_load  = beat_valid & (read_go | buffer_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
    end else begin
      buffer_valid_q <= (buffer_valid_q & read_go) | buffer_load;
    end
  end

  logic buffer_clk;

  esp_clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (buffer_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_slot_q  <= beat_slot;
    buffer_last_q  <= beat_last;
    buffer_data_q  <= beat_data;
    buffer_check_q <= beat_check;
  end

  // Bank command
  logic         bank_en;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [511:0] bank_wdata;
  logic [63:0]  bank_wcheck;

  assign write_valid = write_buffer | write_beat;
  assign write_slot  = write_buffer ? buffer_slot_q : beat_slot;
  assign bank_en     = read_go | write_valid;
  assign bank_we     = ~read_go;
  assign bank_addr   = read_go ? {read_slot, read_beat} : (write_buffer ? {buffer_slot_q, buffer_last_q} : {beat_slot, beat_last});
  assign bank_wdata  = write_buffer ? buffer_data_q : beat_data;
  assign bank_wcheck = write_buffer ? buffer_check_q : beat_check;

  // Five macros in lockstep
  for (genvar bank = 0; bank < 4; bank++) begin : g_data
    esp_ram_256 #(
      .WIDTH (128)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n_port),
      .en        (bank_en),
      .we        (bank_we),
      .addr      (bank_addr),
      .wdata     (bank_wdata[128*bank +: 128]),
      .rdata     (read_data[128*bank +: 128]),
      .scan_en   (scan_en),
      .bist_run  (bist_run),
      .bist_step (bist_step),
      .bist_elem (bist_elem),
      .bist_done (bist_done[bank]),
      .bist_pass (bist_pass[bank])
    );
  end

  esp_ram_256 #(
    .WIDTH (64)
  ) u_check (
    .clk       (clk),
    .rst_n     (rst_n_port),
    .en        (bank_en),
    .we        (bank_we),
    .addr      (bank_addr),
    .wdata     (bank_wcheck),
    .rdata     (read_check),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .bist_step (bist_step),
    .bist_elem (bist_elem),
    .bist_done (bist_done[4]),
    .bist_pass (bist_pass[4])
  );

endmodule
