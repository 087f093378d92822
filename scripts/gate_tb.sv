// Gate-level testbench of esp_top

`timescale 1ns/1ps

module gate_tb;

  // Timing and bounds
  localparam real CLK_PERIOD = 1.176;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 40;
  localparam int WATCH_CYCLES = 600;
  localparam int OPEN_LIMIT = 1000;
  localparam int BIST_CYCLES_BOUND = 50000;
  localparam int MARCH_CYCLES = 2560;
  localparam int MACROS = 30;
  localparam int REPORT_LIMIT = 40;

  // TAP instructions
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_COUNTERS = 4'b1010;

  // Ports. Inputs that a valid qualifies, and scan_in, stay unknown throughout.
  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;

  // Index stream
  logic [255:0] s_axis_tdata = 'x;
  logic [31:0]  s_axis_tkeep = 'x;
  logic [0:0]   s_axis_tuser = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;

  // Read address channel
  wire  [8:0]   m_axi_arid;
  wire  [47:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire  [3:0]   m_axi_arqos;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;

  // Read data channel
  logic [8:0]   m_axi_rid = 'x;
  logic [511:0] m_axi_rdata = 'x;
  logic [63:0]  m_axi_rcheck = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 1'bx;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;

  // Pooling lanes
  logic         pool_req_valid [4] = '{4{1'b0}};
  wire          pool_req_ready [4];
  wire  [511:0] pool_data [4];
  wire  [6:0]   pool_data_slot [4];
  wire          pool_data_last [4];
  wire  [1:0]   pool_data_err [4];
  wire          pool_data_valid [4];
  logic         pool_data_ready [4] = '{4{1'b0}};
  logic         pool_retire_valid [4] = '{4{1'b0}};
  logic [6:0]   pool_retire_slot [4] = '{4{7'bx}};
  wire          pool_retire_ready [4];

  // Scan and test
  logic [7:0]   scan_in = 'x;
  wire  [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // Design under test
  esp_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arcache      (m_axi_arcache),
    .m_axi_arprot       (m_axi_arprot),
    .m_axi_arqos        (m_axi_arqos),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rcheck       (m_axi_rcheck),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .pool0_req_valid    (pool_req_valid[0]),
    .pool0_req_ready    (pool_req_ready[0]),
    .pool0_data         (pool_data[0]),
    .pool0_data_slot    (pool_data_slot[0]),
    .pool0_data_last    (pool_data_last[0]),
    .pool0_data_err     (pool_data_err[0]),
    .pool0_data_valid   (pool_data_valid[0]),
    .pool0_data_ready   (pool_data_ready[0]),
    .pool0_retire_valid (pool_retire_valid[0]),
    .pool0_retire_slot  (pool_retire_slot[0]),
    .pool0_retire_ready (pool_retire_ready[0]),
    .pool1_req_valid    (pool_req_valid[1]),
    .pool1_req_ready    (pool_req_ready[1]),
    .pool1_data         (pool_data[1]),
    .pool1_data_slot    (pool_data_slot[1]),
    .pool1_data_last    (pool_data_last[1]),
    .pool1_data_err     (pool_data_err[1]),
    .pool1_data_valid   (pool_data_valid[1]),
    .pool1_data_ready   (pool_data_ready[1]),
    .pool1_retire_valid (pool_retire_valid[1]),
    .pool1_retire_slot  (pool_retire_slot[1]),
    .pool1_retire_ready (pool_retire_ready[1]),
    .pool2_req_valid    (pool_req_valid[2]),
    .pool2_req_ready    (pool_req_ready[2]),
    .pool2_data         (pool_data[2]),
    .pool2_data_slot    (pool_data_slot[2]),
    .pool2_data_last    (pool_data_last[2]),
    .pool2_data_err     (pool_data_err[2]),
    .pool2_data_valid   (pool_data_valid[2]),
    .pool2_data_ready   (pool_data_ready[2]),
    .pool2_retire_valid (pool_retire_valid[2]),
    .pool2_retire_slot  (pool_retire_slot[2]),
    .pool2_retire_ready (pool_retire_ready[2]),
    .pool3_req_valid    (pool_req_valid[3]),
    .pool3_req_ready    (pool_req_ready[3]),
    .pool3_data         (pool_data[3]),
    .pool3_data_slot    (pool_data_slot[3]),
    .pool3_data_last    (pool_data_last[3]),
    .pool3_data_err     (pool_data_err[3]),
    .pool3_data_valid   (pool_data_valid[3]),
    .pool3_data_ready   (pool_data_ready[3]),
    .pool3_retire_valid (pool_retire_valid[3]),
    .pool3_retire_slot  (pool_retire_slot[3]),
    .pool3_retire_ready (pool_retire_ready[3]),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  // Clocks, tck offset from clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Edge count
  longint edge_number = 0;

  always @(posedge clk) edge_number <= edge_number + 1;

  // Failure reporting
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("FAIL %s", text);
  endfunction

  // Outputs judged after reset. The data, slot, ID and address fields are
  // payload, qualified by their valid, and scan_out is a test output.
  localparam int JUDGED = 34;

  string judged_name [JUDGED];
  int unknown_cycles [JUDGED];
  longint first_unknown [JUDGED];
  longint last_unknown [JUDGED];
  int reported = 0;

  function automatic logic [JUDGED-1:0] judged_values();
    logic [JUDGED-1:0] values;
    values[0] = s_axis_tready;
    values[1] = m_axi_arvalid;
    values[2] = m_axi_rready;
    values[3] = tdo;
    for (int lane = 0; lane < 4; lane++) begin
      values[4 + 6 * lane] = pool_req_ready[lane];
      values[5 + 6 * lane] = pool_data_valid[lane];
      values[6 + 6 * lane] = pool_data_last[lane];
      values[7 + 6 * lane] = pool_data_err[lane][0];
      values[8 + 6 * lane] = pool_data_err[lane][1];
      values[9 + 6 * lane] = pool_retire_ready[lane];
    end
    values[28] = ^m_axi_arlen;
    values[29] = ^m_axi_arsize;
    values[30] = ^m_axi_arburst;
    values[31] = ^m_axi_arcache;
    values[32] = ^m_axi_arprot;
    values[33] = ^m_axi_arqos;
    return values;
  endfunction

  // Judged output names
  initial begin
    judged_name[0] = "s_axis_tready";
    judged_name[1] = "m_axi_arvalid";
    judged_name[2] = "m_axi_rready";
    judged_name[3] = "tdo";
    for (int lane = 0; lane < 4; lane++) begin
      judged_name[4 + 6 * lane] = $sformatf("pool%0d_req_ready", lane);
      judged_name[5 + 6 * lane] = $sformatf("pool%0d_data_valid", lane);
      judged_name[6 + 6 * lane] = $sformatf("pool%0d_data_last", lane);
      judged_name[7 + 6 * lane] = $sformatf("pool%0d_data_err[0]", lane);
      judged_name[8 + 6 * lane] = $sformatf("pool%0d_data_err[1]", lane);
      judged_name[9 + 6 * lane] = $sformatf("pool%0d_retire_ready", lane);
    end
    judged_name[28] = "m_axi_arlen";
    judged_name[29] = "m_axi_arsize";
    judged_name[30] = "m_axi_arburst";
    judged_name[31] = "m_axi_arcache";
    judged_name[32] = "m_axi_arprot";
    judged_name[33] = "m_axi_arqos";
  end

  // Outputs that reset forces low
  function automatic logic [14:0] forced_values();
    logic [14:0] values;
    values[0] = s_axis_tready;
    values[1] = m_axi_arvalid;
    values[2] = m_axi_rready;
    for (int lane = 0; lane < 4; lane++) begin
      values[3 + 3 * lane] = pool_req_ready[lane];
      values[4 + 3 * lane] = pool_data_valid[lane];
      values[5 + 3 * lane] = pool_retire_ready[lane];
    end
    return values;
  endfunction

  // Both resets get a real falling edge, because a level held from time 0 gives the
  // asynchronous clears of the reset synchronizer and the TAP no event.
  task automatic power_on(input bit apply_reset);
    #0.1;
    trst_n = 1'b0;
    if (apply_reset)
      rst_n = 1'b0;

    fork
      begin
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
      end
      begin
        for (int n = 0; n < RESET_CYCLES; n++) begin
          @(posedge clk);
          #(CLK_PERIOD * 0.9);
          if (apply_reset && forced_values() !== '0)
            fail($sformatf("valid or ready outputs %b in reset cycle %0d, expected all 0", forced_values(), n));
        end
      end
    join

    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
  endtask

  // Reset check
  task automatic check_reset();
    bit apply_reset;
    logic [JUDGED-1:0] values;
    int opened;

    apply_reset = !$test$plusargs("no_reset");
    if (!apply_reset)
      $display("rst_n is never asserted");
    power_on(apply_reset);

    // Cycle 0 is the one in which rst_n rises
    opened = -1;
    #(CLK_PERIOD * 0.6);
    for (int n = 0; n < WATCH_CYCLES; n++) begin
      if (n > 0) begin
        @(posedge clk);
        #(CLK_PERIOD * 0.9);
      end
      values = judged_values();
      for (int port = 0; port < JUDGED; port++) begin
        if ($isunknown(values[port])) begin
          if (reported < REPORT_LIMIT)
            $display("FAIL %s is %b in cycle %0d after reset", judged_name[port], values[port], n);
          reported++;
          if (unknown_cycles[port] == 0)
            first_unknown[port] = n;
          last_unknown[port] = n;
          unknown_cycles[port]++;
        end
      end
      if (opened < 0 && s_axis_tready === 1'b1)
        opened = n;
    end

    for (int port = 0; port < JUDGED; port++)
      if (unknown_cycles[port] != 0)
        fail($sformatf("%s unknown in %0d of %0d cycles after reset, cycles %0d to %0d", judged_name[port],
                       unknown_cycles[port], WATCH_CYCLES, first_unknown[port], last_unknown[port]));

    if (opened >= 0)
      $display("s_axis_tready rose in cycle %0d after reset", opened);
    else
      $display("s_axis_tready stayed low for %0d cycles after reset", WATCH_CYCLES);
    if (apply_reset)
      check_counters_reset();
    if (failures == 0)
      $display("PASS: %0d control outputs known in each of %0d cycles after reset", JUDGED, WATCH_CYCLES);
  endtask

  // TAP tasks
  function automatic void tap_fail(input string text);
    fail(text);
  endfunction

  `include "tb/esp_tap_tasks.svh"

  // COUNTERS with the core held in reset, where the snapshot has never been
  // loaded and is unknown, and again once the core is out of reset
  task automatic read_counters(output logic [64:0] value);
    logic bit_out;
    tap_tms("100");
    for (int i = 0; i < 65; i++) begin
      tap_step(i == 64, 1'b0, bit_out);
      value[i] = bit_out;
    end
    tap_tms("10");
  endtask

  task automatic check_counters_reset();
    logic [64:0] value;

    @(posedge clk);
    #(CLK_PERIOD * 0.5);
    rst_n = 1'b0;
    tap_idle();
    tap_ir(IR_COUNTERS);
    read_counters(value);
    if (value !== 65'd0)
      fail($sformatf("COUNTERS with the core in reset reads %b, expected 65 zeros", value));

    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    read_counters(value);
    if (value !== {1'b1, 64'd0})
      fail($sformatf("COUNTERS after reset reads %b, expected ready with all counts 0", value));
  endtask

  // BIST check
  function automatic string macro_name(input int macro);
    string units [7] = '{"directory way 0", "directory way 1", "data bank 0", "data bank 1",
                         "data bank 2", "data bank 3", "check bank"};
    if (macro < 2)
      return $sformatf("scanner register file %0d", macro);
    return $sformatf("partition %0d %s", (macro - 2) / 7, units[(macro - 2) % 7]);
  endfunction

  task automatic check_bist();
    logic [63:0] out;
    logic [33:0] status;
    longint first_cycle;
    longint opened;
    int bist_cycles;
    int macros_failed;

    // Reset and directory clear
    power_on(1'b1);

    opened = edge_number;
    while (s_axis_tready !== 1'b1 && edge_number - opened < OPEN_LIMIT)
      @(posedge clk);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready still %b %0d cycles after reset", s_axis_tready, OPEN_LIMIT));

    // Count from leaving Test-Logic-Reset
    @(negedge tck);
    first_cycle = edge_number;
    tap_idle();
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd1, out);
    if (out[0] !== 1'b0)
      fail($sformatf("BIST_CTRL captured %b before the start, expected 0", out[0]));

    // Poll BIST_STATUS until done
    tap_ir(IR_BIST_STATUS);
    status = '0;
    while (status[0] !== 1'b1 && tap_last_bit_edge - first_cycle <= BIST_CYCLES_BOUND) begin
      tap_dr(34, 64'd0, out);
      status = out[33:0];
    end
    bist_cycles = int'(tap_last_bit_edge - first_cycle);
    $display("bist_cycles %0d", bist_cycles);

    // Status and cycle count
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not done after %0d cycles, status %b", bist_cycles, status));
    if (status[3:1] !== 3'b000)
      fail($sformatf("BIST status running, refused, aborted read %b, expected 000", status[3:1]));
    if (bist_cycles > BIST_CYCLES_BOUND)
      fail($sformatf("bist_cycles %0d above %0d", bist_cycles, BIST_CYCLES_BOUND));
    if (bist_cycles < MARCH_CYCLES)
      fail($sformatf("bist_cycles %0d, shorter than one March C- run of %0d", bist_cycles, MARCH_CYCLES));

    // Pass bit per macro
    macros_failed = 0;
    if (status[0] === 1'b1)
      for (int macro = 0; macro < MACROS; macro++)
        if (status[4 + macro] !== 1'b1) begin
          fail($sformatf("macro %0d (%s) reads %b", macro, macro_name(macro), status[4 + macro]));
          macros_failed++;
        end
    $display("macros_failed %0d", macros_failed);

    if (failures == 0)
      $display("PASS: BIST done with every one of %0d macros passing in %0d cycles", MACROS, bist_cycles);
  endtask

  // Time limit past the bound
  localparam real TIME_LIMIT_NS = 100000.0;

  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("still running at %0.0f ns, cycle %0d", TIME_LIMIT_NS, edge_number));
    $error("time limit");
    $finish;
  end

  // Run the chosen check
  initial begin
    string check;

    if (!$value$plusargs("check=%s", check))
      check = "";
    case (check)
      "reset": check_reset();
      "bist": check_bist();
      default: fail($sformatf("unknown check '%s', give +check=reset or +check=bist", check));
    endcase

    if (failures != 0)
      $error("%s check: %0d failures", check, failures);
    $finish;
  end

endmodule
