// Reset synchronizer, asserted asynchronously and released on clk
module esp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  // These two flops stay out of the scan chains, because their clear is the raw port.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1_q <= 1'b0;
      reset_stage2_q <= 1'b0;
    end else begin
      reset_stage1_q <= 1'b1;
      reset_stage2_q <= reset_stage1_q;
    end
  end

  // Scan modes drive reset straight from the port
  assign rst_n_out = test_mode ? rst_n_in : reset_stage2_q;

endmodule
