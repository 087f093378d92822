// Integrated clock gate of the kit
module esp_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  // Keep the clock running during reset so that registers behind the gate are reset.
  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
