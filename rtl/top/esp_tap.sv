// IEEE 1149.1 test access port with a four-bit instruction register. Data
// registers share one 65-bit shift register whose length follows the
// instruction, and tdo, the instruction and the BIST start bit change on the
// falling edge of tck. BIST status bits come from the core clock domain through
// synchronizers, and the pass bits are only shown once done has crossed. The
// drop counts are read from a snapshot in the core domain, which the TAP asks
// for by a request and acknowledge handshake.
module esp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST control and status
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic        bist_refused,
  input  logic        bist_aborted,
  input  logic [29:0] bist_pass,

  // Drop count snapshot
  output logic        counter_request,
  input  logic        counter_acknowledge,
  input  logic [63:0] counter_snapshot
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0010;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_COUNTERS    = 4'b1010;
  localparam logic [31:0] IDCODE         = 32'h1E5A_0001;

  // State machine
  tap_state_t state_q;
  tap_state_t state_d;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_d = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_d = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_d = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_d = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_d = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_d = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_d = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_d = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_d = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_d = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // Instruction register
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Status from the core clock. The synchronizer needs no reset, because it
  // refills within two tck cycles and no capture comes sooner after trst_n.
  logic [3:0] status_sync;
  logic       done_seen;

  esp_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0000)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({bist_aborted, bist_refused, bist_running, bist_done}),
    .q     (status_sync)
  );

  assign done_seen = status_sync[0];

  // The pass bits are taken without synchronizers. They only change while
  // done is low, and done rises a cycle after they settle, so they are stable
  // whenever done_seen lets them through.
  logic [33:0] status_word;

  assign status_word = {bist_pass & {30{done_seen}}, status_sync};

  // Snapshot handshake. The acknowledge synchronizer needs no reset for the
  // same reason as the status one.
  logic acknowledge_seen;

  esp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (counter_acknowledge),
    .q     (acknowledge_seen)
  );

  // While COUNTERS is selected one request is kept outstanding. It toggles
  // on the way into Run-Test/Idle, Update-DR or an Update-IR that loads
  // COUNTERS, but only once the last one has been answered, because a
  // request withdrawn before its answer would make a stale snapshot look
  // ready.
  logic request_q;
  logic snapshot_ready;
  logic request_point;

  assign snapshot_ready = acknowledge_seen == request_q;
  assign request_point  = (ir_q == IR_COUNTERS && (state_d == RUN_TEST_IDLE || state_d == UPDATE_DR))
                        || (state_d == UPDATE_IR && ir_shift_q == IR_COUNTERS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else if (request_point && snapshot_ready) begin
      request_q <= ~request_q;
    end
  end

  assign counter_request = request_q;

  // Data registers
  logic [64:0] dr_q;
  logic [6:0]  dr_msb;
  logic [64:0] dr_capture;

  always_comb begin
    case (ir_q)
      IR_IDCODE: begin
        dr_msb     = 7'd31;
        dr_capture = {33'd0, IDCODE};
      end
      IR_BIST_CTRL: begin
        dr_msb     = 7'd0;
        dr_capture = {64'd0, bist_start};
      end
      IR_BIST_STATUS: begin
        dr_msb     = 7'd33;
        dr_capture = {31'd0, status_word};
      end
      IR_COUNTERS: begin
        dr_msb     = 7'd64;
        dr_capture = snapshot_ready ? {1'b1, counter_snapshot} : 65'd0;
      end
      default: begin
        dr_msb     = 7'd0;
        dr_capture = 65'd0;
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q         <= {1'b0, dr_q[64:1]};
      dr_q[dr_msb] <= tdi;
    end
  end

  // Start bit
  logic start_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_BIST_CTRL) begin
      start_q <= dr_q[0];
    end
  end

  assign bist_start = start_q;

  // Test data out
  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
