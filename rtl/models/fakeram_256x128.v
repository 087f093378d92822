// Simulation model of the kit's fakeram_256x128 (single port, writes replace the word)
module fakeram_256x128 (
  input                clk,
  input                ce_in,
  input                we_in,
  input      [7:0]     addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // A plusarg naming this instance, or all, holds bit 0 of word 5 at 1, a cell
  // fault that BIST must report
  reg stuck;

  initial stuck = $test$plusargs("macro_fault=all") || $test$plusargs($sformatf("macro_fault=%m"));

  // The read output holds through write cycles and idle cycles.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | {{127{1'b0}}, stuck && addr_in == 8'd5};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
