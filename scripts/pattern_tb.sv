// Scan patterns on the final netlist, by parallel load, serially through the chains, or with a fault

`timescale 1ns/1ps

module pattern_tb;

  // Tester pins
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic trst_n = 1'b1;
  logic [15:0] applied = '0;
  wire [7:0] scan_in = applied[7:0];
  wire [7:0] scan_ret_in = applied[15:8];
  wire [7:0] scan_out;
  wire [7:0] scan_ret_out;
  wire [15:0] observed = {scan_ret_out, scan_out};

  // Level, data sizes and tasks written from the pattern file
  `include "pattern_dut.svh"
`ifdef FAULT_SITES
  `include "fault_sites.svh"
`endif

  // At-speed pair
  localparam realtime AT_SPEED = 1.176;
  localparam realtime HIGH = AT_SPEED / 2;

  // Pattern data
  bit [FLOPS-1:0] loads [PATTERNS];
  bit [FLOPS-1:0] expects [PATTERNS];
  bit [FLOPS-1:0] cares [PATTERNS];
  string flop_name [FLOPS];
  string data_dir;
  int errors = 0;
  int reported = 0;
  int fault = -1;
  logic held_value;

  // Optional record of every flop after capture, for patterns made from this bench
  int record = 0;
  bit recording = 1'b0;

  task automatic read_names;
    int handle;
    int chain;
    int position;
    string name;
    handle = $fopen({data_dir, "/flops.txt"}, "r");
    if (handle == 0) $fatal(1, "FAIL: no %s/flops.txt", data_dir);
    for (int index = 0; index < FLOPS; index++) begin
      if ($fscanf(handle, "%d %d %s", chain, position, name) != 3) $fatal(1, "FAIL: flops.txt ends at %0d", index);
      flop_name[index] = $sformatf("%s (chain %0d position %0d)", name, chain, position);
    end
    $fclose(handle);
  endtask

  // Capture pulses. A transition fault holds its pin at the old value from the launch edge until
  // the capture pulse has ended, if the pin held that value just before the launch edge.
  task automatic capture;
    if (PULSES == 1) begin
      clk = 1'b1;
      #(3.0) clk = 1'b0;
    end else begin
`ifdef FAULT_SITES
      held_value = 1'bx;
      if (fault >= 0 && FAULT_MODEL[fault] == 1) begin
        held_value = fault_good(fault);
        if (held_value === FAULT_VALUE[fault]) set_fault(fault, 1'b1, held_value);
      end
`endif
      clk = 1'b1;
      #(HIGH) clk = 1'b0;
      #(HIGH) clk = 1'b1;
      #(HIGH) clk = 1'b0;
`ifdef FAULT_SITES
      #(0.1);
      if (fault >= 0 && FAULT_MODEL[fault] == 1) set_fault(fault, 1'b0, 1'b0);
`endif
    end
  endtask

  // One pattern by parallel load: every flop set, the capture pulses, every flop read
  task automatic run_pattern(input int index, input bit report, output int mismatches, output int definite);
    logic [FLOPS-1:0] got;
    logic [FLOPS-1:0] difference;
    load_flops(loads[index]);
    #(5.0);
    capture();
    #(5.0);
    read_flops(got);
    difference = (got ^ expects[index]) & cares[index];
    mismatches = $countbits(difference, 1'b1, 1'bx);
    definite = $countones(difference);
    if (report && mismatches > 0 && reported < 50) begin
      int shown = 0;
      for (int flop = 0; flop < FLOPS && shown < 5; flop++) begin
        if (difference[flop] !== 1'b0) begin
          $display("FAIL pattern %0d flop %0d %s: %b, expected %b", index, flop, flop_name[flop], got[flop],
                   expects[index][flop]);
          shown++;
          reported++;
        end
      end
    end
    if (recording) $fwrite(record, "%b\n", got);
  endtask

  // Every pattern of the set
  task automatic parallel;
    int mismatches;
    int definite;
    int failing = 0;
    string path;
    int count = PATTERNS;
    if ($value$plusargs("record=%s", path)) begin
      record = $fopen(path, "w");
      recording = record != 0;
      if (!recording) $fatal(1, "FAIL: cannot write %s", path);
    end
    if ($value$plusargs("limit=%d", count) && (count < 1 || count > PATTERNS)) count = PATTERNS;
    for (int index = 0; index < count; index++) begin
      run_pattern(index, 1'b1, mismatches, definite);
      if (mismatches > 0) failing++;
      errors += mismatches;
    end
    if (recording) $fclose(record);
    $display("parallel: %0d of %0d patterns of %0d flops, %0d mismatching bits in %0d patterns", count, PATTERNS,
             FLOPS, errors, failing);
    if (count < PATTERNS) begin
      $display("FAIL only %0d of %0d patterns run (+limit)", count, PATTERNS);
      errors++;
    end
  endtask

`ifdef SERIAL
  // Serial vectors: clock waveform, scan_en, tag, scan inputs, expected scan outputs and their mask
  bit [79:0] vectors [VECTORS];

  task automatic clock_wave(input int kind);
    realtime last = 0.0;
    if (kind == 1) begin
      for (int event_index = 0; event_index < CLOCK_EVENTS_1; event_index++) begin
        #(CLOCK_TIME_1[event_index] - last) clk = CLOCK_VALUE_1[event_index];
        last = CLOCK_TIME_1[event_index];
      end
    end else if (kind == 2) begin
      for (int event_index = 0; event_index < CLOCK_EVENTS_2; event_index++) begin
        #(CLOCK_TIME_2[event_index] - last) clk = CLOCK_VALUE_2[event_index];
        last = CLOCK_TIME_2[event_index];
      end
    end else begin
      clk = 1'b0;
    end
  endtask

  task automatic serial;
    int compared [16];
    int cycle = 0;
    int tag = -1;
    int failing = 0;
    for (int index = 0; index < VECTORS; index++) begin
      bit [79:0] word = vectors[index];
      int kind = word[79:76];
      int vector_tag = word[71:48];
      bit [15:0] expected = word[31:16];
      bit [15:0] care = word[15:0];
      realtime begun = $realtime;
      if (vector_tag != tag || kind != 1 || word[72] != 1'b1) cycle = 0;
      tag = vector_tag;
      if (kind == 2 && CLOCK_EVENTS_2 < 5) $fatal(1, "FAIL: at-speed vector without an at-speed table");
      scan_en = word[72];
      applied = word[47:32];
      fork
        clock_wave(kind);
        begin
          #(STROBE_TIME);
          for (int bit_index = 0; bit_index < SCAN_OUTPUTS; bit_index++) begin
            if (care[bit_index]) begin
              compared[bit_index]++;
              if (observed[bit_index] !== expected[bit_index]) begin
                if (failing < 20) begin
                  if (tag == 'hFFFFFF)
                    $display("FAIL chain test cycle %0d: %s is %b, expected %b", cycle, OUTPUT_NAME[bit_index],
                             observed[bit_index], expected[bit_index]);
                  else
                    $display("FAIL unload of pattern %0d, shift cycle %0d: %s is %b, expected %b (flop at position %0d)",
                             tag, cycle, OUTPUT_NAME[bit_index], observed[bit_index], expected[bit_index],
                             LENGTH[bit_index % 8] - 1 - cycle);
                end
                failing++;
              end
            end
          end
        end
      join
      #(begun + PERIOD - $realtime);
      if (kind == 1 && word[72]) cycle++;
      if (failing >= 20) begin
        $display("FAIL serial run stopped after %0d of %0d vectors", index + 1, VECTORS);
        break;
      end
    end
    errors += failing;
    for (int bit_index = 0; bit_index < SCAN_OUTPUTS; bit_index++) begin
      if (compared[bit_index] == 0) begin
        $display("FAIL %s never compared", OUTPUT_NAME[bit_index]);
        errors++;
      end
    end
    $display("serial: %0d vectors, %0d strobes compared, %0d mismatching", VECTORS,
             compared.sum(), failing);
  endtask
`endif

`ifdef FAULT_SITES
  // Each sampled fault on its own: a detected one must change a known bit of its pattern to the
  // opposite value, and a redundant one must change no known bit in any pattern.
  task automatic inject;
    int mismatches;
    int definite;
    int missed = 0;
    int stride = 1;

    // A stride above 1 runs each redundant fault over every stride-th pattern only, to bound the
    // run time of a large set; the summary names the stride.
    if (!$value$plusargs("redundant_stride=%d", stride) || stride < 1) stride = 1;
    for (int index = 0; index < FAULTS; index++) begin
      int changed = 0;
      int first = -1;
      int from = FAULT_PATTERN[index] >= 0 ? FAULT_PATTERN[index] : 0;
      int to = FAULT_PATTERN[index] >= 0 ? FAULT_PATTERN[index] : PATTERNS - 1;
      if (FAULT_PATTERN[index] >= 0) begin
        fault = -1;
        run_pattern(from, 1'b1, mismatches, definite);
        if (mismatches > 0) begin
          $display("FAIL fault %0d: pattern %0d mismatches without the fault", FAULT_ID[index], from);
          errors++;
        end
      end
      fault = index;
      if (FAULT_MODEL[index] == 0) set_fault(index, 1'b1, FAULT_VALUE[index]);
      for (int pattern = from; pattern <= to; pattern += FAULT_PATTERN[index] >= 0 ? 1 : stride) begin
        run_pattern(pattern, 1'b0, mismatches, definite);
        if (definite > 0 && first < 0) first = pattern;
        changed += definite;
        if (!FAULT_EXPECT[index] && changed > 0) break;
      end
      set_fault(index, 1'b0, 1'b0);
      fault = -1;
      if (FAULT_EXPECT[index] && changed == 0) begin
        $display("FAIL fault %0d (%s): no known bit changed in pattern %0d", FAULT_ID[index], FAULT_NAME[index], from);
        missed++;
      end else if (!FAULT_EXPECT[index] && changed > 0) begin
        $display("FAIL fault %0d (%s): redundant, but %0d known bits changed in pattern %0d", FAULT_ID[index],
                 FAULT_NAME[index], changed, first);
        missed++;
      end else begin
        $display("fault %0d (%s): %0d known bits changed over patterns %0d to %0d, as expected", FAULT_ID[index],
                 FAULT_NAME[index], changed, from, to);
      end
    end
    errors += missed;
    $display("inject: %0d faults, %0d against the pattern generator's class, redundant faults at pattern stride %0d",
             FAULTS, missed, stride);
  endtask
`endif

  // Mode, data and verdict
  initial begin
    string mode;
    if (!$value$plusargs("data=%s", data_dir)) data_dir = ".";
    #1 trst_n = 1'b0;
    if (!$value$plusargs("mode=%s", mode)) mode = "parallel";
    hide_macros();
    $readmemh({data_dir, "/loads.hex"}, loads);
    $readmemh({data_dir, "/expects.hex"}, expects);
    $readmemh({data_dir, "/cares.hex"}, cares);
    read_names();
    $display("patterns checksum %s, %0d macros held unknown", CHECKSUM, MACROS);
    #(10.0);
    if (mode == "parallel") begin
      parallel();
`ifdef SERIAL
    end else if (mode == "serial") begin
      $readmemh({data_dir, "/serial.hex"}, vectors);
      serial();
`endif
`ifdef FAULT_SITES
    end else if (mode == "inject") begin
      inject();
`endif
    end else begin
      $fatal(1, "FAIL: mode %s is not built into this run", mode);
    end
    if (errors) $error("%s: %0d errors", mode, errors);
    else $display("PASS: %s", mode);
    $finish;
  end

endmodule
