// TAP tasks of the esp_top testbenches, included inside the bench module, which declares tck, tms,
// tdi, tdo, trst_n, TCK_PERIOD_NS, edge_number and the function tap_fail

  // Core clock edges of the last data register scan
  longint tap_capture_edge;
  longint tap_last_bit_edge;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #(TCK_PERIOD_NS * 0.1);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD_NS * 0.35);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  // One tck cycle for each character of path, with tdi at 0
  task automatic tap_tms(input string path);
    logic unused;
    for (int i = 0; i < path.len(); i++)
      tap_step(path[i] == "1", 1'b0, unused);
  endtask

  task automatic tap_idle();
    tap_tms("0");
  endtask

  task automatic tap_reset_by_tms();
    tap_tms("111110");
  endtask

  task automatic tap_reset_by_trst();
    @(negedge tck);
    trst_n = 1'b0;
    #(TCK_PERIOD_NS * 1.5);
    trst_n = 1'b1;
    tap_idle();
  endtask

  // Scans start and end in Run-Test/Idle. A split above 0 rests in Pause-IR or Pause-DR after
  // that many bits, and a data register scan stays pause cycles in Pause-DR.
  task automatic tap_ir_paused(input logic [3:0] code, input int split);
    logic [3:0] captured;
    logic bit_out;
    string where;
    tap_tms("1100");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == split - 1 || i == 3, code[i], bit_out);
      captured[i] = bit_out;
      if (i == split - 1)
        tap_tms("0010");
    end
    tap_tms("10");
    where = split > 0 ? " across Pause-IR" : "";
    if (captured !== 4'b0001)
      tap_fail($sformatf("TAP instruction register captured %b%s, expected 0001", captured, where));
  endtask

  task automatic tap_ir(input logic [3:0] code);
    tap_ir_paused(code, 0);
  endtask

  task automatic tap_dr_paused(input int length, input int split, input logic [63:0] data_in,
                               output logic [63:0] data_out, input int pause = 2);
    logic bit_out;
    string resume;
    resume = "0";
    for (int i = 1; i < pause; i++)
      resume = {resume, "0"};
    resume = {resume, "10"};
    data_out = '0;
    tap_tms("100");
    tap_capture_edge = edge_number;
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      tap_last_bit_edge = edge_number;
      if (i == split - 1)
        tap_tms(resume);
    end
    tap_tms("10");
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_dr_paused(length, 0, data_in, data_out);
  endtask

  // Capture straight to Exit1, so nothing is shifted
  task automatic tap_ir_unshifted();
    tap_tms("110110");
  endtask

  task automatic tap_dr_unshifted();
    tap_tms("10110");
  endtask
