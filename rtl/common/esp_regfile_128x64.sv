// Two-port 128x64 register file with its March C- collar
module esp_regfile_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        scan_en,
  input  logic        bist_run,
  input  logic        bist_step,
  input  logic [2:0]  bist_elem,
  output logic        bist_done,
  output logic        bist_pass
);

  logic [6:0]  test_addr;
  logic        test_read;
  logic        test_write;
  logic [63:0] test_wdata;

  esp_bist_collar #(
    .DEPTH (128),
    .AW    (7),
    .DW    (64)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_run   (bist_run),
    .bist_step  (bist_step),
    .bist_elem  (bist_elem),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .test_addr  (test_addr),
    .test_read  (test_read),
    .test_write (test_write),
    .test_wdata (test_wdata),
    .test_rdata (rd_data)
  );

  // Macro inputs, collar first, enables off in scan shift
  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  assign macro_ren   = (bist_run ? test_read : rd_en) & ~scan_en;
  assign macro_wen   = (bist_run ? test_write : wr_en) & ~scan_en;
  assign macro_raddr = bist_run ? test_addr : rd_addr;
  assign macro_waddr = bist_run ? test_addr : wr_addr;
  assign macro_wdata = bist_run ? test_wdata : wr_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
