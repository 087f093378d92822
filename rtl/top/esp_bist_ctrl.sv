// Memory BIST controller on the core clock. A rising edge of the synchronized
// start bit runs the six March C- elements on every collar at once, waiting
// for all collars to report done before the next element, unless a port has
// been active since reset. The pooling lanes report their activity through
// registered flags, so the start is decided a cycle after the edge, when the
// flags include the cycle of the edge. While BIST runs the core is held in
// reset, and a fall of the start bit aborts it.
module esp_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Start from the TAP, and port activity: the stream and fabric ports in
  // this cycle, the pooling lanes registered since reset
  input  logic        start_request,
  input  logic        activity,
  input  logic [3:0]  lane_moved,

  // Collar command
  output logic        run,
  output logic        step,
  output logic [2:0]  elem,

  // Collar status, scanner files first, then one lane per partition
  input  logic [1:0]  scanner_done,
  input  logic [1:0]  scanner_pass,
  input  logic [3:0]  stage_done,
  input  logic [27:0] stage_pass,

  // Status
  output logic        done,
  output logic        refused,
  output logic        aborted,
  output logic [29:0] pass
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    WAIT,
    FINISH
  } bist_state_t;

  localparam logic [2:0] LAST_ELEM = 3'd5;

  // Start edge. Both flops reset to 1, so a start bit left set across reset
  // does not start a run.
  logic start_sync;
  logic start_history_q;
  logic start_rise;
  logic start_rise_q;

  esp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_sync)
  );

  assign start_rise = start_sync & ~start_history_q;

  // Collar status comes through the partitions' feedthroughs
  logic [5:0]  collar_done_q;
  logic [29:0] collar_pass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_done_q <= 6'd0;
      collar_pass_q <= 30'd0;
    end else begin
      collar_done_q <= {stage_done, scanner_done};
      collar_pass_q <= {stage_pass, scanner_pass};
    end
  end

  // Sequencer
  bist_state_t state_q;
  logic        activity_q;
  logic        busy;
  logic        refuse;
  logic        run_q;
  logic        step_q;
  logic [2:0]  elem_q;
  logic [1:0]  settle_q;
  logic        done_flag_q;
  logic        refused_q;
  logic        aborted_q;
  logic [29:0] result_q;

  assign busy   = activity_q | activity;
  assign refuse = activity_q | (|lane_moved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_history_q <= 1'b1;
      start_rise_q    <= 1'b0;
      activity_q      <= 1'b0;
      state_q         <= IDLE;
      run_q           <= 1'b0;
      step_q          <= 1'b0;
      elem_q          <= 3'd0;
      settle_q        <= 2'd0;
      done_flag_q     <= 1'b0;
      refused_q       <= 1'b0;
      aborted_q       <= 1'b0;
      result_q        <= 30'd0;
    end else begin
      start_history_q <= start_sync;
      start_rise_q    <= start_rise;
      activity_q      <= busy;
      step_q          <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start_rise_q) begin
            refused_q <= refuse;
            if (!refuse) begin
              state_q     <= SETTLE;
              run_q       <= 1'b1;
              step_q      <= 1'b1;
              elem_q      <= 3'd0;
              settle_q    <= 2'd3;
              done_flag_q <= 1'b0;
              aborted_q   <= 1'b0;
            end
          end
        end
        SETTLE: begin
          if (!start_sync) begin
            state_q   <= IDLE;
            run_q     <= 1'b0;
            aborted_q <= 1'b1;
          end else if (settle_q != 2'd0) begin
            settle_q <= settle_q - 2'd1;
          end else begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (!start_sync) begin
            state_q   <= IDLE;
            run_q     <= 1'b0;
            aborted_q <= 1'b1;
          end else if (&collar_done_q) begin
            if (elem_q == LAST_ELEM) begin
              state_q  <= FINISH;
              result_q <= collar_pass_q;
            end else begin
              state_q  <= SETTLE;
              step_q   <= 1'b1;
              elem_q   <= elem_q + 3'd1;
              settle_q <= 2'd3;
            end
          end
        end
        FINISH: begin
          state_q     <= IDLE;
          run_q       <= 1'b0;
          done_flag_q <= 1'b1;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign run     = run_q;
  assign step    = step_q;
  assign elem    = elem_q;
  assign done    = done_flag_q;
  assign refused = refused_q;
  assign aborted = aborted_q;
  assign pass    = result_q;

endmodule
