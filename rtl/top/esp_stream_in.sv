// Stream input and configuration. A data beat is held in one beat register and
// handed to the scanner four words a cycle, so a beat is taken at most every
// two cycles. A configuration beat closes the stream until the index path has
// been quiet for four cycles, then takes effect. A new table base or an
// invalidate also sends a clear marker to every partition before the stream
// opens again.
module esp_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  // Index stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Flow control
  input  logic         ready_up,
  input  logic         scanner_space,
  input  logic         path_quiet,
  output logic         clear_request,
  input  logic         clear_busy,

  // Half beats to the scanner
  output logic         half_valid,
  output logic [127:0] half_words,
  output logic [3:0]   half_mask,
  output logic         beat_empty,

  // Settings
  output logic [40:0]  table_base,
  output logic [3:0]   ar_cache,
  output logic [2:0]   ar_prot,
  output logic [3:0]   ar_qos
);

  typedef enum logic [1:0] {
    OPEN,
    DRAIN,
    APPLY,
    MARK
  } barrier_state_t;

  localparam logic [3:0] OP_BASE       = 4'h1;
  localparam logic [3:0] OP_ATTRIBUTES = 4'h2;
  localparam logic [3:0] OP_INVALIDATE = 4'h3;

  logic           ready_q;
  logic           accept;
  logic           accept_data;
  logic           accept_config;

  assign accept        = s_axis_tvalid & ready_q;
  assign accept_data   = accept & ~s_axis_tuser;
  assign accept_config = accept & s_axis_tuser;

  // Beat register, the half due next always in the low half
  logic           beat_valid_q;
  logic           beat_phase_q;
  logic [127:0]   low_words_q;
  logic [127:0]   high_words_q;
  logic [3:0]     low_mask_q;
  logic [3:0]     high_mask_q;
  logic [7:0]     keep_words;

  // Only the first bit of each word's group is read
  logic unused_keep;

  for (genvar word = 0; word < 8; word++) begin : g_keep
    assign keep_words[word] = s_axis_tkeep[4 * word];
  end

  assign unused_keep = &{1'b0, s_axis_tkeep};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_phase_q <= 1'b0;
    end else if (accept_data) begin
      beat_valid_q <= 1'b1;
      beat_phase_q <= 1'b0;
    end else if (beat_valid_q && !beat_phase_q) begin
      beat_phase_q <= 1'b1;
    end else begin
      beat_valid_q <= 1'b0;
    end
  end

  // The wide registers load on ready alone, which keeps tvalid off their
  // enables. While ready is high the beat register is free or drains its last
  // half, and the pending configuration is not in use.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      low_words_q  <= s_axis_tdata[127:0];
      high_words_q <= s_axis_tdata[255:128];
      low_mask_q   <= keep_words[3:0];
      high_mask_q  <= keep_words[7:4];
    end else if (beat_valid_q && !beat_phase_q) begin
      low_words_q <= high_words_q;
      low_mask_q  <= high_mask_q;
    end
  end

  assign half_valid = beat_valid_q;
  assign half_words = low_words_q;
  assign half_mask  = low_mask_q;
  assign beat_empty = ~beat_valid_q;

  // Pending configuration
  logic [3:0]     op_q;
  logic [40:0]    new_base_q;
  logic [3:0]     new_cache_q;
  logic [2:0]     new_prot_q;
  logic [3:0]     new_qos_q;

  always_ff @(posedge clk) begin
    if (ready_q) begin
      op_q        <= s_axis_tdata[3:0];
      new_base_q  <= s_axis_tdata[111:71];
      new_cache_q <= s_axis_tdata[35:32];
      new_prot_q  <= s_axis_tdata[38:36];
      new_qos_q   <= s_axis_tdata[43:40];
    end
  end

  // Barrier
  barrier_state_t state_q;
  barrier_state_t state_d;
  logic [1:0]     quiet_count_q;
  logic           needs_clear;

  assign needs_clear = (op_q == OP_BASE) | (op_q == OP_INVALIDATE);

  always_comb begin
    state_d = state_q;
    case (state_q)
      OPEN: begin
        if (accept_config) begin
          state_d = DRAIN;
        end
      end
      DRAIN: begin
        if (path_quiet && quiet_count_q == 2'd3) begin
          state_d = APPLY;
        end
      end
      APPLY: begin
        state_d = needs_clear ? MARK : OPEN;
      end
      MARK: begin
        if (!clear_busy) begin
          state_d = OPEN;
        end
      end
      default: begin
        state_d = OPEN;
      end
    endcase
  end

  // Any gap in quietness restarts the count, so a lookup or prefetch still
  // crossing between the partitions and the top cannot slip past the barrier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= OPEN;
      quiet_count_q <= 2'd0;
    end else begin
      state_q <= state_d;
      if (state_q != DRAIN || !path_quiet) begin
        quiet_count_q <= 2'd0;
      end else if (quiet_count_q != 2'd3) begin
        quiet_count_q <= quiet_count_q + 2'd1;
      end
    end
  end

  assign clear_request = (state_q == APPLY) & needs_clear;

  // Settings
  logic [40:0]    base_q;
  logic [3:0]     cache_q;
  logic [2:0]     prot_q;
  logic [3:0]     qos_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q  <= '0;
      cache_q <= 4'h3;
      prot_q  <= 3'h0;
      qos_q   <= 4'h0;
    end else if (state_q == APPLY) begin
      if (op_q == OP_BASE) begin
        base_q <= new_base_q;
      end
      if (op_q == OP_ATTRIBUTES) begin
        cache_q <= new_cache_q;
        prot_q  <= new_prot_q;
        qos_q   <= new_qos_q;
      end
    end
  end

  assign table_base = base_q;
  assign ar_cache   = cache_q;
  assign ar_prot    = prot_q;
  assign ar_qos     = qos_q;

  // Ready, at most one beat every two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_up & scanner_space & (state_d == OPEN) & ~accept;
    end
  end

  assign s_axis_tready = ready_q;

  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      assert (!(beat_valid_q && !beat_phase_q));
    end
  end

endmodule
