// Simulation model of the kit's fakeregfile_128x64 (two ports, bit write mask)
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // A plusarg naming this instance, or all, holds bit 0 of word 5 at 1, a cell
  // fault that BIST must report
  reg stuck;

  initial stuck = $test$plusargs("macro_fault=all") || $test$plusargs($sformatf("macro_fault=%m"));

  // A read and a write of one word at one edge return the old word. The read
  // word is held while ren_in is low, which the design assumes of the macro.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) |
                       {63'd0, stuck && waddr_in == 7'd5};
    end
  end

endmodule
