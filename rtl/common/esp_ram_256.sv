// Single-port 256-word SRAM, 128 or 64 bits wide, with its March C- collar
module esp_ram_256 #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             scan_en,
  input  logic             bist_run,
  input  logic             bist_step,
  input  logic [2:0]       bist_elem,
  output logic             bist_done,
  output logic             bist_pass
);

  logic [7:0]       test_addr;
  logic             test_read;
  logic             test_write;
  logic [WIDTH-1:0] test_wdata;

  esp_bist_collar #(
    .DEPTH (256),
    .AW    (8),
    .DW    (WIDTH)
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
    .test_rdata (rdata)
  );

  // Macro inputs, collar first, enable off in scan shift
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  assign macro_ce    = (bist_run ? (test_read | test_write) : en) & ~scan_en;
  assign macro_we    = bist_run ? test_write : we;
  assign macro_addr  = bist_run ? test_addr : addr;
  assign macro_wdata = bist_run ? test_wdata : wdata;

  if (WIDTH == 128) begin : g_wide
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else begin : g_narrow
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end

endmodule
