// Self-checking top-level testbench of esp_top
`timescale 1ns / 1ps

module esp_tb;
  import esp_ref_pkg::*;

  localparam int SLOTS = 96;
  localparam int LANES = 4;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int CLEAR_CYCLES = 128;
  localparam int UNRETIRED_LIMIT = 16;
  localparam logic [31:0] IDCODE = 32'h1E5A_0001;
  localparam int MACROS = 30;

  // Bounds from the specification
  localparam int PREFETCH_LATENCY_BOUND = 11;
  localparam int DELIVERY_LATENCY_BOUND = 8;
  localparam real ROWS_PER_CYCLE_BOUND = 0.24;
  localparam real LOOKUPS_PER_CYCLE_BOUND = 0.95;
  localparam int BIST_CYCLES_BOUND = 50000;
  localparam int BIST_MIN_CYCLES = 2560;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_COUNTERS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Ports
  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;

  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic [0:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;

  wire [8:0] m_axi_arid;
  wire [47:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [3:0] m_axi_arcache;
  wire [2:0] m_axi_arprot;
  wire [3:0] m_axi_arqos;
  wire m_axi_arvalid;
  logic m_axi_arready;

  logic [8:0] m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [63:0] m_axi_rcheck;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  wire m_axi_rready;

  logic pool_req_valid [LANES];
  wire pool_req_ready [LANES];
  wire [511:0] pool_data [LANES];
  wire [6:0] pool_data_slot [LANES];
  wire pool_data_last [LANES];
  wire [1:0] pool_data_err [LANES];
  wire pool_data_valid [LANES];
  logic pool_data_ready [LANES];
  logic pool_retire_valid [LANES];
  wire pool_retire_ready [LANES];
  logic [6:0] pool_retire_slot [LANES];

  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic scan_en;
  logic test_mode;

  esp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rcheck(m_axi_rcheck),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .pool0_req_valid(pool_req_valid[0]),
    .pool0_req_ready(pool_req_ready[0]),
    .pool0_data(pool_data[0]),
    .pool0_data_slot(pool_data_slot[0]),
    .pool0_data_last(pool_data_last[0]),
    .pool0_data_err(pool_data_err[0]),
    .pool0_data_valid(pool_data_valid[0]),
    .pool0_data_ready(pool_data_ready[0]),
    .pool0_retire_valid(pool_retire_valid[0]),
    .pool0_retire_ready(pool_retire_ready[0]),
    .pool0_retire_slot(pool_retire_slot[0]),
    .pool1_req_valid(pool_req_valid[1]),
    .pool1_req_ready(pool_req_ready[1]),
    .pool1_data(pool_data[1]),
    .pool1_data_slot(pool_data_slot[1]),
    .pool1_data_last(pool_data_last[1]),
    .pool1_data_err(pool_data_err[1]),
    .pool1_data_valid(pool_data_valid[1]),
    .pool1_data_ready(pool_data_ready[1]),
    .pool1_retire_valid(pool_retire_valid[1]),
    .pool1_retire_ready(pool_retire_ready[1]),
    .pool1_retire_slot(pool_retire_slot[1]),
    .pool2_req_valid(pool_req_valid[2]),
    .pool2_req_ready(pool_req_ready[2]),
    .pool2_data(pool_data[2]),
    .pool2_data_slot(pool_data_slot[2]),
    .pool2_data_last(pool_data_last[2]),
    .pool2_data_err(pool_data_err[2]),
    .pool2_data_valid(pool_data_valid[2]),
    .pool2_data_ready(pool_data_ready[2]),
    .pool2_retire_valid(pool_retire_valid[2]),
    .pool2_retire_ready(pool_retire_ready[2]),
    .pool2_retire_slot(pool_retire_slot[2]),
    .pool3_req_valid(pool_req_valid[3]),
    .pool3_req_ready(pool_req_ready[3]),
    .pool3_data(pool_data[3]),
    .pool3_data_slot(pool_data_slot[3]),
    .pool3_data_last(pool_data_last[3]),
    .pool3_data_err(pool_data_err[3]),
    .pool3_data_valid(pool_data_valid[3]),
    .pool3_data_ready(pool_data_ready[3]),
    .pool3_retire_valid(pool_retire_valid[3]),
    .pool3_retire_ready(pool_retire_ready[3]),
    .pool3_retire_slot(pool_retire_slot[3]),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Bench models
  esp_stream_source source;
  esp_fabric fabric;
  esp_lane lanes [LANES];
  esp_scoreboard scoreboard;

  real period_ns;
  string test_name;
  int seed;
  longint edge_number;
  longint watchdog_edges;

  // Reset and port state seen by the monitor
  bit reset_armed;
  bit in_reset;
  longint release_edge;
  bit stream_ready_seen;
  longint stream_ready_edge;
  bit retire_ready_seen;
  bit ports_up;
  bit retire_ready_strict;
  bit bist_watch;
  longint noisy_edges[$];
  longint quiet_from;
  longint req_blocked_until [LANES];

  // Handshake holds seen by the monitor
  bit ar_waiting;
  logic [80:0] ar_payload;
  bit ar_presented;
  longint ar_present_edge;
  bit data_waiting [LANES];
  logic [521:0] data_payload [LANES];

  // Read data channel use in the workload window
  bit count_read_channel;
  int read_beats;
  int read_stalls;
  int read_idle;

  // Read beats taken for each partition, the last ten
  longint fill_accept_edges [4][$];

  // Prefetch latency of each accepted read address
  int prefetch_latencies[$];
  logic [47:0] prefetch_addresses[$];
  longint stream_accept_edges[$];

  // COUNTERS model, reader and the last drops seen at the ports
  esp_counters_model counters;
  bit clk_running = 1'b1;
  real edge_time;
  bit counters_stop = 1'b0;
  bit counters_busy = 1'b0;
  int counters_reads = 0;
  longint retire_drop_edge [LANES];
  longint fill_drop_edge [4];
  longint fill_drop_count_edge [4];

  // Fill router's buffer as seen at the read data channel. m_axi_rready is
  // judged against it once it has been seen at 1 after a reset or BIST.
  esp_fill_buffer_model fill_buffer;
  bit fill_port_up;

  // Clocks

  // clk stops low while clk_running is 0
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      if (clk_running || clk)
        clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Cycle loop: inputs change after the rising edge, outputs are sampled
  // just before the next one
  initial begin
    edge_number = 0;
    @(posedge clk);
    void'($urandom(seed + 1));
    forever begin
      if (edge_number > 0)
        @(posedge clk);
      edge_number++;
      esp_log::edge_number = edge_number;
      edge_time = $realtime;
      counters.clk_edge(edge_number, $realtime);
      #(period_ns * 0.2);
      drive_inputs();
      #(period_ns * 0.7);
      sample_outputs();
      if (edge_number > watchdog_edges) begin
        esp_log::fail($sformatf("watchdog: test %s still running after %0d cycles (%s)",
                                test_name, watchdog_edges, scoreboard.summary()));
        finish_run();
      end
      if (esp_log::errors >= esp_log::error_limit)
        finish_run();
    end
  end

  // The COUNTERS model follows both clocks and both resets. In test mode
  // rst_n reaches the core past the synchronizer.
  always @(posedge tck)
    if (counters != null) begin
      if (trst_n === 1'b1)
        counters.tck_edge(tms, tdi, $realtime);
      else
        counters.ack_edge($realtime);
    end

  always @(negedge trst_n)
    if (counters != null)
      counters.tap_reset($realtime);

  always @(posedge trst_n)
    if (counters != null)
      counters.tap_release();

  always @(negedge rst_n)
    if (counters != null)
      counters.core_reset_fall();

  always @(posedge rst_n)
    if (counters != null)
      counters.core_reset_rise(test_mode ? 0 : 2);

  task automatic drive_inputs();
    if (!rst_n) begin
      s_axis_tvalid = 1'b0;
      m_axi_arready = 1'b0;
      m_axi_rvalid = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        pool_req_valid[i] = 1'b0;
        pool_data_ready[i] = 1'b0;
        pool_retire_valid[i] = 1'b0;
      end
      return;
    end

    source.drive();
    s_axis_tvalid = source.valid;
    if (source.valid) begin
      s_axis_tdata = source.current.data;
      s_axis_tkeep = source.current.keep;
      s_axis_tuser = source.current.user;
      s_axis_tlast = source.current.last;
    end

    fabric.drive(edge_number);
    m_axi_arready = fabric.ar_ready;
    m_axi_rvalid = fabric.r_valid;
    if (fabric.r_valid) begin
      m_axi_rid = fabric.r_id;
      m_axi_rdata = fabric.r_data;
      m_axi_rcheck = fabric.r_check;
      m_axi_rresp = fabric.r_resp;
      m_axi_rlast = fabric.r_last;
    end

    for (int i = 0; i < LANES; i++) begin
      lanes[i].drive(edge_number, scoreboard.rows_known[i]);
      pool_req_valid[i] = lanes[i].req_valid;
      pool_data_ready[i] = lanes[i].data_ready;
      pool_retire_valid[i] = lanes[i].retire_valid;
      if (lanes[i].retire_valid)
        pool_retire_slot[i] = 7'(lanes[i].retire_current.slot);
    end
  endtask

  function automatic logic [14:0] handshake_outputs();
    logic [14:0] outputs;
    outputs[0] = s_axis_tready;
    outputs[1] = m_axi_arvalid;
    outputs[2] = m_axi_rready;
    for (int i = 0; i < LANES; i++) begin
      outputs[3 + 3 * i] = pool_req_ready[i];
      outputs[4 + 3 * i] = pool_data_valid[i];
      outputs[5 + 3 * i] = pool_retire_ready[i];
    end
    return outputs;
  endfunction

  function automatic string output_names(input logic [14:0] outputs);
    string names;
    string port_names [15] = '{"s_axis_tready", "m_axi_arvalid", "m_axi_rready",
                               "pool0_req_ready", "pool0_data_valid", "pool0_retire_ready",
                               "pool1_req_ready", "pool1_data_valid", "pool1_retire_ready",
                               "pool2_req_ready", "pool2_data_valid", "pool2_retire_ready",
                               "pool3_req_ready", "pool3_data_valid", "pool3_retire_ready"};
    names = "";
    for (int i = 0; i < 15; i++)
      if (outputs[i] !== 1'b0)
        names = {names, " ", port_names[i], "=", $sformatf("%b", outputs[i])};
    return names;
  endfunction

  function automatic void check_outputs_low(input string when);
    logic [14:0] outputs;
    outputs = handshake_outputs();
    if (outputs !== '0)
      esp_log::fail($sformatf("valid or ready output not 0 %s:%s", when, output_names(outputs)));
  endfunction

  function automatic void reset_models();
    source.reset();
    fabric.reset();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].reset();
      req_blocked_until[i] = -1;
      data_waiting[i] = 0;
      fill_accept_edges[i].delete();
    end
    scoreboard.reset();
    fill_buffer.reset();
    fill_port_up = 0;
    ar_waiting = 0;
    ar_presented = 0;
    stream_ready_seen = 0;
    retire_ready_seen = 0;
    ports_up = 0;
  endfunction

  // Directory clears other than a reset (BIST) start the port watch again
  function automatic void restart_port_watch();
    stream_ready_seen = 0;
    retire_ready_seen = 0;
    ports_up = 0;
  endfunction

  task automatic sample_outputs();
    logic [14:0] outputs;
    int number;
    longint request_edge;
    esp_lookup_t lookup;
    esp_lookup_t found[$];
    esp_read_t read;
    logic [80:0] ar_now;
    logic [521:0] data_now;
    bit all_retire_ready;
    bit earlier_clean;
    bit clean;
    bit fill_taken;
    bit fill_kept;

    outputs = handshake_outputs();

    if (!rst_n) begin
      if (!in_reset) begin
        reset_models();
        in_reset = 1;
      end
      if (reset_armed)
        check_outputs_low("during reset");
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_edge = edge_number;
    end
    if (!reset_armed)
      return;

    // Four-state runs: control outputs are known once reset has acted
    if ($isunknown(outputs))
      esp_log::fail($sformatf("unknown valid or ready output after reset:%s", output_names(outputs)));

    // While BIST may run, cycles with an active port are kept. A bracket of
    // two status captures that both read running must contain none of them.
    if (bist_watch && outputs !== '0 && noisy_edges.size() < 64)
      noisy_edges.push_back(edge_number);

    if (edge_number - release_edge < longint'(CLEAR_CYCLES)) begin
      if (s_axis_tready !== 1'b0)
        esp_log::fail($sformatf("s_axis_tready is 1 %0d cycles after reset release, within the directory clear",
                                edge_number - release_edge));
      for (int i = 0; i < LANES; i++)
        if (pool_req_ready[i] !== 1'b0 || pool_retire_ready[i] !== 1'b0)
          esp_log::fail($sformatf("pool%0d request or retire ready %0d cycles after reset release, within the directory clear",
                                  i, edge_number - release_edge));
    end

    all_retire_ready = 1;
    for (int i = 0; i < LANES; i++)
      if (pool_retire_ready[i] !== 1'b1)
        all_retire_ready = 0;
    if (s_axis_tready === 1'b1 && !stream_ready_seen) begin
      stream_ready_seen = 1;
      stream_ready_edge = edge_number;
    end
    if (all_retire_ready)
      retire_ready_seen = 1;
    if (retire_ready_strict && ports_up && !all_retire_ready)
      esp_log::fail("poolN_retire_ready fell while the block is out of reset, not clearing and not in BIST");
    if (stream_ready_seen && retire_ready_seen)
      ports_up = 1;

    // Index stream
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      scoreboard.stream_beat(s_axis_tdata, s_axis_tkeep, s_axis_tuser[0], edge_number + 1, found);
      source.take(edge_number + 1);
      stream_accept_edges.push_back(edge_number + 1);
      if (s_axis_tuser[0] && (s_axis_tdata[3:0] == OP_SET_BASE || s_axis_tdata[3:0] == OP_INVALIDATE))
        retire_ready_strict = 0;
    end

    // Read address channel
    ar_now = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache,
              m_axi_arprot, m_axi_arqos};
    if (ar_waiting && (m_axi_arvalid !== 1'b1 || ar_now !== ar_payload))
      esp_log::fail("m_axi_arvalid fell or the read address changed before ARREADY");
    if (m_axi_arvalid === 1'b1) begin
      if (!ar_presented) begin
        ar_presented = 1;
        ar_present_edge = edge_number;
      end
      if (m_axi_arready) begin
        read = fabric.take_ar(m_axi_arid, m_axi_araddr, edge_number + 1);
        number = scoreboard.prefetch(m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                             m_axi_arcache, m_axi_arprot, m_axi_arqos, read, edge_number + 1, lookup);
        if (lookup.generation >= 0) begin
          prefetch_latencies.push_back(int'(ar_present_edge - lookup.accept_edge));
          prefetch_addresses.push_back(m_axi_araddr);
        end
        ar_presented = 0;
      end
    end
    ar_waiting = m_axi_arvalid === 1'b1 && !m_axi_arready;
    ar_payload = ar_now;

    // Read data channel
    if (count_read_channel) begin
      if (!m_axi_rvalid)
        read_idle++;
      else if (m_axi_rready !== 1'b1)
        read_stalls++;
      else
        read_beats++;
    end
    check_fill_ready();
    fill_taken = m_axi_rvalid && m_axi_rready === 1'b1;
    fill_kept = 1;
    if (fill_taken) begin
      check_fill_pace(int'(m_axi_rid[8:7]));
      fill_kept = fabric.take_r(edge_number + 1);
      if (fill_kept)
        scoreboard.fill_beat(m_axi_rid, m_axi_rresp, edge_number + 1);
      else
        fill_drop_edge[m_axi_rid[8:7]] = edge_number + 1;
    end
    fill_router_edge(fill_taken, int'(m_axi_rid[8:7]), !fill_kept);

    // Pooling lanes
    for (int i = 0; i < LANES; i++) begin
      if (edge_number <= req_blocked_until[i] && pool_req_ready[i] !== 1'b0)
        esp_log::fail($sformatf("pool%0d_req_ready is 1 within three cycles of an accepted request", i));
      if (pool_req_valid[i] && pool_req_ready[i] === 1'b1) begin
        lanes[i].take_request(edge_number + 1);
        req_blocked_until[i] = edge_number + 3;
      end

      data_now = {pool_data[i], pool_data_slot[i], pool_data_last[i], pool_data_err[i]};
      if (data_waiting[i] && (pool_data_valid[i] !== 1'b1 || data_now !== data_payload[i]))
        esp_log::fail($sformatf("pool%0d_data_valid fell or its beat changed before pool%0d_data_ready", i, i));
      if (pool_data_valid[i] === 1'b1) begin
        if (!lanes[i].beat_seen) begin
          lanes[i].beat_seen = 1;
          lanes[i].beat_appear_edge = edge_number;
          if (lanes[i].beat == 0) begin
            if (lanes[i].rows_delivered >= lanes[i].requests_accepted)
              esp_log::fail($sformatf("pool%0d delivers a row that was not requested", i));
            if (lanes[i].unretired >= UNRETIRED_LIMIT)
              esp_log::fail($sformatf("pool%0d delivers a row while %0d rows are delivered and not retired",
                                      i, lanes[i].unretired));
          end
        end
        if (pool_data_ready[i]) begin
          request_edge = lanes[i].request_edges.size() > 0 ? lanes[i].request_edges[0] : -1;
          earlier_clean = lanes[i].request_pending.size() > 0 &&
                          (lanes[i].request_pending[0] == 0 || lanes[i].last_row_clean);
          number = scoreboard.data_beat(i, int'(pool_data_slot[i]), pool_data[i], pool_data_err[i],
                                pool_data_last[i], edge_number + 1, lanes[i].beat_appear_edge,
                                request_edge, earlier_clean, clean);
          lanes[i].beat_seen = 0;
          lanes[i].beat = lanes[i].beat == 0 ? 1 : 0;
          if (number != -1) begin
            lanes[i].last_row_clean = clean;
            lanes[i].row_done(int'(pool_data_slot[i]), number, edge_number + 1);
          end
        end
      end
      data_waiting[i] = pool_data_valid[i] === 1'b1 && !pool_data_ready[i];
      data_payload[i] = data_now;

      if (pool_retire_valid[i] && pool_retire_ready[i] === 1'b1) begin
        if (lanes[i].retire_current.stray) begin
          counters.retire_dropped(i, edge_number + 1);
          retire_drop_edge[i] = edge_number + 1;
        end
        scoreboard.retire(i, lanes[i].retire_current.fill, edge_number + 1);
        lanes[i].take_retire();
      end
    end
  endtask

  // m_axi_rready is registered from the beats held after the last edge. BIST
  // and reset hold it at 0 with the buffer empty, and the specification does
  // not give the edge at which it first rises afterwards, so a 0 with room
  // in the buffer is judged only once it has been seen at 1.
  function automatic void check_fill_ready();
    if (bist_watch)
      fill_port_up = 0;
    else if (m_axi_rready === 1'b1)
      fill_port_up = 1;
    if (m_axi_rready === 1'b1 && !fill_buffer.ready())
      esp_log::fail("m_axi_rready is 1 while both entries of the fill router's buffer are held");
    else if (fill_port_up && m_axi_rready !== 1'b1 && fill_buffer.ready())
      esp_log::fail($sformatf("m_axi_rready is %b while %0d of the fill router's two entries are held",
                              m_axi_rready, fill_buffer.held.size()));
  endfunction

  // A dropped fill beat is counted once the model knows its wait in the
  // buffer, which is always before the edge it is counted from
  function automatic void fill_router_edge(input bit taken, input int partition, input bit dropped);
    esp_fill_beat_t left;
    int wait_cycles;
    if (fill_buffer.step(edge_number + 1, taken, partition, dropped, left, wait_cycles) && left.dropped) begin
      counters.fill_dropped(left.partition, left.taken_edge, wait_cycles);
      fill_drop_count_edge[left.partition] = left.taken_edge + wait_cycles + left.partition +
                                             DROP_COUNT_EDGES;
    end
    if (fill_buffer.held.size() > 2)
      esp_log::fail($sformatf("bench: the fill router model holds %0d beats", fill_buffer.held.size()));
  endfunction

  // The specification's example: beats of one partition offered at every
  // edge from idle are taken at edges 1, 2, 3 and 4, then two in every four
  function automatic void check_fill_example();
    esp_fill_buffer_model example;
    esp_fill_beat_t left;
    int wait_cycles;
    bit taken [1:40];
    int count;
    string edges;
    example = new();
    edges = "";
    for (int e = 1; e <= 40; e++) begin
      taken[e] = example.ready();
      void'(example.step(e, taken[e], 0, 0, left, wait_cycles));
      if (taken[e])
        edges = {edges, $sformatf(" %0d", e)};
    end
    count = 0;
    for (int e = 1; e <= 4; e++)
      count += taken[e];
    if (count != 4)
      esp_log::fail($sformatf("bench: the fill router model takes beats at edges%s", edges));
    for (int e = 5; e <= 37; e++) begin
      count = 0;
      for (int i = e; i < e + 4; i++)
        count += taken[i];
      if (count != 2) begin
        esp_log::fail($sformatf("bench: the fill router model takes %0d beats at edges %0d to %0d (edges%s)",
                                count, e, e + 3, edges));
        break;
      end
    end
  endfunction

  // The router lets at most two beats of one partition into the fill chain in
  // any four cycles and buffers two more, so the port takes at most ten of
  // them in any 16 cycles
  function automatic void check_fill_pace(input int partition);
    longint first;
    fill_accept_edges[partition].push_back(edge_number);
    if (fill_accept_edges[partition].size() <= 10)
      return;
    first = fill_accept_edges[partition].pop_front();
    if (edge_number - first < 16)
      esp_log::fail($sformatf("m_axi_rready took 11 beats for partition %0d in %0d cycles, above the fill chain's limit",
                              partition, edge_number - first + 1));
  endfunction

  function automatic void finish_run();
    $display("fill router: %0d beats taken, %0d waited in the buffer (%0d of them dropped), longest wait %0d cycles, at most %0d held",
             fill_buffer.beats, fill_buffer.waited, fill_buffer.dropped_waited, fill_buffer.longest_wait,
             fill_buffer.most_held);
    $display("directory: %0d lookups replayed, %0d of them open to either outcome, %0d rows fetched without an entry",
             scoreboard.judged_lookups, scoreboard.open_lookups, scoreboard.unowned_fetches);
    if (esp_log::errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d errors in test %s", esp_log::errors, test_name);
    $finish;
  endfunction

  // Rows

  int row_counter;
  bit used_rows [logic [31:0]];

  function automatic logic [31:0] fresh_row_hash(input logic [15:0] target, input logic [15:0] mask);
    logic [31:0] x;
    logic [63:0] seed_word;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      seed_word = mix64(64'(row_counter) ^ (64'(seed) << 40));
      row_counter++;
      x = index_with_hash(target, mask, seed_word[31:0]);
      if (((index_hash(x) ^ target) & mask) == 16'd0 && !used_rows.exists(x)) begin
        used_rows[x] = 1;
        return x;
      end
    end
    esp_log::fail($sformatf("bench: no fresh row with hash %h under mask %h", target, mask));
    return 32'd0;
  endfunction

  function automatic logic [31:0] fresh_row(input int partition);
    return fresh_row_hash(16'(partition), 16'h0003);
  endfunction

  // A set below 0 is left to chance
  function automatic logic [31:0] fresh_row_sets(input int partition, input int set0, input int set1);
    logic [15:0] target;
    logic [15:0] mask;
    target = 16'(partition);
    mask = 16'h0003;
    if (set0 >= 0) begin
      target[8:2] = 7'(set0);
      mask[8:2] = '1;
    end
    if (set1 >= 0) begin
      target[15:9] = 7'(set1);
      mask[15:9] = '1;
    end
    return fresh_row_hash(target, mask);
  endfunction

  function automatic int other_set(input int set);
    return (set + 1 + $urandom_range(126)) % 128;
  endfunction

  // Address of a row under the table base that the stream has accepted last
  function automatic logic [47:0] address_of(input logic [31:0] row);
    return row_address(scoreboard.model.settings.base, row);
  endfunction

  function automatic void shuffle_partitions(ref int order [4]);
    int other;
    int swap;
    for (int i = 0; i < 4; i++)
      order[i] = i;
    for (int i = 3; i > 0; i--) begin
      other = $urandom_range(i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
  endfunction

  // Stream

  function automatic void send_words(input logic [31:0] words [8], input logic [7:0] present,
                                     input bit last);
    logic [255:0] data;
    logic [31:0] keep;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = present[i] ? words[i] : $urandom();
      keep[4 * i +: 4] = present[i] ? 4'hF : 4'h0;
    end
    source.push(data, keep, 1'b0, last);
  endfunction

  // Rows in beats of eight, the last one partial
  function automatic void send_rows(input logic [31:0] rows [$]);
    logic [31:0] words [8];
    logic [7:0] present;
    int count;
    count = 0;
    present = '0;
    foreach (rows[i]) begin
      words[count] = rows[i];
      present[count] = 1'b1;
      count++;
      if (count == 8) begin
        send_words(words, present, 1'($urandom_range(1)));
        count = 0;
        present = '0;
      end
    end
    if (count > 0)
      send_words(words, present, 1'b1);
  endfunction

  function automatic void send_row(input logic [31:0] row);
    logic [31:0] rows [$];
    rows.push_back(row);
    send_rows(rows);
  endfunction

  // Waits

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ports(input int limit, input string what);
    longint start;
    start = edge_number;
    while (!ports_up) begin
      @(posedge clk);
      if (edge_number - start > longint'(limit)) begin
        esp_log::fail($sformatf("ports not ready %0d cycles %s", limit, what));
        return;
      end
    end
  endtask

  function automatic bit bench_idle();
    if (!source.idle() || !fabric.idle() || scoreboard.outstanding() != 0)
      return 0;
    for (int i = 0; i < LANES; i++)
      if (!lanes[i].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = edge_number;
    while (!bench_idle()) begin
      @(posedge clk);
      if (edge_number - start > longint'(limit)) begin
        esp_log::fail($sformatf("%s not finished after %0d cycles: %s, %0d reads open, %0d beats queued",
                                what, limit, scoreboard.summary(), fabric.reads.size(), source.queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_fetched(input int partition, input logic [47:0] address, input int count,
                              input int limit, input string what);
    longint start;
    start = edge_number;
    while (scoreboard.fetches(partition, address) < count) begin
      @(posedge clk);
      if (edge_number - start > longint'(limit)) begin
        esp_log::fail($sformatf("%s: no prefetch of address %h within %0d cycles", what, address, limit));
        return;
      end
    end
  endtask

  task automatic wait_delivered(input int lane, input int rows, input int limit, input string what);
    longint start;
    start = edge_number;
    while (lanes[lane].rows_delivered < rows) begin
      @(posedge clk);
      if (edge_number - start > longint'(limit)) begin
        esp_log::fail($sformatf("%s: lane %0d delivered %0d of %0d rows within %0d cycles",
                                what, lane, lanes[lane].rows_delivered, rows, limit));
        return;
      end
    end
  endtask

  task automatic wait_source_empty(input int limit, input string what);
    longint start;
    start = edge_number;
    while (!source.idle()) begin
      @(posedge clk);
      if (edge_number - start > longint'(limit)) begin
        esp_log::fail($sformatf("%s: stream beats not accepted within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Returns a tenth of a cycle after edge target, before that cycle's inputs
  // are driven
  task automatic at_edge(input longint target);
    do begin
      @(posedge clk);
      #(period_ns * 0.1);
    end while (edge_number < target);
    if (edge_number != target)
      esp_log::fail($sformatf("bench: edge %0d had passed when it was waited for", target));
  endtask

  // A beat taken at edge accept_edge puts word 0 in its partition's input
  // register at accept_edge + 3. The stream must be ready then, or the case
  // would run with other spacing.
  task automatic send_words_at(input logic [31:0] words [8], input logic [7:0] present,
                               input longint accept_edge);
    if (!source.idle())
      esp_log::fail("bench: stream busy before a timed beat");
    at_edge(accept_edge - 1);
    send_words(words, present, 1'b1);
    at_edge(accept_edge);
    if (source.last_accept_edge != accept_edge)
      esp_log::fail($sformatf("s_axis_tready low at edge %0d, where a beat of a hazard case was due",
                              accept_edge));
  endtask

  function automatic void expect_fetches(input logic [31:0] row, input int count, input string what);
    int fetched;
    fetched = scoreboard.fetches(index_partition(row), address_of(row));
    if (fetched != count)
      esp_log::fail($sformatf("%s: row %h fetched %0d times, expected %0d", what, row, fetched, count));
  endfunction

  function automatic void expect_slot(input logic [31:0] row, input int slot, input string what);
    int taken;
    taken = scoreboard.slot_of(index_partition(row), address_of(row));
    if (taken != slot)
      esp_log::fail($sformatf("%s: row %h took slot %0d, expected the lowest free slot %0d", what, row,
                              taken, slot));
  endfunction

  // Latency of the last prefetch of an address, or -1
  function automatic int prefetch_latency_of(input logic [47:0] address);
    for (int i = prefetch_addresses.size() - 1; i >= 0; i--)
      if (prefetch_addresses[i] == address)
        return prefetch_latencies[i];
    return -1;
  endfunction

  // Resets

  task automatic assert_reset_mid_cycle();
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b0;
    #(period_ns * 0.05);
    check_outputs_low("just after rst_n fell");
  endtask

  task automatic release_reset(input int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    retire_ready_strict = 1;
  endtask

  task automatic pulse_reset(input int cycles);
    assert_reset_mid_cycle();
    release_reset(cycles);
  endtask

  task automatic power_on(input int release_cycles = 40);
    repeat (2) @(posedge clk);
    reset_armed = 1;
    #(TCK_PERIOD_NS * 2.0);
    trst_n = 1'b1;
    release_reset(release_cycles);
    tap_idle();
    wait_ports(1000, "after the power-on reset");
  endtask

  // Test access port

  function automatic void tap_fail(input string text);
    esp_log::fail(text);
  endfunction

  `include "tb/esp_tap_tasks.svh"

  task automatic bist_write_start(input logic value, output logic previous);
    logic [63:0] out;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {63'd0, value}, out);
    previous = out[0];
  endtask

  // Every DR scan ends in Update-DR, so the expected value is written back
  // to leave the start bit unchanged when it reads as expected
  task automatic bist_read_start(input logic expected, output logic value);
    logic [63:0] out;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {63'd0, expected}, out);
    value = out[0];
  endtask

  // Status scan with the instruction already loaded
  task automatic bist_scan_status(output logic [33:0] status);
    logic [63:0] out;
    tap_dr(34, 64'd0, out);
    status = out[33:0];
    if (status[1] === 1'b1) begin
      if (quiet_from >= 0)
        foreach (noisy_edges[i])
          if (noisy_edges[i] > quiet_from && noisy_edges[i] < tap_capture_edge)
            esp_log::fail($sformatf("a valid or ready output was 1 at edge %0d while BIST ran",
                                    noisy_edges[i]));
      quiet_from = tap_capture_edge;
    end else
      quiet_from = -1;
    noisy_edges.delete();
  endtask

  task automatic bist_read_status(output logic [33:0] status);
    tap_ir(IR_BIST_STATUS);
    bist_scan_status(status);
  endtask

  // COUNTERS

  // Strays name the top slot of their partition. The tests that send them
  // keep under a third of the slots busy, and a miss takes the lowest free
  // slot, so the top slot never has a fill pending or a reader and every
  // stray is dropped.
  localparam int STRAY_SLOT = SLOTS - 1;

  function automatic string counters_text(input logic [64:0] value);
    return $sformatf("ready %b, retires %0d %0d %0d %0d, fill beats %0d %0d %0d %0d", value[64],
                     value[7:0], value[23:16], value[39:32], value[55:48], value[15:8],
                     value[31:24], value[47:40], value[63:56]);
  endfunction

  // A ready read of base with more drops, each count saturating at 255
  function automatic logic [64:0] counters_plus(input logic [64:0] base, input int retire_drops [4],
                                                input int fill_drops [4]);
    logic [64:0] value;
    int count;
    value = base;
    value[64] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      count = int'(base[16 * k +: 8]) + retire_drops[k];
      value[16 * k +: 8] = 8'(count > 255 ? 255 : count);
      count = int'(base[16 * k + 8 +: 8]) + fill_drops[k];
      value[16 * k + 8 +: 8] = 8'(count > 255 ? 255 : count);
    end
    return value;
  endfunction

  // One data scan of COUNTERS from Run-Test/Idle or Update-DR. A chained scan
  // ends in Update-DR, so that the next one goes straight to Select-DR-Scan,
  // and any other in Run-Test/Idle. A split above 0 rests pause cycles in
  // Pause-DR after that many bits.
  task automatic counters_scan(input bit chained, input int split, input int pause,
                               output logic [64:0] value);
    logic bit_out;
    string resume;
    int captures;
    resume = "";
    for (int i = 0; i < pause; i++)
      resume = {resume, "0"};
    resume = {resume, "10"};
    captures = counters.captures;
    tap_tms("100");
    for (int i = 0; i < 65; i++) begin
      tap_step(i == split - 1 || i == 64, 1'b0, bit_out);
      value[i] = bit_out;
      if (i == split - 1 && i < 64)
        tap_tms(resume);
    end
    tap_tms(chained ? "1" : "10");
    if (counters.captures != captures + 1)
      esp_log::fail($sformatf("bench: the model saw %0d captures of COUNTERS in one scan",
                              counters.captures - captures));
  endtask

  // Checks a read against the model. ready is 1 or 0 where the specification
  // alone decides it, else -1.
  function automatic void counters_check(input logic [64:0] value, input int ready,
                                         input string when);
    if ($isunknown(value)) begin
      esp_log::fail($sformatf("COUNTERS %s: unknown bits in %b", when, value));
      return;
    end
    if (value[64] == 1'b0 && value[63:0] != 64'd0)
      esp_log::fail($sformatf("COUNTERS %s: not ready but not 65 zeros (%s)", when,
                              counters_text(value)));
    if (ready == 1 && value[64] != 1'b1)
      esp_log::fail($sformatf("COUNTERS %s: not ready, expected a snapshot", when));
    if (ready == 0 && value != 65'd0)
      esp_log::fail($sformatf("COUNTERS %s: %s, expected 65 zeros", when, counters_text(value)));
    if (!counters.capture_loaded)
      esp_log::fail($sformatf("bench: COUNTERS %s is ready in the model before any snapshot", when));
    else if (value != counters.capture_value && value != counters.capture_late)
      esp_log::fail($sformatf("COUNTERS %s: %s, expected %s (snapshot at edge %0d)", when,
                              counters_text(value), counters_text(counters.capture_value),
                              counters.capture_snapshot_edge));
  endfunction

  // The scan rests one cycle in Pause-DR after 21 bits, so the upper bits wait
  // in the shift register over an odd number of tck edges
  task automatic check_counters(input int retire_drops [4], input int fill_drops [4],
                                input string when);
    logic [64:0] value;
    tap_ir(IR_COUNTERS);
    counters_scan(1'b0, 21, 1, value);
    counters_check(value, 1, when);
    for (int k = 0; k < 4; k++) begin
      if (value[16 * k +: 8] !== 8'(retire_drops[k]))
        esp_log::fail($sformatf("COUNTERS %s: partition %0d dropped retires %0d, expected %0d",
                                when, k, value[16 * k +: 8], retire_drops[k]));
      if (value[16 * k + 8 +: 8] !== 8'(fill_drops[k]))
        esp_log::fail($sformatf("COUNTERS %s: partition %0d dropped fill beats %0d, expected %0d",
                                when, k, value[16 * k + 8 +: 8], fill_drops[k]));
    end
  endtask

  // Strays, each presented from edge due on
  function automatic void send_stray_retire(input int lane, input longint due);
    if (scoreboard.fill_in_slot(lane, STRAY_SLOT) >= 0)
      esp_log::fail($sformatf("bench: a prefetch took slot %0d of partition %0d, which strays name",
                              STRAY_SLOT, lane));
    lanes[lane].push_stray_retire(STRAY_SLOT, due);
  endfunction

  function automatic void send_stray_fill(input int partition, input bit last, input longint due);
    if (scoreboard.fill_in_slot(partition, STRAY_SLOT) >= 0)
      esp_log::fail($sformatf("bench: a prefetch took slot %0d of partition %0d, which strays name",
                              STRAY_SLOT, partition));
    fabric.push_stray({2'(partition), 7'(STRAY_SLOT)}, last, due);
  endfunction

  // Strays on an idle block, waited for until all are counted
  task automatic send_strays_now(input int retire_drops [4], input int fill_drops [4]);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < retire_drops[k]; i++)
        send_stray_retire(k, edge_number);
      for (int i = 0; i < fill_drops[k]; i++)
        send_stray_fill(k, 1'(i), edge_number);
    end
    wait_idle(1000, "strays");
    wait_edges(8);
  endtask

  // The clock stops low, and the cycle loop waits for its next rising edge
  task automatic stop_clock();
    clk_running = 1'b0;
    wait (clk === 1'b0);
    #(2.0 * period_ns);
  endtask

  task automatic start_clock();
    clk_running = 1'b1;
    @(posedge clk);
  endtask

  // Waits in Run-Test/Idle until the TAP has just made a request that leaves
  // it at value, and returns a tenth of a nanosecond after that edge
  task automatic align_request(input bit value);
    int earlier;
    for (int i = 0; i < 12; i++) begin
      earlier = counters.requests;
      tap_idle();
      #0.1;
      if (counters.requests != earlier && counters.request == value)
        return;
    end
    esp_log::fail($sformatf("bench: no request to %b in 12 cycles of Run-Test/Idle", value));
  endtask

  // trst_n for two tck cycles from now, released on a falling edge with tms
  // at 1, so the TAP stays in Test-Logic-Reset until the next step
  task automatic trst_now();
    tms = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Reads COUNTERS until counters_stop is set. The reads come straight from
  // Update-DR, after Run-Test/Idle cycles or with a rest in Pause-DR, and
  // each must be ready and show the counts at its snapshot's edge.
  task automatic counters_reader(input string when);
    logic [64:0] value;
    bit chained;
    int kind;
    int idle_cycles [6] = '{0, 0, 0, 1, 0, 3};
    counters_busy = 1;
    counters_reads = 0;
    tap_ir(IR_COUNTERS);
    chained = 0;
    while (!counters_stop || chained) begin
      kind = counters_reads % 6;
      chained = !counters_stop && (kind < 2 || kind == 4);
      counters_scan(chained, kind == 4 ? 9 + counters_reads % 50 : 0, 3 + counters_reads % 17,
                    value);
      counters_check(value, 1, $sformatf("%s, read %0d", when, counters_reads));
      counters_reads++;
      if (!chained)
        repeat (idle_cycles[kind]) tap_idle();
    end
    counters_busy = 0;
  endtask

  // Starts BIST and waits until the status shows it running
  task automatic bist_start_running(input string when);
    logic previous;
    logic [33:0] status;
    retire_ready_strict = 0;
    bist_watch = 1;
    quiet_from = -1;
    bist_write_start(1'b1, previous);
    bist_read_status(status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0)
      esp_log::fail($sformatf("BIST %s: status %h after start, expected running and not refused",
                              when, status));
    ports_up = 0;
  endtask

  // Closes the quiet bracket before BIST is stopped
  task automatic bist_confirm_running(input string when);
    logic [33:0] status;
    bist_scan_status(status);
    if (status[1] !== 1'b1)
      esp_log::fail($sformatf("BIST %s: status %b, expected running", when, status[3:0]));
    bist_watch = 0;
    quiet_from = -1;
  endtask

  // Mixed traffic: misses and repeats over all partitions

  function automatic void send_mixed(input int count, input int repeat_percent,
                                     ref logic [31:0] pool [$]);
    logic [31:0] rows [$];
    logic [31:0] row;
    for (int i = 0; i < count; i++) begin
      if (pool.size() > 0 && $urandom_range(99) < repeat_percent)
        row = pool[$urandom_range(pool.size() - 1)];
      else begin
        row = fresh_row($urandom_range(3));
        pool.push_back(row);
        if (pool.size() > 64)
          void'(pool.pop_front());
      end
      rows.push_back(row);
    end
    send_rows(rows);
  endfunction

  function automatic void set_requests(input bit enable);
    for (int i = 0; i < LANES; i++)
      lanes[i].request_enable = enable;
  endfunction

  // Test: workload

  task automatic test_workload();
    localparam int LOOKAHEAD = 40;
    localparam int WARMUP = 200;
    localparam int WINDOW = 1600;
    localparam int SHORT_BURST = 32;
    localparam int FABRIC_BACKLOG = 28;
    logic [31:0] previous [4];
    bit fill_room;
    int misses;
    int lookups;
    logic [31:0] words [8];
    logic [31:0] resident [4][16];
    int order [4];
    int start_count [4];
    int lowest;
    longint window_start;
    longint window_end;
    longint burst_cycles [2];
    bit have_previous;
    bit window_open;
    bit room;
    bit used_set0 [int];
    bit used_set1 [int];
    int prefetches_before;
    int latency;
    int lone_worst;
    int burst_worst;
    int count;
    int partition;
    logic [31:0] row;
    logic [31:0] burst_rows [8];
    real rows_per_cycle;
    real lookups_per_cycle;

    power_on();
    fabric.latency_min = 16;
    fabric.latency_max = 16;
    fabric.interleave = 4;
    fabric.spread = 1;

    // Sustained traffic. Each beat looks up one row of every partition twice.
    // The rows are new, so the first lookup misses, while the fabric has
    // fewer than FABRIC_BACKLOG reads open, and are the last new rows
    // otherwise. The fabric is thus kept full and at most half the lookups
    // miss. The lanes start once the first rows are resident, so that a
    // backlog of resident rows stands in front of them.
    set_requests(0);
    have_previous = 0;
    misses = 0;
    lookups = 0;
    window_open = 0;
    window_start = -1;
    window_end = edge_number + 4000;

    // COUNTERS is read all through the sustained traffic while strays are
    // counted. The strays follow the edge number, not $urandom, so the
    // traffic draws the same numbers as without them.
    counters_stop = 0;
    counters_busy = 1;
    fork
      counters_reader("in the workload");
    join_none
    while (edge_number < window_end) begin
      if (edge_number % 29 == 0)
        send_stray_retire(int'(edge_number / 29) % 4, edge_number);
      if (edge_number % 43 == 0)
        send_stray_fill(int'(edge_number / 43) % 4, 1'(edge_number / 172), edge_number);
      room = 1;
      for (int p = 0; p < 4; p++)
        if (scoreboard.rows_known[p] < LOOKAHEAD)
          room = 0;
      if (window_start < 0 && room && fabric.idle()) begin
        set_requests(1);
        window_start = edge_number + longint'(WARMUP);
        window_end = window_start + longint'(WINDOW);
      end
      if (!window_open && window_start >= 0 && edge_number >= window_start) begin
        window_open = 1;
        for (int p = 0; p < 4; p++)
          start_count[p] = scoreboard.rows_delivered[p];
        scoreboard.measure_delivery = 1;
        count_read_channel = 1;
        $display("FIGURE steady_start_ns %0d", longint'($realtime));
      end
      room = source.queue.size() < 2;
      for (int p = 0; p < 4; p++)
        if (scoreboard.rows_known[p] - scoreboard.rows_delivered[p] >= LOOKAHEAD)
          room = 0;
      if (room) begin
        fill_room = !have_previous || fabric.reads.size() < FABRIC_BACKLOG;
        for (int p = 0; p < 4; p++)
          if (fill_room) begin
            previous[p] = fresh_row(p);
            misses++;
          end
        have_previous = 1;
        shuffle_partitions(order);
        for (int i = 0; i < 4; i++)
          words[i] = previous[order[i]];
        shuffle_partitions(order);
        for (int i = 0; i < 4; i++)
          words[4 + i] = previous[order[i]];
        send_words(words, 8'hFF, 1'($urandom_range(1)));
        lookups += 8;
      end
      @(posedge clk);
    end
    counters_stop = 1;
    if (!window_open)
      esp_log::fail("workload: the lanes never started");
    scoreboard.measure_delivery = 0;
    count_read_channel = 0;
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    $display("workload: read data channel in the window: %0d beats, %0d cycles held by m_axi_rready, %0d cycles without a beat",
             read_beats, read_stalls, read_idle);
    $display("workload: %0d of %0d lookups were misses", misses, lookups);
    lowest = WINDOW;
    for (int p = 0; p < 4; p++) begin
      count = scoreboard.rows_delivered[p] - start_count[p];
      $display("workload: partition %0d delivered %0d rows in %0d cycles", p, count, WINDOW);
      if (count < lowest)
        lowest = count;
    end
    rows_per_cycle = real'(lowest) / real'(WINDOW);
    wait_idle(3000, "workload drain");

    // Resident rows for the lookup bursts, with distinct sets in each partition
    set_requests(0);
    for (int p = 0; p < 4; p++) begin
      used_set0.delete();
      used_set1.delete();
      for (int k = 0; k < 16; k++) begin
        do
          row = fresh_row(p);
        while (used_set0.exists(index_set0(row)) || used_set1.exists(index_set1(row)));
        used_set0[index_set0(row)] = 1;
        used_set1[index_set1(row)] = 1;
        resident[p][k] = row;
      end
    end
    for (int k = 0; k < 16; k += 2) begin
      shuffle_partitions(order);
      for (int i = 0; i < 4; i++)
        words[i] = resident[order[i]][k];
      shuffle_partitions(order);
      for (int i = 0; i < 4; i++)
        words[4 + i] = resident[order[i]][k + 1];
      send_words(words, 8'hFF, 1'b0);
    end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 16; k++)
        wait_fetched(p, address_of(resident[p][k]), 1, 2000, "resident rows");
    set_requests(1);
    wait_idle(2000, "resident rows");

    // Each lookup burst is timed on the stream, from its first beat to the
    // first beat after the barrier that closes it. The difference of a short
    // and a full burst removes the fixed pipeline and barrier delay.
    for (int b = 0; b < 2; b++) begin
      count = b == 0 ? SHORT_BURST : SLOTS;
      prefetches_before = prefetch_addresses.size();
      stream_accept_edges.delete();
      for (int g = 0; g < count; g += 2) begin
        shuffle_partitions(order);
        for (int i = 0; i < 4; i++)
          words[i] = resident[order[i]][$urandom_range(15)];
        shuffle_partitions(order);
        for (int i = 0; i < 4; i++)
          words[4 + i] = resident[order[i]][$urandom_range(15)];
        send_words(words, 8'hFF, 1'b0);
      end
      source.push_config(4'h0, '0);
      source.push('0, '0, 1'b0, 1'b1);
      wait_source_empty(4 * count + 2000, "lookup burst");
      burst_cycles[b] = stream_accept_edges[stream_accept_edges.size() - 1] - stream_accept_edges[0];
      $display("workload: burst of %0d lookups a partition took %0d cycles on the stream", count,
               burst_cycles[b]);
      for (int i = prefetches_before; i < prefetch_addresses.size(); i++)
        esp_log::fail($sformatf("a lookup of resident row address %h in the burst missed",
                                prefetch_addresses[i]));
      wait_idle(6 * count + 2000, "lookup burst drain");
    end
    if (burst_cycles[1] > burst_cycles[0])
      lookups_per_cycle = real'(SLOTS - SHORT_BURST) / real'(burst_cycles[1] - burst_cycles[0]);
    else
      lookups_per_cycle = 0.0;

    // Lone misses among words 0 to 3 and 4 to 7 of a beat
    lone_worst = 0;
    for (int w = 0; w < 8; w++) begin
      partition = (3 * w + 1) % 4;
      row = fresh_row(partition);
      words[w] = row;
      send_words(words, 8'(1 << w), 1'b1);
      wait_fetched(partition, address_of(row), 1, 500, "lone miss");
      latency = prefetch_latency_of(address_of(row));
      $display("workload: lone miss in word %0d, prefetch latency %0d", w, latency);
      if (latency > lone_worst)
        lone_worst = latency;
      wait_edges(4);
    end

    // Beats of eight misses, spread and in one partition
    burst_worst = 0;
    for (int b = 0; b < 2; b++) begin
      wait_idle(2000, "before a beat of misses");
      for (int i = 0; i < 8; i++)
        burst_rows[i] = fresh_row(b == 0 ? i % 4 : 2);
      send_words(burst_rows, 8'hFF, 1'b1);
      for (int i = 0; i < 8; i++) begin
        wait_fetched(index_partition(burst_rows[i]), address_of(burst_rows[i]), 1, 500,
                     "beat of misses");
        latency = prefetch_latency_of(address_of(burst_rows[i]));
        if (latency > burst_worst)
          burst_worst = latency;
      end
    end
    wait_idle(2000, "workload end");
    wait (!counters_busy);
    $display("workload: %0d COUNTERS reads during the traffic", counters_reads);

    $display("FIGURE rows_per_cycle %.3f", rows_per_cycle);
    $display("FIGURE lookups_per_cycle %.3f", lookups_per_cycle);
    $display("FIGURE prefetch_latency %0d", lone_worst);
    $display("FIGURE delivery_latency %0d", scoreboard.delivery_worst);
    $display("FIGURE prefetch_latency_burst %0d", burst_worst);
    $display("FIGURE cycles %0d", edge_number);
    if (rows_per_cycle < ROWS_PER_CYCLE_BOUND)
      esp_log::fail($sformatf("rows_per_cycle %.3f below %.2f", rows_per_cycle, ROWS_PER_CYCLE_BOUND));
    if (lookups_per_cycle < LOOKUPS_PER_CYCLE_BOUND)
      esp_log::fail($sformatf("lookups_per_cycle %.3f below %.2f", lookups_per_cycle,
                              LOOKUPS_PER_CYCLE_BOUND));
    if (lone_worst > PREFETCH_LATENCY_BOUND)
      esp_log::fail($sformatf("prefetch_latency %0d above %0d", lone_worst, PREFETCH_LATENCY_BOUND));
    if (scoreboard.delivery_samples == 0)
      esp_log::fail("no delivery of a resident row was measured");
    if (scoreboard.delivery_worst > DELIVERY_LATENCY_BOUND)
      esp_log::fail($sformatf("delivery_latency %0d above %0d", scoreboard.delivery_worst,
                              DELIVERY_LATENCY_BOUND));
  endtask

  // Test: BIST, IDCODE and BYPASS

  task automatic test_bist();
    logic [63:0] out;
    logic [33:0] status;
    logic previous;
    longint first_edge;
    longint last_edge;
    int bist_cycles;
    int zeros [4];
    logic [3:0] codes [4];
    logic [31:0] pool [$];
    logic [29:0] fault_mask;
    longint done_edge;

    // Macros with an injected cell fault, bit m for macro m
    if (!$value$plusargs("bist_fault_mask=%h", fault_mask))
      fault_mask = '0;

    power_on();

    // IDCODE is selected by the TAP reset
    tap_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE)
      esp_log::fail($sformatf("IDCODE after TAP reset is %h, expected %h", out[31:0], IDCODE));
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE)
      esp_log::fail($sformatf("IDCODE instruction reads %h, expected %h", out[31:0], IDCODE));

    // BYPASS is one stage that captures 0, for its own code and unused ones
    codes = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1110};
    for (int i = 0; i < 4; i++) begin
      tap_ir(codes[i]);
      tap_dr(9, 64'h0B5, out);
      if (out[8:0] !== 9'h16A)
        esp_log::fail($sformatf("instruction %b: bypass scan returned %h, expected 16a", codes[i],
                                out[8:0]));
    end

    // Scans that pause halfway
    tap_ir_paused(IR_IDCODE, 2);
    tap_dr_paused(32, 13, 64'd0, out);
    if (out[31:0] !== IDCODE)
      esp_log::fail($sformatf("IDCODE read across Pause-DR is %h", out[31:0]));
    tap_ir_paused(IR_BYPASS, 3);
    tap_dr(9, 64'h0B5, out);
    if (out[8:0] !== 9'h16A)
      esp_log::fail($sformatf("bypass loaded across Pause-IR returned %h, expected 16a", out[8:0]));

    // Update-IR with nothing shifted loads the captured 0001, an unused code
    tap_ir(IR_IDCODE);
    tap_ir_unshifted();
    tap_dr(9, 64'h0B5, out);
    if (out[8:0] !== 9'h16A)
      esp_log::fail($sformatf("instruction updated without a shift: bypass scan returned %h, expected 16a",
                              out[8:0]));

    tap_reset_by_tms();
    tap_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE)
      esp_log::fail($sformatf("IDCODE after a TMS reset is %h", out[31:0]));

    // Update-DR with nothing shifted writes back the captured start bit, so
    // the first start below still finds 0
    tap_ir(IR_BIST_CTRL);
    tap_dr_unshifted();

    // BIST on the idle block
    zeros = '{0, 0, 0, 0};
    retire_ready_strict = 0;
    bist_watch = 1;
    quiet_from = -1;
    first_edge = edge_number;
    bist_write_start(1'b1, previous);
    if (previous !== 1'b0)
      esp_log::fail("BIST_CTRL start did not capture 0 before the first start");
    tap_ir(IR_BIST_STATUS);
    status = '0;
    while (status[0] !== 1'b1) begin
      bist_scan_status(status);
      last_edge = edge_number;
      done_edge = tap_capture_edge;
      if (status[1] === 1'b1)
        ports_up = 0;
      if (edge_number - first_edge > longint'(BIST_CYCLES_BOUND) + 5000) begin
        esp_log::fail($sformatf("BIST not done after %0d cycles, status %h", edge_number - first_edge,
                                status));
        break;
      end
    end
    bist_watch = 0;
    bist_cycles = int'(last_edge - first_edge);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (status[3:0] !== 4'b0001)
      esp_log::fail($sformatf("BIST status bits 3:0 are %b, expected done only", status[3:0]));
    if (status[33:4] !== ~fault_mask)
      esp_log::fail($sformatf("BIST pass bits are %b, expected %b", status[33:4], ~fault_mask));

    // March C- takes ten passes over a 256-word macro, so done cannot be
    // captured sooner after the start scan began
    if (done_edge - first_edge < longint'(BIST_MIN_CYCLES))
      esp_log::fail($sformatf("BIST reported done %0d cycles after start, March C- needs %0d",
                              done_edge - first_edge, BIST_MIN_CYCLES));
    if (bist_cycles > BIST_CYCLES_BOUND)
      esp_log::fail($sformatf("bist_cycles %0d above %0d", bist_cycles, BIST_CYCLES_BOUND));
    bist_read_start(1'b1, previous);
    if (previous !== 1'b1)
      esp_log::fail("BIST_CTRL does not capture the start bit that was written");
    tap_ir(IR_BIST_CTRL);
    tap_dr_unshifted();
    bist_read_start(1'b1, previous);
    if (previous !== 1'b1)
      esp_log::fail("BIST_CTRL start bit changed by a scan with nothing shifted");

    // The directory clear follows, then traffic
    restart_port_watch();
    wait_ports(2000, "after BIST");
    retire_ready_strict = 1;
    check_counters(zeros, zeros, "after BIST");

    // A faulty macro may corrupt rows, so traffic is left out
    if (fault_mask != '0) begin
      $display("FIGURE cycles %0d", edge_number);
      return;
    end
    send_mixed(96, 30, pool);
    wait_idle(3000, "traffic after BIST");
    $display("FIGURE cycles %0d", edge_number);
  endtask

  task automatic test_bist_resets();
    logic [63:0] out;
    logic [33:0] status;
    logic previous;
    logic [31:0] pool [$];
    longint start;

    power_on();
    fabric.latency_min = 6;
    fabric.latency_max = 30;
    fabric.interleave = 3;

    // Start in mid-traffic is refused and the block keeps working
    send_mixed(160, 30, pool);
    wait_edges(30);
    bist_write_start(1'b1, previous);
    send_mixed(32, 30, pool);
    bist_read_status(status);
    if (status[2] !== 1'b1 || status[1] !== 1'b0 || status[0] !== 1'b0)
      esp_log::fail($sformatf("BIST start in mid-traffic: status %b, expected refused only", status[3:0]));
    send_mixed(32, 30, pool);
    wait_idle(6000, "traffic across a refused BIST start");
    bist_write_start(1'b0, previous);

    // A lone stray retire since reset also refuses the start
    pulse_reset(4);
    wait_ports(1000, "after rst_n");
    lanes[2].push_stray_retire(17, edge_number);
    wait_edges(10);
    bist_write_start(1'b1, previous);
    bist_read_status(status);
    if (status[2] !== 1'b1 || status[1] !== 1'b0)
      esp_log::fail($sformatf("BIST start after a retire: status %b, expected refused", status[3:0]));
    bist_write_start(1'b0, previous);

    // Clearing start while BIST runs aborts it
    pulse_reset(4);
    wait_ports(1000, "after rst_n");
    bist_start_running("before start is cleared");
    wait_edges(200);
    bist_confirm_running("before start is cleared");
    bist_write_start(1'b0, previous);
    restart_port_watch();
    bist_read_status(status);
    if (status[3] !== 1'b1 || status[1] !== 1'b0 || status[0] !== 1'b0)
      esp_log::fail($sformatf("BIST after start was cleared: status %b, expected aborted and not running",
                              status[3:0]));
    wait_ports(2000, "after BIST was aborted by its start bit");
    retire_ready_strict = 1;
    send_mixed(32, 30, pool);
    wait_idle(3000, "traffic after BIST was aborted by its start bit");

    // trst_n alone during BIST aborts it; requests held meanwhile are taken
    // once the directory clear has ended
    pulse_reset(4);
    wait_ports(1000, "after rst_n");
    bist_start_running("before trst_n");
    wait_edges(300);
    send_mixed(16, 0, pool);
    lanes[1].extra_requests = 1;
    wait_edges(100);
    if (source.accepted != 0 || lanes[1].requests_accepted != 0)
      esp_log::fail("a port took a transfer while BIST runs");
    bist_confirm_running("before trst_n");
    tap_reset_by_trst();
    restart_port_watch();
    bist_read_status(status);
    if (status[3] !== 1'b1 || status[1] !== 1'b0 || status[0] !== 1'b0)
      esp_log::fail($sformatf("BIST after trst_n: status %b, expected aborted and not running",
                              status[3:0]));
    bist_read_start(1'b0, previous);
    if (previous !== 1'b0)
      esp_log::fail("trst_n did not clear the BIST start bit");
    wait_ports(2000, "after BIST was aborted");
    retire_ready_strict = 1;
    lanes[1].extra_requests = 0;
    send_mixed(64, 30, pool);
    wait_idle(4000, "traffic after trst_n during BIST");

    // rst_n alone during BIST ends it, and the start bit left at 1 does not
    // start it again
    pulse_reset(4);
    wait_ports(1000, "after rst_n");
    bist_start_running("before rst_n");
    wait_edges(300);
    bist_confirm_running("before rst_n");
    pulse_reset(4);
    start = edge_number;
    wait_ports(CLEAR_CYCLES + 400, "after rst_n during BIST (BIST started again?)");
    bist_read_status(status);
    if (status[1] !== 1'b0)
      esp_log::fail($sformatf("BIST still running after rst_n: status %b", status[3:0]));
    bist_read_start(1'b1, previous);
    if (previous !== 1'b1)
      esp_log::fail("BIST start bit was not left at 1 across rst_n");
    bist_read_status(status);
    if (status[1] !== 1'b0)
      esp_log::fail($sformatf("BIST started again from a start bit left at 1: status %b", status[3:0]));
    send_mixed(64, 30, pool);
    wait_idle(4000, "traffic after rst_n during BIST");
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: core reset

  typedef enum int {
    PORT_STREAM,
    PORT_AR,
    PORT_R,
    PORT_REQUEST,
    PORT_DATA,
    PORT_RETIRE
  } port_t;

  function automatic bit handshake_now(input port_t port, input int lane);
    case (port)
      PORT_STREAM: return s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      PORT_AR: return m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1;
      PORT_R: return m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1;
      PORT_REQUEST: return pool_req_valid[lane] === 1'b1 && pool_req_ready[lane] === 1'b1;
      PORT_DATA: return pool_data_valid[lane] === 1'b1 && pool_data_ready[lane] === 1'b1;
      default: return pool_retire_valid[lane] === 1'b1 && pool_retire_ready[lane] === 1'b1;
    endcase
  endfunction

  // Asserts rst_n between the drive and the edge of a cycle in which the
  // port would complete a transfer
  task automatic reset_at_handshake(input port_t port, input int lane, input int limit);
    longint start;
    start = edge_number;
    forever begin
      @(posedge clk);
      #(period_ns * 0.5);
      if (handshake_now(port, lane)) begin
        rst_n = 1'b0;
        #(period_ns * 0.05);
        check_outputs_low($sformatf("just after rst_n fell in a transfer cycle of %s lane %0d",
                                    port.name(), lane));
        break;
      end
      if (edge_number - start > longint'(limit)) begin
        esp_log::fail($sformatf("no transfer on %s lane %0d to reset in", port.name(), lane));
        rst_n = 1'b0;
        break;
      end
    end
    release_reset(4);
  endtask

  task automatic test_reset_core();
    logic [31:0] pool [$];
    logic [31:0] old_rows [$];
    logic [31:0] words [8];
    logic [7:0] present;
    int retire_drops [4];
    int fill_drops [4];

    power_on();
    fabric.ar_ready_percent = 70;
    fabric.latency_min = 8;
    fabric.latency_max = 30;
    fabric.interleave = 3;
    for (int i = 0; i < LANES; i++) begin
      lanes[i].retire_delay_min = 2;
      lanes[i].retire_delay_max = 10;
    end

    // Strays before a reset, which the reset must clear from COUNTERS
    send_mixed(96, 30, pool);
    wait_edges(40);
    lanes[2].push_stray_retire(SLOTS - 8, edge_number);
    fabric.push_stray({2'd3, 7'(SLOTS - 7)}, 1'b1, edge_number);
    wait_idle(4000, "traffic with strays");
    retire_drops = '{0, 0, 1, 0};
    fill_drops = '{0, 0, 0, 1};
    check_counters(retire_drops, fill_drops, "after a stray retire and a stray fill beat");

    // rst_n alone in mid-traffic, after which resident rows are fetched again
    foreach (pool[i])
      if (index_partition(pool[i]) != 1 && old_rows.size() < 8)
        old_rows.push_back(pool[i]);
    send_mixed(128, 40, pool);
    wait_edges(120);
    if (scoreboard.outstanding() == 0)
      esp_log::fail("bench: traffic ended before the mid-traffic reset");
    assert_reset_mid_cycle();
    release_reset(3);

    // First accesses after the clear are a beat of old rows (none in
    // partition 1), a request, a stray retire and a stray fill beat, all
    // held from the release of rst_n
    for (int i = 0; i < 8; i++)
      words[i] = old_rows[i % old_rows.size()];
    present = old_rows.size() >= 8 ? 8'hFF : 8'((1 << old_rows.size()) - 1);
    send_words(words, present, 1'b1);
    lanes[0].extra_requests = 1;
    lanes[1].push_stray_retire(0, edge_number);
    fabric.push_stray({2'd1, 7'd0}, 1'b1, edge_number);
    wait_ports(1000, "after rst_n in mid-traffic");
    wait_source_empty(100, "first beat after the clear");
    if (stream_accept_edges[stream_accept_edges.size() - 1] != stream_ready_edge + 1)
      esp_log::fail($sformatf("the beat held across the clear was taken at edge %0d, not in the first ready cycle (edge %0d)",
                              stream_accept_edges[stream_accept_edges.size() - 1], stream_ready_edge + 1));
    lanes[0].extra_requests = 0;
    wait_idle(3000, "old rows after rst_n");
    retire_drops = '{0, 1, 0, 0};
    fill_drops = '{0, 1, 0, 0};
    check_counters(retire_drops, fill_drops, "after rst_n and strays in the first cycles");

    // rst_n in the cycle of a transfer, at every port
    for (int port = PORT_STREAM; port <= PORT_RETIRE; port++) begin
      send_mixed(96, 30, pool);
      reset_at_handshake(port_t'(port), port % 4, 3000);
      wait_ports(1000, "after a reset in a transfer cycle");
    end
    send_mixed(64, 30, pool);
    wait_idle(4000, "traffic after the transfer-cycle resets");

    // Distinct stray counts in every counter, read back in all 64 bits
    pulse_reset(4);
    wait_ports(1000, "before the stray counts");
    retire_drops = '{8'hA5, 8'h5A, 8'h3C, 8'hC3};
    fill_drops = '{8'h69, 8'h1E, 8'h96, 8'h4B};
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < retire_drops[k]; i++)
        lanes[k].push_stray_retire((7 * i + 11 * k) % SLOTS, edge_number);
      for (int i = 0; i < fill_drops[k]; i++)
        fabric.push_stray({2'(k), 7'((13 * i + 5 * k) % SLOTS)}, 1'(i % 2), edge_number);
    end
    wait_idle(4000, "stray retires and fill beats");
    check_counters(retire_drops, fill_drops, "after distinct stray counts");

    // Shift and capture cycles in scan mode, with rst_n at 1 and trst_n at 0.
    // Nothing is judged until rst_n has fallen again. The reset after it
    // must clear the counters and the directory, so rows resident before
    // are fetched again.
    old_rows.delete();
    for (int i = 0; i < 8; i++)
      old_rows.push_back(fresh_row(i % 4));
    send_rows(old_rows);
    wait_idle(2000, "rows before scan mode");
    reset_armed = 0;
    // The design's own assertions hold for functional use only: on a netlist
    // with real chains, shifting puts any state into the partitions
    $assertoff(0, dut);
    counters.core_scrambled();
    trst_n = 1'b0;
    test_mode = 1'b1;
    for (int i = 0; i < 96; i++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      scan_en = i % 32 < 30;
      scan_in = 8'($urandom());
    end
    @(posedge clk);
    #(period_ns * 0.2);
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    assert_reset_mid_cycle();
    $asserton(0, dut);
    reset_armed = 1;
    trst_n = 1'b1;
    tap_idle();
    release_reset(8);
    wait_ports(1000, "after scan mode");
    send_rows(old_rows);
    wait_idle(2000, "rows after scan mode");
    foreach (old_rows[i])
      expect_fetches(old_rows[i], 2, "row resident before scan mode");
    retire_drops = '{0, 0, 0, 0};
    fill_drops = '{0, 0, 0, 0};
    check_counters(retire_drops, fill_drops, "after scan mode and rst_n");

    // Functional traffic with test_mode at 1 and scan_en at 0, where rst_n
    // reaches the core past the synchronizer
    assert_reset_mid_cycle();
    test_mode = 1'b1;
    release_reset(8);
    wait_ports(1000, "after rst_n in test mode");
    old_rows.delete();
    for (int i = 0; i < 16; i++)
      old_rows.push_back(fresh_row(i % 4));
    send_rows(old_rows);
    send_rows(old_rows);
    wait_idle(2000, "rows in test mode");
    foreach (old_rows[i])
      expect_fetches(old_rows[i], 1, "row looked up twice in test mode");
    assert_reset_mid_cycle();
    test_mode = 1'b0;
    release_reset(8);
    wait_ports(1000, "after test mode");
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: pipeline hazards

  // Cases of "Protocol models" (Testbench cases). Cycle n of a case is edge
  // accept_edge + 3 + n.

  // R, R in every partition straight after reset, into slot 0, whose owner
  // register has not been written since. Rows avoid set 0 of both ways, so
  // that they differ from an owner reset to zero.
  task automatic hazard_repeat_after_reset();
    logic [31:0] words [8];
    logic [31:0] rows [4];
    for (int p = 0; p < 4; p++) begin
      rows[p] = fresh_row_sets(p, 1 + $urandom_range(126), 1 + $urandom_range(126));
      words[2 * p] = rows[p];
      words[2 * p + 1] = rows[p];
    end
    send_words_at(words, 8'hFF, edge_number + 3);
    wait_idle(2000, "R, R after reset");
    for (int p = 0; p < 4; p++) begin
      expect_fetches(rows[p], 1, "R, R after reset");
      expect_slot(rows[p], 0, "R, R after reset");
    end
  endtask

  // A at cycle 0 and B of the same way-0 set at cycle 1 both miss, B into
  // way 1. A again at cycle 5 must hit. Words 4 to 7 come one cycle later,
  // so the second beat's A of partitions 2 and 3 is in words 4 and 5.
  task automatic hazard_miss_behind_miss();
    logic [31:0] words [8];
    logic [31:0] a [4];
    logic [31:0] b [4];
    longint start;
    for (int p = 0; p < 4; p++) begin
      a[p] = fresh_row(p);
      b[p] = fresh_row_sets(p, index_set0(a[p]), other_set(index_set1(a[p])));
      words[2 * p] = a[p];
      words[2 * p + 1] = b[p];
    end
    start = edge_number + 3;
    send_words_at(words, 8'hFF, start);
    words[0] = a[0];
    words[1] = a[1];
    words[4] = a[2];
    words[5] = a[3];
    send_words_at(words, 8'b0011_0011, start + 5);
    wait_idle(2000, "miss behind a miss");
    for (int p = 0; p < 4; p++) begin
      expect_fetches(a[p], 1, "miss behind a miss");
      expect_fetches(b[p], 1, "miss behind a miss");
      expect_slot(a[p], 0, "miss behind a miss");
      expect_slot(b[p], 1, "miss behind a miss");
    end
  endtask

  // R, R into slot 1, last owned by way 0 (first_way1 = 0) or by way 1 in
  // another set (first_way1 = 1). B is pinned in way 0 at A's set, so A goes
  // to way 1.
  task automatic hazard_repeat_into_owned_slot(input int p, input bit first_way1);
    logic [31:0] words [8];
    logic [31:0] rows [$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] a;
    logic [31:0] b;
    wait_idle(2000, "before R, R into an owned slot");
    first = fresh_row(p);
    if (first_way1)
      second = fresh_row_sets(p, index_set0(first), other_set(index_set1(first)));
    else
      second = fresh_row_sets(p, other_set(index_set0(first)), -1);
    rows = {first, second};
    send_rows(rows);
    wait_idle(2000, "owners of slots 0 and 1");
    expect_slot(second, 1, "R, R into an owned slot");

    lanes[p].request_enable = 0;
    b = fresh_row_sets(p, other_set(index_set0(first)), -1);
    send_row(b);
    wait_fetched(p, address_of(b), 1, 500, "pinned row of R, R into an owned slot");
    a = fresh_row_sets(p, index_set0(b), first_way1 ? other_set(index_set1(second)) : -1);
    words[0] = a;
    words[1] = a;
    send_words_at(words, 8'b0000_0011, edge_number + 3);
    lanes[p].request_enable = 1;
    wait_idle(2000, "R, R into an owned slot");
    expect_slot(b, 0, "R, R into an owned slot");
    expect_slot(a, 1, "R, R into an owned slot");
    expect_fetches(a, 1, "R, R into an owned slot");
  endtask

  // A is resident in slot 0. B of other sets takes slot 0 at cycle 0, and A
  // at cycle 1 must see the new owner and miss.
  task automatic take_slot_next(input int p, input logic [31:0] a, input string what);
    logic [31:0] words [8];
    logic [31:0] b;
    b = fresh_row_sets(p, other_set(index_set0(a)), other_set(index_set1(a)));
    words[0] = b;
    words[1] = a;
    send_words_at(words, 8'b0000_0011, edge_number + 3);
    wait_idle(2000, what);
    expect_slot(b, 0, what);
    expect_fetches(a, 2, what);
    expect_fetches(b, 1, what);
  endtask

  // A resident and unpinned in way 0
  task automatic hazard_slot_taken_next(input int p);
    logic [31:0] a;
    wait_idle(2000, "before a slot taken in the next cycle");
    a = fresh_row(p);
    send_row(a);
    wait_idle(2000, "cached row");
    expect_slot(a, 0, "slot taken in the next cycle");
    take_slot_next(p, a, "slot taken in the next cycle");
  endtask

  // The same with A in way 1. P pins way 0 at A's set, and F, retired ahead
  // of P, leaves slot 0 free for A.
  task automatic hazard_way1_slot_taken_next(input int p);
    logic [31:0] rows [$];
    logic [31:0] f;
    logic [31:0] pinned;
    logic [31:0] a;
    int delivered;
    wait_idle(2000, "before a way-1 slot taken in the next cycle");
    delivered = lanes[p].rows_delivered;
    lanes[p].retire_hold = 1;
    f = fresh_row(p);
    pinned = fresh_row_sets(p, other_set(index_set0(f)), -1);
    rows = {f, pinned};
    send_rows(rows);
    wait_delivered(p, delivered + 2, 2000, "rows in slots 0 and 1");
    lanes[p].release_oldest(edge_number);
    while (lanes[p].retire_queue.size() > 0 || lanes[p].retire_valid)
      @(posedge clk);
    wait_edges(2);

    a = fresh_row_sets(p, index_set0(pinned), -1);
    send_row(a);
    wait_delivered(p, delivered + 3, 2000, "row in way 1");
    lanes[p].retire_hold = 0;
    lanes[p].release_held(edge_number);
    wait_idle(2000, "row in way 1");
    expect_slot(pinned, 1, "way-1 slot taken in the next cycle");
    expect_slot(a, 0, "way-1 slot taken in the next cycle");

    take_slot_next(p, a, "way-1 slot taken in the next cycle");
  endtask

  // B takes A's slot S and writes way 0 over A's entry while A follows at
  // cycles 1 and 2 (R15), with m_axi_arready low until cycle 6. The depth of
  // the prefetch lane is not seen at the ports, so the case is run with 0 to
  // 15 earlier misses waiting in it. With one of these counts B's prefetch
  // fills the lane and the first A stalls at the write stage.
  task automatic hazard_stall_behind_reuse(input int p, input int fillers);
    logic [31:0] words [8];
    logic [31:0] rows [$];
    logic [31:0] a;
    logic [31:0] b;
    int set;
    longint start;
    wait_idle(2000, "before a stall behind a reused slot");
    set = $urandom_range(127);
    a = fresh_row_sets(p, set, -1);
    rows.delete();
    for (int i = 0; i < fillers; i++)
      rows.push_back(fresh_row_sets(p, (set + 1 + i) % 128, -1));
    rows.push_back(a);
    send_rows(rows);
    wait_idle(2000, "cached row behind a reused slot");
    expect_slot(a, fillers, "stall behind a reused slot");

    fabric.ar_ready_percent = 0;
    rows.delete();
    for (int i = 0; i < fillers; i++)
      rows.push_back(fresh_row_sets(p, (set + 1 + fillers + i) % 128, -1));
    send_rows(rows);
    wait_source_empty(100, "fillers of the prefetch lane");
    wait_edges(fillers + 8);
    b = fresh_row_sets(p, set, -1);
    words[0] = b;
    words[1] = a;
    words[2] = a;
    start = edge_number + 3;
    send_words_at(words, 8'b0000_0111, start);
    at_edge(start + 3 + 6);
    fabric.ar_ready_percent = 100;
    wait_idle(2000, "stall behind a reused slot");
    expect_slot(b, fillers, "stall behind a reused slot");
    expect_fetches(a, 2, $sformatf("stall behind a reused slot, %0d fillers", fillers));
    expect_fetches(b, 1, "stall behind a reused slot");
  endtask

  // E is resident in slot 0 and A misses into slot 1, which holds another
  // row. Beat 0 of A is written, then beat 1 is taken offset cycles after
  // the request for E, so that it meets E's head read for some offset (R2).
  task automatic hazard_head_read_waits(input int p, input int offset);
    logic [31:0] rows [$];
    logic [31:0] e;
    logic [31:0] a;
    longint request_edge;
    longint beat_edge;
    longint last_edge;
    int requests;
    int number;
    wait_idle(2000, "before a head read waiting on the last beat");

    // Another row's data in slot 1
    rows = {fresh_row(p), fresh_row(p)};
    send_rows(rows);
    wait_idle(2000, "rows in slots 0 and 1");

    lanes[p].request_enable = 0;
    e = fresh_row(p);
    send_row(e);
    wait_fetched(p, address_of(e), 1, 500, "resident row ahead of a waiting one");
    while (!fabric.idle())
      @(posedge clk);
    wait_edges(8);
    fabric.hold = 1;
    a = fresh_row(p);
    send_row(a);
    wait_fetched(p, address_of(a), 1, 500, "row behind a resident one");
    expect_slot(e, 0, "head read waiting on the last beat");
    expect_slot(a, 1, "head read waiting on the last beat");
    wait_edges(16);
    fabric.pass_beats = 1;
    while (fabric.pass_beats > 0)
      @(posedge clk);
    wait_edges(6);

    requests = lanes[p].requests_accepted;
    request_edge = edge_number + 4;
    if (offset < 0)
      request_edge -= longint'(offset);
    beat_edge = request_edge + longint'(offset);
    last_edge = request_edge > beat_edge ? request_edge : beat_edge;
    for (longint edge_now = edge_number + 2; edge_now <= last_edge; edge_now++) begin
      at_edge(edge_now);
      if (edge_now == request_edge - 1)
        lanes[p].request_enable = 1;
      if (edge_now == beat_edge - 1)
        fabric.pass_beats = 1;
      if (edge_now == request_edge && lanes[p].requests_accepted != requests + 1)
        esp_log::fail($sformatf("pool%0d_req_ready low at edge %0d on an idle lane", p, request_edge));
    end
    fabric.hold = 0;
    wait_idle(2000, "head read waiting on the last beat");
    number = scoreboard.latest(p, address_of(a));
    if (number >= 0)
      if (scoreboard.fills[number].fill_done_edge != beat_edge)
        esp_log::fail($sformatf("head read waiting on the last beat: beat 1 taken at edge %0d, due at %0d",
                                scoreboard.fills[number].fill_done_edge, beat_edge));
    expect_fetches(a, 1, "head read waiting on the last beat");
  endtask

  // With every slot pinned the next miss waits, then takes slot 0 once its
  // row is retired. Distinct way-0 sets keep the wait for two pinned ways
  // out of it.
  task automatic hazard_no_free_slot(input int p);
    logic [31:0] rows [$];
    int set;
    wait_idle(2000, "before every slot is pinned");
    lanes[p].request_enable = 0;
    set = $urandom_range(127);
    rows.delete();
    for (int i = 0; i <= SLOTS; i++)
      rows.push_back(fresh_row_sets(p, (set + i) % 128, -1));
    send_rows(rows);
    wait_fetched(p, address_of(rows[SLOTS - 1]), 1, 1000, "every slot pinned");
    wait_edges(60);
    expect_fetches(rows[SLOTS], 0, $sformatf("miss with all %0d slots pinned", SLOTS));
    lanes[p].request_enable = 1;
    wait_idle(4000, "every slot pinned");
    expect_fetches(rows[SLOTS], 1, "miss after all slots were pinned");
    expect_slot(rows[SLOTS], 0, "miss after all slots were pinned");
  endtask

  // Lets each lane take count more rows, held unretired, and waits for them
  task automatic deliver_held(input int count);
    int target [4];
    bit waiting;
    for (int p = 0; p < 4; p++)
      target[p] = lanes[p].requests_accepted + count;
    do begin
      waiting = 0;
      for (int p = 0; p < 4; p++) begin
        lanes[p].request_enable = lanes[p].requests_accepted + int'(lanes[p].req_valid) < target[p];
        if (lanes[p].rows_delivered < target[p])
          waiting = 1;
      end
      if (waiting)
        @(posedge clk);
    end while (waiting && esp_log::errors == 0);
  endtask

  task automatic retire_held();
    bit waiting;
    for (int p = 0; p < 4; p++)
      lanes[p].release_held(edge_number);
    do begin
      @(posedge clk);
      waiting = 0;
      for (int p = 0; p < 4; p++)
        if (lanes[p].retire_queue.size() > 0 || lanes[p].retire_valid)
          waiting = 1;
    end while (waiting);
    wait_edges(2);
  endtask

  // Every pinned row is looked up again while pinned, batch by batch in
  // queue order, and must hit
  task automatic hit_every_slot(ref logic [31:0] pinned [4][$]);
    logic [31:0] rows [$];
    logic [31:0] hits [4][$];
    int fetched [4][$];
    for (int p = 0; p < 4; p++)
      foreach (pinned[p][i])
        fetched[p].push_back(scoreboard.fetches(p, address_of(pinned[p][i])));
    for (int batch = 0; batch < SLOTS / 16; batch++) begin
      deliver_held(16);
      rows.delete();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 16; i++) begin
          hits[p].push_back(pinned[p].pop_front());
          rows.push_back(hits[p][$]);
        end
      send_rows(rows);
      wait_source_empty(500, "hits on pinned slots");
      wait_edges(30);
      retire_held();
    end
    for (int p = 0; p < 4; p++) begin
      pinned[p] = {pinned[p], hits[p]};
      foreach (hits[p][i])
        if (scoreboard.fetches(p, address_of(hits[p][i])) != fetched[p][i])
          esp_log::fail($sformatf("partition %0d: pinned row %h missed on a second lookup", p,
                                  hits[p][i]));
    end
  endtask

  // With every slot pinned, rows at the head of each queue are retired and
  // the misses that follow must take exactly the freed slots, lowest first.
  // Half the new rows find way 0 pinned and go to way 1, and some misses are
  // rows whose old slot another set has since taken.
  task automatic slot_sweep();
    logic [31:0] pinned [4][$];
    logic [31:0] freed [4][$];
    logic [31:0] rows [$];
    logic [31:0] words [8];
    logic [31:0] fresh [4][2];
    int fetched [4][2];
    int set1_use [4][int];
    int slots [4][$];
    int count;
    int set0;
    int set1;
    logic [31:0] row;

    pulse_reset(4);
    wait_ports(1000, "before the slot sweep");
    for (int p = 0; p < 4; p++) begin
      lanes[p].request_enable = 0;
      lanes[p].retire_hold = 1;
    end

    // Fill every slot in order
    rows.delete();
    for (int i = 0; i < SLOTS; i++)
      for (int p = 0; p < 4; p++) begin
        row = fresh_row_sets(p, (17 * i + 3 * p) % 128, (29 * i + 5 * p + 1) % 128);
        pinned[p].push_back(row);
        set1_use[p][index_set1(row)] = 1;
        rows.push_back(row);
      end
    send_rows(rows);
    for (int p = 0; p < 4; p++)
      foreach (pinned[p][i]) begin
        wait_fetched(p, address_of(pinned[p][i]), 1, 2000, "slot sweep fill");
        expect_slot(pinned[p][i], i, "slot sweep fill");
      end
    hit_every_slot(pinned);

    for (int round = 0; round < 2 * SLOTS / 3; round++) begin
      count = 1 + round % 2;
      deliver_held(count);
      for (int p = 0; p < 4; p++) begin
        slots[p].delete();
        foreach (lanes[p].held[i])
          slots[p].push_back(lanes[p].held[i].slot);
        slots[p].sort();
      end
      retire_held();

      // Misses: fresh rows with an unused way-1 set, and now and then a row
      // freed earlier whose slot has been taken since
      words = '{default: '0};
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < count; j++) begin
          row = pinned[p].pop_front();
          set1_use[p].delete(index_set1(row));
          freed[p].push_back(row);
        end
        for (int j = 0; j < count; j++) begin
          row = '0;
          if (j == 0 && round % 3 == 2 && freed[p].size() > 8)
            if (!set1_use[p].exists(index_set1(freed[p][0])))
              row = freed[p].pop_front();
          if (row == '0) begin
            do
              set1 = $urandom_range(127);
            while (set1_use[p].exists(set1));
            set0 = round % 2 == 0 ? index_set0(freed[p][$]) :
                   index_set0(pinned[p][$urandom_range(pinned[p].size() - 1)]);
            row = fresh_row_sets(p, set0, set1);
          end
          set1_use[p][index_set1(row)] = 1;
          fetched[p][j] = scoreboard.fetches(p, address_of(row));
          fresh[p][j] = row;
          words[2 * p + j] = row;
        end
      end
      send_words(words, count == 1 ? 8'b0101_0101 : 8'hFF, 1'b1);
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < count; j++) begin
          wait_fetched(p, address_of(fresh[p][j]), fetched[p][j] + 1, 500, "slot sweep miss");
          pinned[p].push_back(fresh[p][j]);
        end
      wait_edges(4);
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < count; j++)
          expect_slot(fresh[p][j], slots[p][j], $sformatf("slot sweep round %0d", round));
    end

    hit_every_slot(pinned);
    for (int p = 0; p < 4; p++) begin
      lanes[p].retire_hold = 0;
      lanes[p].request_enable = 1;
      lanes[p].release_held(edge_number);
    end
    wait_idle(4000, "slot sweep drain");
  endtask

  task automatic test_hazards();
    logic [31:0] words [8];
    logic [31:0] rows [$];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] m;
    logic [31:0] r;
    int slot_a;
    int slot_r;
    int accepted;
    int delivered;
    longint accept_edge;
    string hash_fault;

    hash_fault = hash_check();
    if (hash_fault != "")
      esp_log::fail({"reference model: ", hash_fault});

    power_on();
    fabric.latency_min = 10;
    fabric.latency_max = 14;

    // Owner bypass and replacement at the write stage, from reset
    hazard_repeat_after_reset();
    pulse_reset(4);
    wait_ports(1000, "after rst_n");
    hazard_miss_behind_miss();

    // Same row twice in a row, and with other rows between (R3)
    for (int p = 0; p < 4; p++) begin
      r = fresh_row(p);
      x = fresh_row(p);
      y = fresh_row(p);
      words = '{r, r, x, r, y, x, y, r};
      send_words(words, 8'hFF, 1'b0);
      words = '{y, x, x, r, y, x, y, r};
      send_words(words, 8'b1000_0000, 1'b0);
      words = '{r, y, x, r, y, x, y, r};
      send_words(words, 8'b0000_0001, 1'b1);
      wait_idle(2000, "repeated rows");
      if (scoreboard.fetches(p, address_of(r)) != 1 || scoreboard.fetches(p, address_of(x)) != 1 ||
          scoreboard.fetches(p, address_of(y)) != 1)
        esp_log::fail($sformatf("partition %0d: rows looked up again in flight were fetched %0d, %0d and %0d times, expected once",
                                p, scoreboard.fetches(p, address_of(r)), scoreboard.fetches(p, address_of(x)),
                                scoreboard.fetches(p, address_of(y))));
    end

    // B, A and B, X, A with A's slot taken by B in the cycle A is looked up (R15)
    for (int variant = 0; variant < 3; variant++) begin
      int p;
      p = variant + 1;
      wait_idle(2000, "before the reused-slot case");
      a = fresh_row(p);
      send_row(a);
      wait_idle(2000, "first fetch of A");
      slot_a = scoreboard.slot_of(p, address_of(a));
      if (slot_a != 0)
        esp_log::fail($sformatf("partition %0d: first miss on an empty partition took slot %0d, not the lowest free slot 0",
                                p, slot_a));
      b = fresh_row_hash(index_hash(a), 16'h01FF);
      x = fresh_row_hash(16'(p), 16'h0003);
      y = fresh_row_hash(16'(p), 16'h0003);
      rows.delete();
      rows.push_back(b);
      if (variant >= 1)
        rows.push_back(x);
      if (variant >= 2)
        rows.push_back(y);
      rows.push_back(a);
      send_rows(rows);
      wait_idle(2000, "reused-slot case");
      if (scoreboard.slot_of(p, address_of(b)) != slot_a)
        esp_log::fail($sformatf("partition %0d: B took slot %0d, not A's free slot %0d",
                                p, scoreboard.slot_of(p, address_of(b)), slot_a));
      if (scoreboard.fetches(p, address_of(a)) != 2)
        esp_log::fail($sformatf("partition %0d: A was fetched %0d times, expected again after B took its slot",
                                p, scoreboard.fetches(p, address_of(a))));
    end

    // Owner bypass and stall hold
    for (int p = 0; p < 4; p++) begin
      hazard_slot_taken_next(p);
      hazard_way1_slot_taken_next(p);
    end
    for (int p = 0; p < 4; p++) begin
      hazard_repeat_into_owned_slot(p, 1'b0);
      hazard_repeat_into_owned_slot(p, 1'b1);
    end
    for (int fillers = 0; fillers < 16; fillers++)
      hazard_stall_behind_reuse(fillers % 4, fillers);

    // A request waits on its slot, which held an older row, while both fill
    // beats arrive back to back into idle banks (R2)
    for (int p = 0; p < 4; p++) begin
      wait_idle(2000, "before the waiting request");
      r = fresh_row(p);
      send_row(r);
      wait_idle(2000, "older row");
      m = fresh_row(p);
      fabric.hold = 1;
      send_row(m);
      wait_fetched(p, address_of(m), 1, 200, "waiting request");
      wait_edges(12);
      if (lanes[p].requests_accepted <= lanes[p].rows_delivered)
        esp_log::fail($sformatf("bench: lane %0d request is not waiting", p));
      fabric.hold = 0;
      wait_idle(2000, "waiting request");
      if (scoreboard.slot_of(p, address_of(m)) != scoreboard.slot_of(p, address_of(r)))
        esp_log::fail($sformatf("partition %0d: the new row took slot %0d, not the freed slot %0d",
                                p, scoreboard.slot_of(p, address_of(m)), scoreboard.slot_of(p, address_of(r))));
    end

    // A fill beat for partition p reaches its banks p + 2 edges after the
    // port takes it, and E's head read uses them 2 and 3 edges after the
    // request, so these offsets bracket the meeting
    for (int p = 0; p < 4; p++)
      for (int offset = -p - 2; offset <= 4 - p; offset++)
        hazard_head_read_waits(p, offset);

    // A retire and a hit on one slot near the same cycle, over a range of
    // offsets. A miss that follows must not take the pinned slot.
    for (int p = 0; p < 4; p += 2) begin
      wait_idle(2000, "before hit and retire");
      r = fresh_row(p);
      lanes[p].retire_hold = 1;
      send_row(r);
      wait_delivered(p, lanes[p].rows_delivered + 1, 2000, "row for hit and retire");
      slot_r = scoreboard.slot_of(p, address_of(r));
      for (int offset = 0; offset < 12; offset++) begin
        delivered = lanes[p].rows_delivered;
        accepted = source.accepted;
        send_row(r);
        while (source.accepted == accepted)
          @(posedge clk);
        accept_edge = source.last_accept_edge;
        while (edge_number < accept_edge + longint'(offset) - 1)
          @(posedge clk);
        lanes[p].release_oldest(edge_number);
        m = fresh_row(p);
        wait_edges(2);
        send_row(m);
        wait_fetched(p, address_of(m), 1, 500, "miss after hit and retire");
        if (scoreboard.fetches(p, address_of(r)) != 1)
          esp_log::fail($sformatf("partition %0d offset %0d: a lookup of row %h missed while its slot %0d was pinned",
                                  p, offset, r, slot_r));
        else if (scoreboard.slot_of(p, address_of(m)) == slot_r)
          esp_log::fail($sformatf("partition %0d offset %0d: a miss took slot %0d while a hit pinned it",
                                  p, offset, slot_r));
        wait_delivered(p, delivered + 2, 2000, "hit and retire");
        while (lanes[p].retire_queue.size() > 0 || lanes[p].retire_valid)
          @(posedge clk);
        // Keep R's new delivery held and let the miss go
        for (int i = 0; i < lanes[p].held.size(); i++)
          if (lanes[p].held[i].slot != slot_r) begin
            lanes[p].held[i].due_edge = edge_number;
            lanes[p].retire_queue.push_back(lanes[p].held[i]);
            lanes[p].held.delete(i);
            i--;
          end
      end
      lanes[p].retire_hold = 0;
      lanes[p].release_held(edge_number);
      wait_idle(2000, "hit and retire");
    end

    // A miss whose two ways are both pinned takes the next slot without an
    // entry, so a second lookup of its row misses again. Once A and B are
    // retired, C takes way 0 and then hits.
    begin
      int p;
      p = 3;
      wait_idle(2000, "before both ways pinned");
      a = fresh_row(p);
      b = fresh_row_hash(index_hash(a), 16'h01FF);
      c = fresh_row_hash({index_hash(b)[15:9], index_hash(a)[8:0]}, 16'hFFFF);
      lanes[p].request_enable = 0;
      rows.delete();
      rows.push_back(a);
      rows.push_back(b);
      send_rows(rows);
      wait_fetched(p, address_of(b), 1, 500, "both ways pinned");
      send_row(c);
      wait_fetched(p, address_of(c), 1, 500, "miss with both ways pinned");
      expect_slot(c, 2, "miss with both ways pinned");
      send_row(c);
      wait_fetched(p, address_of(c), 2, 500, "row again behind a miss without an entry");
      expect_slot(c, 3, "row again behind a miss without an entry");
      lanes[p].request_enable = 1;
      wait_idle(2000, "both ways pinned");
      rows = {c, c};
      send_rows(rows);
      wait_idle(2000, "row after both ways were retired");
      expect_fetches(c, 3, "row after both ways were retired");
    end

    hazard_no_free_slot(1);
    slot_sweep();
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: fabric errors

  function automatic logic [575:0] flip_bits(input int b0, input int b1 = -1, input int b2 = -1);
    logic [575:0] flip;
    flip = '0;
    flip[b0] = 1'b1;
    if (b1 >= 0)
      flip[b1] = 1'b1;
    if (b2 >= 0)
      flip[b2] = 1'b1;
    return flip;
  endfunction

  // Bit of a beat's flip vector for one codeword position of word w, with
  // position 0 standing for the overall check bit c[7]
  function automatic int codeword_bit(input int w, input int position);
    if (position == 0)
      return 512 + 8 * w + 7;
    for (int k = 0; k < 7; k++)
      if (position == (1 << k))
        return 512 + 8 * w + k;
    return 64 * w + position_data_bit(position);
  endfunction

  task automatic test_errors();
    logic [31:0] rows [$];
    logic [31:0] single_data;
    logic [31:0] single_check;
    logic [31:0] double_row;
    logic [31:0] hot;
    logic [31:0] mixed;
    logic [31:0] triple;
    logic [31:0] decode_error;
    logic [31:0] check_double;
    logic [31:0] boundary;
    int positions [8];
    int p;

    power_on();
    fabric.latency_min = 10;
    fabric.latency_max = 20;
    fabric.exokay_percent = 30;

    // Single errors in data and check bits are corrected on every delivery
    single_data = fresh_row(0);
    single_check = fresh_row(1);
    fabric.inject(address_of(single_data), 1, flip_bits(64 + 13), flip_bits(7 * 64 + 63),
                  RESP_OKAY, RESP_OKAY);
    fabric.inject(address_of(single_check), 1, flip_bits(512 + 2), flip_bits(512 + 3 * 8 + 7),
                  RESP_OKAY, RESP_OKAY);
    rows = {single_data, single_check, single_data, single_check};
    send_rows(rows);
    wait_idle(2000, "single errors");

    // A double error is flagged, the readers already queued get err 2, and
    // the next lookup misses and fetches the row again (R10)
    double_row = fresh_row(2);
    fabric.inject(address_of(double_row), 1, '0, flip_bits(6 * 64 + 5, 6 * 64 + 9), RESP_OKAY,
                  RESP_OKAY);
    lanes[2].request_enable = 0;
    rows = {double_row, double_row, double_row};
    send_rows(rows);
    wait_fetched(2, address_of(double_row), 1, 500, "double error");
    wait_edges(40);
    lanes[2].request_enable = 1;
    wait_idle(2000, "double error deliveries");
    send_row(double_row);
    wait_idle(2000, "row after a double error");
    if (scoreboard.fetches(2, address_of(double_row)) != 2)
      esp_log::fail($sformatf("row with a double error fetched %0d times, expected again after the error",
                              scoreboard.fetches(2, address_of(double_row))));

    // A hot row whose fill has an error response goes out with err 2 to the
    // readers already queued, and lookups after the poison fetch it again
    hot = fresh_row(3);
    fabric.inject(address_of(hot), 1, '0, '0, RESP_SLVERR, RESP_OKAY);
    lanes[3].request_enable = 0;
    rows = {hot, hot};
    send_rows(rows);
    wait_fetched(3, address_of(hot), 1, 500, "error response");
    while (!fabric.idle())
      @(posedge clk);
    wait_edges(20);
    send_rows(rows);
    wait_edges(40);
    lanes[3].request_enable = 1;
    wait_idle(2000, "hot row with an error response");
    if (scoreboard.fetches(3, address_of(hot)) != 2)
      esp_log::fail($sformatf("hot row with an error response fetched %0d times, expected 2",
                              scoreboard.fetches(3, address_of(hot))));

    // A poisoned row with a single error gives err 2 and the stored data
    mixed = fresh_row(0);
    fabric.inject(address_of(mixed), 1, flip_bits(200), '0, RESP_OKAY, RESP_SLVERR);
    // Three errors whose syndrome points past position 71 count as a double
    triple = fresh_row(1);
    fabric.inject(address_of(triple), 1,
                  flip_bits(2 * 64 + position_data_bit(71), 2 * 64 + position_data_bit(56),
                            2 * 64 + position_data_bit(3)), '0, RESP_OKAY, RESP_OKAY);
    decode_error = fresh_row(2);
    fabric.inject(address_of(decode_error), 1, '0, '0, RESP_OKAY, RESP_DECERR);
    check_double = fresh_row(3);
    fabric.inject(address_of(check_double), 1, flip_bits(512 + 5 * 8 + 1, 512 + 5 * 8 + 4), '0,
                  RESP_OKAY, RESP_OKAY);
    // Syndrome 72 with odd parity, the first value past the last position
    boundary = fresh_row(0);
    fabric.inject(address_of(boundary), 1, '0,
                  flip_bits(3 * 64 + position_data_bit(65), 3 * 64 + position_data_bit(10),
                            3 * 64 + position_data_bit(3)), RESP_OKAY, RESP_OKAY);
    rows = {mixed, triple, decode_error, check_double, boundary, mixed, triple, decode_error,
            check_double, boundary};
    send_rows(rows);
    wait_idle(2000, "poisoned rows");
    rows = {mixed, triple, decode_error, check_double, boundary};
    send_rows(rows);
    wait_idle(2000, "poisoned rows fetched again");
    foreach (rows[i])
      if (scoreboard.fetches(index_partition(rows[i]), address_of(rows[i])) != 2)
        esp_log::fail($sformatf("poisoned row %h fetched %0d times, expected 2", rows[i],
                                scoreboard.fetches(index_partition(rows[i]), address_of(rows[i]))));

    // One single error in each of the eight words of both beats, rotated
    // over data bits and check bits, in every partition
    positions = '{7, 56, 72, 43, 64, 0, 1, 69};
    rows.delete();
    for (int q = 0; q < 4; q++)
      for (int r = 0; r < 8; r++) begin
        logic [575:0] flips [2];
        logic [31:0] row;
        row = fresh_row(q);
        for (int b = 0; b < 2; b++) begin
          flips[b] = '0;
          for (int w = 0; w < 8; w++)
            flips[b][codeword_bit(w, positions[(r + w + 3 * b) % 8])] = 1'b1;
        end
        fabric.inject(address_of(row), 1, flips[0], flips[1], RESP_OKAY, RESP_OKAY);
        rows.push_back(row);
      end
    send_rows(rows);
    wait_idle(3000, "single errors in every word");

    // Every codeword position once in every word of both beats, in every partition
    rows.delete();
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 72; p++) begin
        logic [575:0] flips [2];
        logic [31:0] row;
        row = fresh_row(q);
        for (int b = 0; b < 2; b++) begin
          flips[b] = '0;
          for (int w = 0; w < 8; w++)
            flips[b][codeword_bit(w, (p + 9 * w + 36 * b) % 72)] = 1'b1;
        end
        fabric.inject(address_of(row), 1, flips[0], flips[1], RESP_OKAY, RESP_OKAY);
        rows.push_back(row);
      end
    send_rows(rows);
    wait_idle(6000, "single errors at every position");
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: configuration beats

  task automatic test_config();
    logic [31:0] words [8];
    logic [31:0] rows [$];
    logic [31:0] pinned [$];
    logic [255:0] fields;
    logic [7:0] patterns [5];
    logic [3:0] noop_codes [3];

    power_on();
    fabric.ar_ready_percent = 60;
    fabric.latency_min = 6;
    fabric.latency_max = 30;
    fabric.interleave = 3;

    // Partial beats followed by configuration beats add no rows
    patterns = '{8'b0000_0111, 8'b1010_0101, 8'b1000_0000, 8'b0000_0000, 8'b0111_1110};
    noop_codes = '{4'h0, 4'h7, 4'hF};
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 8; i++)
        words[i] = fresh_row($urandom_range(3));
      send_words(words, patterns[k], 1'($urandom_range(1)));
      source.push_config(noop_codes[k % 3], '0);
    end
    wait_idle(3000, "partial beats");
    for (int i = 0; i < LANES; i++)
      lanes[i].extra_requests = 1;
    wait_edges(60);
    for (int i = 0; i < LANES; i++)
      if (lanes[i].rows_delivered != scoreboard.rows_delivered[i] || lanes[i].beat_seen)
        esp_log::fail($sformatf("lane %0d received a row that no index asked for", i));

    // After set attributes, earlier rows keep the old fields and later ones
    // take the new, and rows pinned across the barrier still hit
    set_requests(0);
    for (int i = 0; i < LANES; i++)
      lanes[i].extra_requests = 0;
    fabric.ar_ready_percent = 25;
    rows.delete();
    for (int i = 0; i < 24; i++)
      rows.push_back(fresh_row(i % 4));
    send_rows(rows);
    pinned = rows;
    fields = '0;
    fields[35:32] = 4'hA;
    fields[38:36] = 3'h5;
    fields[43:40] = 4'hC;
    source.push_config(OP_SET_ATTRIBUTES, fields);
    rows.delete();
    for (int i = 0; i < 24; i++)
      rows.push_back(fresh_row(i % 4));
    send_rows(rows);
    send_rows(pinned);
    wait_edges(200);
    set_requests(1);
    fabric.ar_ready_percent = 60;
    wait_idle(4000, "set attributes");

    // A barrier with an unused code changes nothing, so pinned rows still hit
    set_requests(0);
    rows.delete();
    for (int i = 0; i < 16; i++)
      rows.push_back(fresh_row(i % 4));
    send_rows(rows);
    source.push_config(4'h9, '0);
    send_rows(rows);
    wait_edges(150);
    set_requests(1);
    wait_idle(3000, "barrier without change");

    // Set table base with pinned slots: lanes must keep retiring for the
    // clear to start, and later lookups fetch from the new base. Bits 6:0
    // of the field are ignored.
    set_requests(0);
    rows.delete();
    for (int i = 0; i < 16; i++)
      rows.push_back(fresh_row(i % 4));
    send_rows(rows);
    fields = '0;
    fields[111:64] = 48'h0000_4000_0055;
    source.push_config(OP_SET_BASE, fields);
    send_rows(rows);
    wait_edges(60);
    set_requests(1);
    wait_idle(4000, "set table base");

    // Invalidate with pinned slots delivers the earlier rows, and later
    // lookups of the same rows miss
    set_requests(0);
    rows.delete();
    for (int i = 0; i < 16; i++)
      rows.push_back(fresh_row(i % 4));
    send_rows(rows);
    source.push_config(OP_INVALIDATE, '0);
    send_rows(rows);
    wait_edges(60);
    set_requests(1);
    wait_idle(4000, "invalidate");
    foreach (rows[i])
      if (scoreboard.fetches(index_partition(rows[i]), address_of(rows[i])) != 2)
        esp_log::fail($sformatf("row %h fetched %0d times across an invalidate, expected 2", rows[i],
                                scoreboard.fetches(index_partition(rows[i]), address_of(rows[i]))));

    // Table base near the top of the address space, where addresses wrap
    fields = '0;
    fields[111:64] = 48'hFFFF_FFFF_FF80;
    source.push_config(OP_SET_BASE, fields);
    rows.delete();
    for (int i = 0; i < 16; i++)
      rows.push_back(fresh_row(i % 4));
    send_rows(rows);
    send_rows(rows);
    wait_idle(4000, "table base near the top");
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: latency bounds

  task automatic test_latency();
    logic [31:0] words [8];
    logic [31:0] row;
    logic [31:0] resident;
    logic [31:0] filler;
    int latency;
    int worst_first;
    int worst_second;
    int burst_worst;
    int delivery_idle;
    int delivery_fill;
    int hits;
    int delivered;

    power_on();
    fabric.latency_min = 8;
    fabric.latency_max = 8;

    // Lone misses in every word of a beat, in every partition
    worst_first = 0;
    worst_second = 0;
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 8; w++) begin
        row = fresh_row(p);
        words[w] = row;
        send_words(words, 8'(1 << w), 1'b1);
        wait_fetched(p, address_of(row), 1, 500, "lone miss");
        latency = prefetch_latency_of(address_of(row));
        if (latency != (w < 4 ? 8 : 9))
          esp_log::fail($sformatf("lone miss in word %0d of partition %0d: m_axi_arvalid at edge %0d, expected %0d",
                                  w, p, latency, w < 4 ? 8 : 9));
        if (w < 4 && latency > worst_first)
          worst_first = latency;
        if (w >= 4 && latency > worst_second)
          worst_second = latency;
        wait_edges(3);
      end
    wait_idle(2000, "lone misses");

    // A lone miss among hits of the other partitions
    for (int w = 0; w < 8; w += 7) begin
      logic [31:0] others [4];
      int p;
      p = w == 0 ? 2 : 1;
      for (int q = 0; q < 4; q++)
        others[q] = fresh_row(q);
      for (int i = 0; i < 8; i++)
        words[i] = others[(p + 1 + i % 3) % 4];
      send_words(words, 8'hFF, 1'b1);
      wait_idle(2000, "rows for hits");
      row = fresh_row(p);
      for (int i = 0; i < 8; i++)
        words[i] = others[(p + 1 + i % 3) % 4];
      words[w] = row;
      send_words(words, 8'hFF, 1'b1);
      wait_fetched(p, address_of(row), 1, 500, "miss among hits");
      latency = prefetch_latency_of(address_of(row));
      if (w < 4 && latency > worst_first)
        worst_first = latency;
      if (w >= 4 && latency > worst_second)
        worst_second = latency;
      wait_idle(2000, "miss among hits");
    end
    $display("latency: lone miss to m_axi_arvalid, words 0 to 3: %0d cycles, words 4 to 7: %0d cycles",
             worst_first, worst_second);
    if (worst_first > PREFETCH_LATENCY_BOUND || worst_second > PREFETCH_LATENCY_BOUND)
      esp_log::fail($sformatf("lone miss prefetch latency %0d and %0d, bound %0d", worst_first,
                              worst_second, PREFETCH_LATENCY_BOUND));

    // Beat of eight misses, whose last prefetch leaves at edge 15
    burst_worst = 0;
    for (int i = 0; i < 8; i++)
      words[i] = fresh_row(i % 4);
    send_words(words, 8'hFF, 1'b1);
    for (int i = 0; i < 8; i++) begin
      wait_fetched(i % 4, address_of(words[i]), 1, 500, "beat of misses");
      latency = prefetch_latency_of(address_of(words[i]));
      if (latency > burst_worst)
        burst_worst = latency;
    end
    wait_idle(2000, "beat of misses");
    $display("latency: beat of eight misses, worst prefetch latency %0d cycles", burst_worst);
    if (burst_worst != 15)
      esp_log::fail($sformatf("eighth miss of a beat of misses left at edge %0d, expected 15", burst_worst));

    // Row request to last beat for a resident row on an idle lane
    delivery_idle = 0;
    for (int p = 0; p < 4; p++) begin
      resident = fresh_row(p);
      lanes[p].request_enable = 0;
      send_row(resident);
      wait_fetched(p, address_of(resident), 1, 500, "resident row");
      while (!fabric.idle())
        @(posedge clk);
      wait_edges(20);
      scoreboard.delivery_worst = 0;
      scoreboard.delivery_samples = 0;
      scoreboard.measure_delivery = 1;
      lanes[p].request_enable = 1;
      wait_idle(500, "resident row delivery");
      scoreboard.measure_delivery = 0;
      if (scoreboard.delivery_samples != 1)
        esp_log::fail("bench: resident row delivery not measured");
      if (scoreboard.first_beat_latency != 5 || scoreboard.last_beat_latency != 6)
        esp_log::fail($sformatf("resident row on idle lane %0d: beats at edges %0d and %0d, expected 5 and 6",
                                p, scoreboard.first_beat_latency, scoreboard.last_beat_latency));
      if (scoreboard.delivery_worst > delivery_idle)
        delivery_idle = scoreboard.delivery_worst;
    end

    // The same with a fill beat of another row of the partition arriving
    // near the bank read, over a range of offsets
    delivery_fill = 0;
    for (int offset = 0; offset < 10; offset++) begin
      int p;
      p = offset % 4;
      resident = fresh_row(p);
      filler = fresh_row(p);
      lanes[p].request_enable = 0;
      send_row(resident);
      wait_fetched(p, address_of(resident), 1, 500, "resident row");
      while (!fabric.idle())
        @(posedge clk);
      wait_edges(20);
      fabric.hold = 1;
      send_row(filler);
      wait_fetched(p, address_of(filler), 1, 500, "filling row");
      wait_edges(12);
      scoreboard.delivery_worst = 0;
      scoreboard.delivery_samples = 0;
      scoreboard.measure_delivery = 1;
      hits = lanes[p].requests_accepted;
      delivered = lanes[p].rows_delivered;
      lanes[p].request_enable = 1;
      while (lanes[p].requests_accepted == hits)
        @(posedge clk);
      lanes[p].request_enable = 0;
      wait_edges(offset);
      fabric.hold = 0;
      wait_delivered(p, delivered + 1, 200, "resident row with a fill");
      scoreboard.measure_delivery = 0;
      if (scoreboard.first_beat_latency < 5 || scoreboard.first_beat_latency > 6 || scoreboard.last_beat_latency < 6 ||
          scoreboard.last_beat_latency > 7)
        esp_log::fail($sformatf("resident row with a fill beat %0d cycles after the request: beats at edges %0d and %0d, expected 5 and 6, one later at most",
                                offset, scoreboard.first_beat_latency, scoreboard.last_beat_latency));
      lanes[p].request_enable = 1;
      wait_idle(1000, "row with a fill");
      if (scoreboard.delivery_worst > delivery_fill)
        delivery_fill = scoreboard.delivery_worst;
    end
    $display("latency: row request to last beat, idle: %0d cycles, with a fill beat: %0d cycles",
             delivery_idle, delivery_fill);
    if (delivery_idle > DELIVERY_LATENCY_BOUND || delivery_fill > DELIVERY_LATENCY_BOUND)
      esp_log::fail($sformatf("delivery latency %0d and %0d, bound %0d", delivery_idle, delivery_fill,
                              DELIVERY_LATENCY_BOUND));
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // The scanner fills while no prefetch leaves. Its 128 rows of four indices
  // take beats while it holds at most 124 rows and at most four rows with
  // absent words, whose masks wait in an eight-entry side queue. Beats with
  // absent words in both halves fill the side queue first; whole beats fill
  // the rows. Either way the stream must stop with beats still waiting, and
  // once prefetches leave again every index must come out once, in order,
  // with no absent word looked up.
  task automatic scanner_fill(input logic [7:0] present, input int beats, input string what);
    logic [31:0] words [8];
    longint start;
    int taken;
    fabric.ar_ready_percent = 0;
    source.gap_percent = 0;
    taken = source.accepted;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 8; i++)
        words[i] = present[i] ? fresh_row($urandom_range(3)) : 32'd0;
      send_words(words, present, 1'b0);
    end
    // Wait until no beat has been taken for 100 cycles
    start = edge_number;
    do begin
      wait_edges(10);
    end while (edge_number - start < 3000 && !source.idle() &&
               (source.last_accept_edge < 0 || edge_number - source.last_accept_edge < 100));
    taken = source.accepted - taken;
    $display("scanner fill, %s: %0d of %0d beats taken while no prefetch could leave", what, taken,
             beats);
    if (source.idle())
      esp_log::fail($sformatf("scanner fill, %s: the stream took all %0d beats while no prefetch could leave",
                              what, beats));
    fabric.ar_ready_percent = 100;
    wait_idle(20000, {"scanner fill, ", what});
  endtask

  // Test: back-pressure and random timing

  task automatic test_backpressure();
    logic [31:0] pool [$];
    logic [31:0] held_rows [$];
    int zeros [4];
    int held_lane;
    int available;
    longint hold_start;

    power_on();
    fabric.ar_ready_percent = 50;
    fabric.latency_min = 4;
    fabric.latency_max = 60;
    fabric.interleave = 4;
    fabric.gap_percent = 25;
    fabric.exokay_percent = 20;
    source.gap_percent = 30;
    lanes[0].data_ready_percent = 40;
    lanes[1].data_ready_percent = 70;
    lanes[2].data_ready_percent = 100;
    lanes[3].data_ready_percent = 20;
    for (int i = 0; i < LANES; i++) begin
      lanes[i].request_percent = 60;
      lanes[i].retire_delay_min = 0;
      lanes[i].retire_delay_max = 30;
    end

    // While lane 2 holds its retires, its partition can fill up and stop the
    // shared stream, so the throttle below would wait for the release
    held_lane = 2;
    for (int round = 0; round < 24; round++) begin
      while (scoreboard.outstanding() > 160 && !lanes[held_lane].retire_hold)
        @(posedge clk);
      send_mixed(32 + $urandom_range(16), 45, pool);
      if (round % 6 == 5)
        source.push_config(4'h0, '0);
      if (round == 8) begin
        lanes[held_lane].retire_hold = 1;
        hold_start = edge_number;
        for (int i = 0; i < UNRETIRED_LIMIT + 8; i++)
          held_rows.push_back(fresh_row(held_lane));
        send_rows(held_rows);
      end
      if (round == 14) begin
        available = scoreboard.rows_known[held_lane] - lanes[held_lane].rows_delivered +
                    lanes[held_lane].unretired;
        if (available > UNRETIRED_LIMIT)
          available = UNRETIRED_LIMIT;
        if (lanes[held_lane].unretired != available)
          esp_log::fail($sformatf("lane %0d holds %0d delivered rows after %0d cycles of no retires, expected %0d",
                                  held_lane, lanes[held_lane].unretired, edge_number - hold_start,
                                  available));
        lanes[held_lane].retire_hold = 0;
        lanes[held_lane].release_held(edge_number);
      end
      wait_edges(60);
    end
    wait_idle(8000, "back-pressure traffic");
    zeros = '{0, 0, 0, 0};
    check_counters(zeros, zeros, "after traffic without strays");

    // Both beats of a row wait in every lane's output, then leave one at a time
    fabric.ar_ready_percent = 100;
    fabric.latency_min = 6;
    fabric.latency_max = 10;
    fabric.gap_percent = 0;
    source.gap_percent = 0;
    for (int i = 0; i < LANES; i++) begin
      lanes[i].request_percent = 100;
      lanes[i].retire_delay_min = 1;
      lanes[i].retire_delay_max = 4;
      lanes[i].data_ready_percent = 0;
    end
    held_rows.delete();
    for (int i = 0; i < 32; i++)
      held_rows.push_back(fresh_row(i % 4));
    send_rows(held_rows);
    wait_edges(150);
    for (int i = 0; i < LANES; i++)
      lanes[i].data_ready_percent = 25;
    wait_edges(120);
    for (int i = 0; i < LANES; i++)
      lanes[i].data_ready_percent = 0;
    wait_edges(40);
    for (int i = 0; i < LANES; i++)
      lanes[i].data_ready_percent = 100;
    wait_idle(3000, "rows held in the lane outputs");

    // Fill beats of one partition back to back while its lane reads
    fabric.interleave = 4;
    fabric.spread = 0;
    fabric.latency_min = 4;
    fabric.latency_max = 6;
    for (int p = 0; p < 4; p++) begin
      held_rows.delete();
      for (int i = 0; i < 40; i++)
        held_rows.push_back(fresh_row(p));
      send_rows(held_rows);
      wait_idle(3000, "fill beats of one partition at full rate");
    end

    // The scanner full, of rows with absent words and of whole rows
    scanner_fill(8'b0111_0111, 48, "rows with absent words");
    scanner_fill(8'b1111_1111, 112, "whole rows");
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: COUNTERS

  // Strays timed against the snapshot of one Update-DR, whose edge is chosen
  // at least 0.2 ns from every clk edge. In rounds 0 and 1 every lane has a
  // dropped retire counted at the edge before the snapshot's, which the next
  // read must show, and one counted at the snapshot's own edge, which only
  // the read after it shows. The dropped fill beats are counted at the edge
  // before in round 0 and at the snapshot's edge in round 1. Rounds 2 to 5
  // send partition 0 to 3 three stray fill beats at consecutive edges. The
  // third waits two cycles in the fill router's buffer, so it is counted
  // from the snapshot's edge, two edges later than it would be without the
  // wait.
  task automatic counters_timed_strays();
    logic [64:0] earlier;
    logic [64:0] value;
    logic [64:0] expected;
    logic bit_out;
    real update_time;
    real position;
    real clearance;
    longint snapshot_edge;
    longint planned;
    int partition;
    int first_retires [4];
    int first_fills [4];
    int next_retires [4];
    int next_fills [4];

    tap_ir(IR_COUNTERS);
    counters_scan(1'b0, 0, 0, earlier);
    counters_check(earlier, 1, "before the timed strays");
    for (int round = 0; round < 6; round++) begin
      // Whole scan, then a rest in Pause-DR
      tap_tms("100");
      for (int i = 0; i < 65; i++) begin
        tap_step(i == 64, 1'b0, bit_out);
        value[i] = bit_out;
      end
      tap_tms("0");
      counters_check(value, 1, $sformatf("timed strays, round %0d, first read", round));
      if (value !== earlier)
        esp_log::fail($sformatf("COUNTERS timed strays, round %0d: %s, expected %s", round,
                                counters_text(value), counters_text(earlier)));

      // Exit2-DR and Update-DR follow 30 and 50 ns after a falling tck edge
      clearance = 0.0;
      while (clearance < 0.2) begin
        @(negedge tck);
        update_time = $realtime + 50.0;
        position = (update_time - edge_time) / period_ns;
        clearance = (position - $floor(position)) * period_ns;
        if ((1.0 - (position - $floor(position))) * period_ns < clearance)
          clearance = (1.0 - (position - $floor(position))) * period_ns;
      end

      // A stray is due one edge before it is taken
      snapshot_edge = edge_number + longint'($floor(position)) + 3;
      partition = round - 2;
      if (round < 2) begin
        for (int k = 0; k < 4; k++) begin
          send_stray_retire(k, snapshot_edge - 2 - DROP_COUNT_EDGES);
          send_stray_retire(k, snapshot_edge - 1 - DROP_COUNT_EDGES);
          send_stray_fill(k, 1'b1, snapshot_edge - 2 - DROP_COUNT_EDGES - k + round);
        end
        first_retires = '{1, 1, 1, 1};
        first_fills = round == 0 ? '{1, 1, 1, 1} : '{0, 0, 0, 0};
        next_retires = '{2, 2, 2, 2};
        next_fills = '{1, 1, 1, 1};
      end else begin
        for (int i = 0; i < 3; i++)
          send_stray_fill(partition, 1'b1, snapshot_edge - 7 - partition + i);
        first_retires = '{0, 0, 0, 0};
        first_fills = '{0, 0, 0, 0};
        first_fills[partition] = 2;
        next_retires = '{0, 0, 0, 0};
        next_fills = '{0, 0, 0, 0};
        next_fills[partition] = 3;
      end
      tap_tms("11");

      // Straight from Update-DR, twice
      expected = counters_plus(earlier, first_retires, first_fills);
      counters_scan(1'b1, 0, 0, value);
      counters_check(value, 1, $sformatf("timed strays, round %0d, snapshot at edge %0d", round,
                                         snapshot_edge));
      if (value !== expected)
        esp_log::fail($sformatf("COUNTERS timed strays, round %0d: %s, expected %s", round,
                                counters_text(value), counters_text(expected)));
      expected = counters_plus(earlier, next_retires, next_fills);
      counters_scan(1'b0, 0, 0, value);
      counters_check(value, 1, $sformatf("timed strays, round %0d, next read", round));
      if (value !== expected)
        esp_log::fail($sformatf("COUNTERS timed strays, round %0d, next read: %s, expected %s",
                                round, counters_text(value), counters_text(expected)));

      // The plan holds only if every stray went at its edge
      for (int k = 0; k < 4; k++) begin
        if (round >= 2 && k != partition)
          continue;
        if (round < 2) begin
          planned = snapshot_edge - DROP_COUNT_EDGES;
          if (retire_drop_edge[k] != planned)
            esp_log::fail($sformatf("bench: last stray retire of lane %0d taken at edge %0d, planned %0d",
                                    k, retire_drop_edge[k], planned));
        end
        planned = round < 2 ? snapshot_edge - 1 - DROP_COUNT_EDGES - k + round : snapshot_edge - 4 - k;
        if (fill_drop_edge[k] != planned)
          esp_log::fail($sformatf("bench: last stray fill beat of partition %0d taken at edge %0d, planned %0d",
                                  k, fill_drop_edge[k], planned));
        planned = round == 0 ? snapshot_edge - 1 : snapshot_edge;
        if (fill_drop_count_edge[k] != planned)
          esp_log::fail($sformatf("bench: last stray fill beat of partition %0d counted from edge %0d, planned %0d",
                                  k, fill_drop_count_edge[k], planned));
      end
      earlier = value;
    end
  endtask

  // Reads while traffic runs and strays are counted. Lane 1 gets enough
  // stray retires early on to saturate its count.
  task automatic counters_in_traffic();
    logic [31:0] pool [$];
    longint start;
    counters_stop = 0;
    counters_busy = 1;
    fork
      counters_reader("in traffic");
    join_none
    start = edge_number;
    while (counters_reads < 12) begin
      if (scoreboard.outstanding() < 64 && source.queue.size() < 4)
        send_mixed(8, 30, pool);
      if (edge_number - start < 1200 && $urandom_range(99) < 25)
        send_stray_retire(1, edge_number);
      if ($urandom_range(99) < 3)
        send_stray_retire($urandom_range(3), edge_number);
      if ($urandom_range(99) < 2)
        send_stray_fill($urandom_range(3), 1'($urandom_range(1)), edge_number);
      @(posedge clk);
    end
    counters_stop = 1;
    wait (!counters_busy);
    wait_idle(4000, "traffic with COUNTERS reads");
  endtask

  // A batch with drops runs, then one read must show all of them. In the
  // first case the TAP rests in Pause-DR of a read during the batch and then
  // goes from Update-DR straight to Select-DR-Scan, and in the second it
  // waits in Run-Test/Idle.
  task automatic run_batch(input int retire_drops [4], input int fill_drops [4]);
    logic [31:0] pool [$];
    send_mixed(24, 20, pool);
    wait_edges(20);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < retire_drops[k]; i++)
        send_stray_retire(k, edge_number);
      for (int i = 0; i < fill_drops[k]; i++)
        send_stray_fill(k, 1'(i), edge_number);
    end
    wait_idle(3000, "batch with drops");
    wait_edges(8);
  endtask

  task automatic counters_after_batch();
    logic [64:0] earlier;
    logic [64:0] value;
    logic [64:0] expected;
    int retire_drops [4];
    int fill_drops [4];
    bit batch_done;

    counters_scan(1'b0, 0, 0, earlier);
    counters_check(earlier, 1, "before a batch");
    for (int idle = 0; idle < 2; idle++) begin
      retire_drops = '{1 + idle, 2, 1, 3};
      fill_drops = '{3, 3 - idle, 3, 3};
      expected = counters_plus(earlier, retire_drops, fill_drops);
      if (idle == 0) begin
        batch_done = 0;
        fork
          counters_scan(1'b1, 20, 80, value);
          begin
            while (counters.state != TAP_PAUSE_DR)
              @(posedge clk);
            run_batch(retire_drops, fill_drops);
            batch_done = 1;
          end
        join
        counters_check(value, 1, "captured before the batch");
        if (value !== earlier)
          esp_log::fail($sformatf("COUNTERS captured before the batch: %s, expected %s",
                                  counters_text(value), counters_text(earlier)));
        if (!batch_done)
          esp_log::fail("bench: the batch outlasted the rest in Pause-DR");
      end else begin
        run_batch(retire_drops, fill_drops);
        repeat (4) tap_idle();
      end
      counters_scan(1'b0, 0, 0, value);
      counters_check(value, 1, $sformatf("after a batch, %s", idle ? "from Run-Test/Idle" :
                                         "from Update-DR"));
      if (value !== expected)
        esp_log::fail($sformatf("COUNTERS after a batch with drops (%s): %s, expected %s",
                                idle ? "from Run-Test/Idle" : "from Update-DR",
                                counters_text(value), counters_text(expected)));
      earlier = value;
    end
  endtask

  // Five clk periods and 2.35 ns fit in one tck period down to 283 MHz, so
  // every read at 3.5 ns must still be ready
  task automatic counters_slow_clock();
    real mission;
    mission = period_ns;
    stop_clock();
    period_ns = 3.5;
    start_clock();
    counters_stop = 0;
    counters_busy = 1;
    fork
      counters_reader("with clk at 3.5 ns");
    join_none
    while (counters_reads < 6) begin
      if ($urandom_range(99) < 8)
        send_stray_retire($urandom_range(3), edge_number);
      if ($urandom_range(99) < 8)
        send_stray_fill($urandom_range(3), 1'b1, edge_number);
      @(posedge clk);
    end
    counters_stop = 1;
    wait (!counters_busy);
    wait_idle(1000, "strays with clk at 3.5 ns");
    stop_clock();
    period_ns = mission;
    start_clock();
  endtask

  // clk stops once the last request is answered, with request and
  // acknowledge both at 1 and then both at 0. The read that follows shows
  // the counts from before the stop, its Update-DR makes a request that is
  // never answered, and every later read is not ready: three reads, a new
  // instruction scan, and trst_n. Once clk runs again the next instruction
  // scan brings a ready read.
  task automatic counters_clock_stopped();
    logic [64:0] counts;
    logic [64:0] value;
    string when;

    tap_ir(IR_COUNTERS);
    counters_scan(1'b0, 0, 0, counts);
    counters_check(counts, 1, "before clk stops");
    for (int parity = 1; parity >= 0; parity--) begin
      align_request(1'(parity));
      #8.0;
      stop_clock();
      when = $sformatf("with clk stopped at request %0d", parity);
      counters_scan(1'b0, 0, 0, value);
      counters_check(value, 1, {when, ", answered before the stop"});
      if (value !== counts)
        esp_log::fail($sformatf("COUNTERS %s: %s, expected the counts before the stop %s", when,
                                counters_text(value), counters_text(counts)));
      for (int i = 0; i < 3; i++) begin
        counters_scan(1'b0, 0, 0, value);
        counters_check(value, 0, $sformatf("%s, read %0d", when, i + 1));
        repeat (i) tap_idle();
      end
      tap_ir(IR_COUNTERS);
      counters_scan(1'b0, 0, 0, value);
      counters_check(value, 0, {when, ", after an instruction scan"});
      trst_now();
      tap_idle();
      tap_ir(IR_COUNTERS);
      for (int i = 0; i < 2; i++) begin
        counters_scan(1'b0, 0, 0, value);
        counters_check(value, 0, $sformatf("%s, read %0d after trst_n", when, i + 1));
      end
      start_clock();
      tap_ir(IR_COUNTERS);
      counters_scan(1'b0, 0, 0, value);
      counters_check(value, 1, {when, ", once clk runs again"});
      if (value !== counts)
        esp_log::fail($sformatf("COUNTERS %s, once clk runs again: %s, expected %s", when,
                                counters_text(value), counters_text(counts)));
    end
  endtask

  // Eight bits shifted in behind a read come out after exactly 65
  task automatic counters_length();
    localparam logic [7:0] PATTERN = 8'hB4;
    logic [72:0] shifted;
    logic bit_out;
    tap_tms("100");
    for (int i = 0; i < 73; i++) begin
      tap_step(i == 72, i < 8 ? PATTERN[i] : 1'b0, bit_out);
      shifted[i] = bit_out;
    end
    tap_tms("10");
    if (shifted[72:65] !== PATTERN)
      esp_log::fail($sformatf("COUNTERS length: bits 65 to 72 of a longer scan are %h, expected %h",
                              shifted[72:65], PATTERN));
  endtask

  task automatic test_counters();
    int zeros [4];

    watchdog_edges = 100000;
    power_on();
    fabric.latency_min = 8;
    fabric.latency_max = 24;
    fabric.interleave = 3;
    zeros = '{0, 0, 0, 0};
    check_counters(zeros, zeros, "after power-on");
    counters_length();

    counters_timed_strays();
    counters_in_traffic();
    counters_after_batch();
    counters_slow_clock();
    counters_clock_stopped();
    $display("counters: %0d snapshots for %0d requests, %0d of them taken close to a clk edge",
             counters.loads, counters.requests, counters.close_loads);
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: COUNTERS across resets

  // rst_n falls shortly before the capture of a read whose request was
  // answered, at offsets that sweep the tck period and more, mostly with
  // request and acknowledge at 1. rst_n leaves the acknowledge as it is, so
  // the read returns that snapshot marked ready.
  task automatic counters_reset_sweep();
    real offsets [14] = '{0.4, 0.9, 1.176, 1.6, 2.3, 4.9, 9.8, 15.1, 19.7, 20.6, 28.4, 39.5, 40.7,
                          47.3};
    logic [64:0] value;
    logic [64:0] snapshot;
    int retire_drops [4];
    int fill_drops [4];
    string when;

    for (int j = 0; j < 14; j++) begin
      retire_drops = '{0, 0, 0, 0};
      fill_drops = '{0, 0, 0, 0};
      retire_drops[j % 4] = j + 1;
      fill_drops[(j + 2) % 4] = 1 + j % 3;
      send_strays_now(retire_drops, fill_drops);
      snapshot = counters_plus(65'd0, retire_drops, fill_drops);
      align_request(j % 3 != 2);
      when = $sformatf("with rst_n falling %.3f ns before the capture", offsets[j]);
      fork
        counters_scan(1'b0, 0, 0, value);
        begin
          @(negedge tck);
          #(50.0 - offsets[j]);
          rst_n = 1'b0;
          #0.05;
          check_outputs_low("just after rst_n fell");
          #(offsets[j] + 3.0);
          rst_n = 1'b1;
          retire_ready_strict = 1;
        end
      join
      counters_check(value, 1, when);
      if (value !== snapshot)
        esp_log::fail($sformatf("COUNTERS %s: %s, expected %s", when, counters_text(value),
                                counters_text(snapshot)));
      wait_ports(1000, "after a reset of the sweep");
    end
  endtask

  // rst_n falls while the TAP waits in Run-Test/Idle, so a request is
  // outstanding in reset. A read in reset returns 65 zeros, and its
  // Update-DR leaves that request as it is. rst_n rises 1 ns after that
  // edge, and the next read straight from Update-DR must show the counts
  // after reset marked ready, which only the answer to the old request gives.
  task automatic counters_reset_outstanding();
    logic [64:0] value;
    int retire_drops [4];
    int fill_drops [4];

    retire_drops = '{3, 1, 4, 1};
    fill_drops = '{5, 9, 2, 6};
    send_strays_now(retire_drops, fill_drops);
    repeat (6) tap_idle();
    assert_reset_mid_cycle();
    repeat (6) tap_idle();
    if (!counters.outstanding())
      esp_log::fail("bench: no request outstanding after six Run-Test/Idle cycles in reset");
    counters_scan(1'b1, 0, 0, value);
    counters_check(value, 0, "with rst_n low");
    #1.0;
    rst_n = 1'b1;
    retire_ready_strict = 1;
    counters_scan(1'b0, 0, 0, value);
    counters_check(value, 1, "from the Update-DR before rst_n rose");
    if (value !== {1'b1, 64'd0})
      esp_log::fail($sformatf("COUNTERS from the Update-DR before rst_n rose: %s, expected the counts after reset (zeros) marked ready",
                              counters_text(value)));
    wait_ports(1000, "after rst_n with a request outstanding");
  endtask

  // Reads in the first TAP sequence after rst_n alone, after trst_n alone
  // with the acknowledge at 1 and at 0 and during a handshake, and after both
  task automatic counters_first_after_resets();
    logic [64:0] value;
    logic [64:0] counts;
    int retire_drops [4];
    int fill_drops [4];

    // rst_n alone, released 0.5 ns after a rising tck edge
    send_strays_now('{1, 2, 3, 4}, '{4, 3, 2, 1});
    assert_reset_mid_cycle();
    repeat (4) tap_idle();
    @(posedge tck);
    #0.5;
    rst_n = 1'b1;
    retire_ready_strict = 1;
    for (int i = 0; i < 2; i++) begin
      counters_scan(1'b1, 0, 0, value);
      counters_check(value, 1, $sformatf("read %0d after rst_n", i + 1));
      if (value !== {1'b1, 64'd0})
        esp_log::fail($sformatf("COUNTERS read %0d after rst_n: %s, expected zeros marked ready",
                                i + 1, counters_text(value)));
    end
    tap_idle();
    wait_ports(1000, "after rst_n");

    // trst_n alone, with clk running
    for (int ack = 1; ack >= -1; ack--) begin
      retire_drops = '{2, 0, 0, 1};
      fill_drops = '{0, 1, 3, 0};
      retire_drops[ack + 1] += 5;
      send_strays_now(retire_drops, fill_drops);
      repeat (6) tap_idle();
      counters_scan(1'b0, 0, 0, counts);
      counters_check(counts, 1, "before trst_n");
      if (ack >= 0) begin
        align_request(1'(ack));
        #8.0;
        @(negedge tck);
      end else
        align_request(1'b1);
      trst_now();
      tap_idle();
      tap_ir(IR_COUNTERS);
      counters_scan(1'b0, 0, 0, value);
      counters_check(value, 1, ack >= 0 ? $sformatf("after trst_n with the acknowledge at %0d", ack) :
                                          "after trst_n during a handshake");
      if (value !== counts)
        esp_log::fail($sformatf("COUNTERS after trst_n: %s, expected %s", counters_text(value),
                                counters_text(counts)));
    end

    // Both resets, released together on a falling tck edge
    send_strays_now('{0, 7, 0, 7}, '{7, 0, 7, 0});
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    retire_ready_strict = 1;
    tap_idle();
    tap_ir(IR_COUNTERS);
    counters_scan(1'b0, 0, 0, value);
    counters_check(value, 1, "after both resets");
    if (value !== {1'b1, 64'd0})
      esp_log::fail($sformatf("COUNTERS after both resets: %s, expected zeros marked ready",
                              counters_text(value)));
    wait_ports(1000, "after both resets");
  endtask

  // Each case starts from trst_n. A read then ends in Update-DR at edge T,
  // whose request takes the request bit from request_from to its other
  // value, and a retire is dropped during its shift, so the counts at T
  // differ from the snapshot that it returns (stale). rst_n falls delay ns
  // after T and the next read goes straight to Capture-DR, with ready as in
  // counters_check. rst_n is released after release_cycles clk cycles, or
  // after that read when release_cycles is 0, and the first read after the
  // release shows the counts after reset.
  task automatic counters_reset_after_request(input bit request_from, input real delay,
                                              input int release_cycles, input int ready,
                                              input string when, output logic [64:0] stale,
                                              output logic [64:0] fresh,
                                              output logic [64:0] value);
    logic [64:0] after;
    int lane;
    int retire_drops [4];
    int fill_drops [4];

    lane = $urandom_range(3);
    retire_drops = '{0, 0, 0, 0};
    fill_drops = '{0, 0, 0, 0};
    retire_drops[lane] = 1;
    trst_now();
    tap_idle();
    tap_ir(IR_COUNTERS);
    align_request(request_from);
    fork
      counters_scan(1'b1, 0, 0, stale);
      begin
        while (counters.state != TAP_SHIFT_DR)
          @(posedge clk);
        send_stray_retire(lane, edge_number);
      end
    join
    counters_check(stale, 1, {when, ", read that makes the request"});
    fresh = counters_plus(stale, retire_drops, fill_drops);

    fork
      counters_scan(1'b0, 0, 0, value);
      begin
        #(delay);
        if (counters.request == request_from)
          esp_log::fail($sformatf("bench: %s: no request at the Update-DR edge", when));
        rst_n = 1'b0;
        #0.05;
        check_outputs_low("just after rst_n fell");
        if (release_cycles > 0)
          release_reset(release_cycles);
      end
    join
    counters_check(value, ready, when);
    if (release_cycles == 0)
      release_reset(3);
    tap_idle();
    counters_scan(1'b0, 0, 0, after);
    counters_check(after, 1, {when, ", first read after the release"});
    if (after !== {1'b1, 64'd0})
      esp_log::fail($sformatf("COUNTERS %s, first read after the release: %s, expected zeros marked ready",
                              when, counters_text(after)));
    wait_ports(1000, {"after ", when});
  endtask

  // Case A: rst_n falls 0.1 to 0.9 ns after T, before the request can reach
  // the core, and stays low over the next capture or is released 3 to 8 clk
  // cycles after it fell. Case B: rst_n falls 7 to 12 ns after T, once the
  // request has been answered, and stays low over the next capture.
  task automatic counters_reset_at_request();
    real early [3] = '{0.1, 0.5, 0.9};
    real late [3] = '{7.2, 9.6, 12.0};
    int release_cycles [3] = '{3, 5, 8};
    logic [64:0] stale;
    logic [64:0] fresh;
    logic [64:0] value;
    string when;

    for (int request_from = 1; request_from >= 0; request_from--)
      for (int j = 0; j < 3; j++) begin
        send_strays_now('{1 + j, 2, 0, 1}, '{0, 1 + request_from, 2, 1});
        when = $sformatf("with rst_n falling %.1f ns after a request from %0d, low over the capture",
                         early[j], request_from);
        counters_reset_after_request(1'(request_from), early[j], 0, 0, when, stale, fresh, value);

        send_strays_now('{0, 1, 2 + j, 1}, '{2, 0, 1, request_from});
        when = $sformatf("with rst_n falling %.1f ns after a request from %0d, released after %0d cycles",
                         early[j], request_from, release_cycles[j]);
        counters_reset_after_request(1'(request_from), early[j], release_cycles[j], -1, when, stale,
                                     fresh, value);
        if (value !== 65'd0 && value !== {1'b1, 64'd0})
          esp_log::fail($sformatf("COUNTERS %s: %s, expected 65 zeros or zeros marked ready", when,
                                  counters_text(value)));

        send_strays_now('{2, 0, 1, 1 + j}, '{1, 2, request_from, 0});
        when = $sformatf("with rst_n falling %.1f ns after a request from %0d, answered before",
                         late[j], request_from);
        counters_reset_after_request(1'(request_from), late[j], 0, 1, when, stale, fresh, value);
        if (value !== fresh)
          esp_log::fail($sformatf("COUNTERS %s: %s, expected the snapshot for the request %s", when,
                                  counters_text(value), counters_text(fresh)));
      end
  endtask

  task automatic test_counter_resets();
    watchdog_edges = 200000;
    power_on();
    tap_ir(IR_COUNTERS);
    counters_reset_sweep();
    counters_reset_outstanding();
    counters_first_after_resets();
    tap_ir(IR_COUNTERS);
    counters_reset_at_request();
    $display("counters: %0d snapshots for %0d requests, %0d of them taken close to a clk edge",
             counters.loads, counters.requests, counters.close_loads);
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Test: rows kept by a lane

  // Waits until a lane has retired every row it was delivered
  task automatic wait_retired(input int lane, input int limit, input string what);
    longint start;
    start = edge_number;
    while (lanes[lane].unretired > 0) begin
      @(posedge clk);
      if (edge_number - start > longint'(limit)) begin
        esp_log::fail($sformatf("%s: lane %0d still holds %0d unretired rows after %0d cycles", what,
                                lane, lanes[lane].unretired, limit));
        return;
      end
    end
  endtask

  // Fresh rows for the requests that the lanes hold or present beyond their
  // rows, so that the run can end
  task automatic settle_requests();
    logic [31:0] rows [$];
    for (int i = 0; i < LANES; i++) begin
      lanes[i].extra_requests = 0;
      for (int n = scoreboard.rows_known[i]; n < lanes[i].requests_accepted + int'(lanes[i].req_valid); n++)
        rows.push_back(fresh_row(i));
    end
    send_rows(rows);
  endtask

  // Lane 2 retires the rows of a batch only once it holds all three. The
  // rows share way-0 set 66, and the last two way-1 set 7f, so the third
  // finds both of its ways held by kept rows. Every lane holds requests
  // from before the first beat, and rows of the other partitions follow.
  task automatic kept_rows_case();
    logic [31:0] kept [3] = '{32'h4167_E893, 32'h6936_C92B, 32'h9BC6_5C0C};
    int sets [3][2] = '{'{'h66, 'h29}, '{'h66, 'h7F}, '{'h66, 'h7F}};
    logic [31:0] words [8];
    logic [31:0] others [$];
    int unowned;
    int number;

    for (int i = 0; i < 3; i++)
      if (index_partition(kept[i]) != 2 || index_set0(kept[i]) != sets[i][0] ||
          index_set1(kept[i]) != sets[i][1])
        esp_log::fail($sformatf("bench: row %h hashes to partition %0d, sets %h and %h", kept[i],
                                index_partition(kept[i]), index_set0(kept[i]), index_set1(kept[i])));
    if (stream_ready_edge != 181)
      esp_log::fail($sformatf("bench: the ports were ready at edge %0d, the case needs 181",
                              stream_ready_edge));
    for (int i = 0; i < LANES; i++)
      lanes[i].extra_requests = 4;
    lanes[2].batches.push_back(3);
    unowned = scoreboard.unowned_fetches;

    for (int i = 0; i < 3; i++) begin
      words[0] = kept[i];
      send_words_at(words, 8'b0000_0001, 183 + 2 * i);
    end
    for (int k = 0; k < 4; k++)
      if (k != 2)
        others.push_back(fresh_row(k));
    send_rows(others);
    for (int k = 0; k < 4; k++)
      if (k != 2)
        wait_delivered(k, 1, 500, "row of another partition beside the kept rows");
    wait_delivered(2, 3, 1000, "kept rows");
    for (int i = 0; i < 3; i++) begin
      expect_fetches(kept[i], 1, "kept rows");
      expect_slot(kept[i], i, "kept rows");
      number = scoreboard.latest(2, address_of(kept[i]));
      if (number >= 0)
        $display("kept_rows: row %h prefetched with ARID %h at edge %0d", kept[i],
                 {2'd2, 7'(scoreboard.fills[number].slot)}, scoreboard.fills[number].ar_edge);
    end
    wait_retired(2, 500, "kept rows");
    if (scoreboard.unowned_fetches != unowned + 1)
      esp_log::fail($sformatf("bench: the directory shadow saw %0d rows fetched without an entry, expected 1",
                              scoreboard.unowned_fetches - unowned));
  endtask

  // The third row of a batch of four comes twice while both of its ways are
  // kept, and is fetched twice. Once the batch is retired, it takes way 0
  // and then hits.
  task automatic kept_rows_twice();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] rows [$];

    wait_retired(2, 500, "before a kept row twice");
    a = fresh_row(2);
    b = fresh_row_sets(2, index_set0(a), other_set(index_set1(a)));
    c = fresh_row_sets(2, index_set0(a), index_set1(b));
    lanes[2].batches.push_back(4);
    rows = {a, b, c, c};
    send_rows(rows);
    wait_delivered(2, lanes[2].rows_delivered + 4, 1000, "kept row twice");
    expect_fetches(c, 2, "kept row twice");
    wait_retired(2, 500, "kept row twice");
    lanes[2].batches.push_back(2);
    rows = {c, c};
    send_rows(rows);
    wait_delivered(2, lanes[2].rows_delivered + 2, 1000, "kept row after its batch");
    expect_fetches(c, 3, "kept row after its batch");
    wait_retired(2, 500, "kept row after its batch");
  endtask

  // Random batches of 1 to 16 kept rows in every lane. Each partition's rows
  // come from two way-0 and three way-1 sets, so that the ways of a row are
  // often held by kept rows, and a quarter are rows looked up before.
  task automatic kept_rows_random();
    localparam int ROWS_PER_LANE = 240;
    localparam int BACKLOG = 24;
    int set0 [4][2];
    int set1 [4][3];
    int left [4];
    int size;
    int unowned;
    int partition;
    logic [31:0] row;
    logic [31:0] seen [4][$];
    logic [31:0] rows [$];
    logic [31:0] beat [$];
    bit room;
    int delivered;
    longint moved;

    fabric.ar_ready_percent = 70;
    fabric.latency_min = 6;
    fabric.latency_max = 40;
    fabric.interleave = 3;
    for (int i = 0; i < LANES; i++) begin
      lanes[i].retire_delay_min = 0;
      lanes[i].retire_delay_max = 6;
      lanes[i].data_ready_percent = 80;
      left[i] = ROWS_PER_LANE;
      while (left[i] > 0) begin
        size = $urandom_range(16, 1);
        if (size > left[i])
          size = left[i];
        lanes[i].batches.push_back(size);
        left[i] -= size;
      end
      left[i] = ROWS_PER_LANE;
      set0[i][0] = $urandom_range(127);
      set0[i][1] = other_set(set0[i][0]);
      set1[i][0] = $urandom_range(127);
      set1[i][1] = other_set(set1[i][0]);
      set1[i][2] = other_set(set1[i][1]);
    end
    unowned = scoreboard.unowned_fetches;

    for (int n = 0; n < 4 * ROWS_PER_LANE; n++) begin
      do
        partition = $urandom_range(3);
      while (left[partition] == 0);
      left[partition]--;
      if (seen[partition].size() > 0 && $urandom_range(3) == 0)
        row = seen[partition][$urandom_range(seen[partition].size() - 1)];
      else begin
        row = fresh_row_sets(partition, set0[partition][$urandom_range(1)],
                             set1[partition][$urandom_range(2)]);
        seen[partition].push_back(row);
      end
      rows.push_back(row);
    end

    // A short backlog keeps each lookup's cycle close to its stream beat
    delivered = 0;
    moved = edge_number;
    while (rows.size() > 0) begin
      if (scoreboard.rows_delivered.sum() != delivered) begin
        delivered = scoreboard.rows_delivered.sum();
        moved = edge_number;
      end else if (edge_number - moved > 2000) begin
        esp_log::fail($sformatf("random kept batches: no row delivered for 2000 cycles (%s)",
                                scoreboard.summary()));
        break;
      end
      room = source.queue.size() < 2;
      for (int p = 0; p < 4; p++)
        if (scoreboard.rows_known[p] - lanes[p].rows_delivered >= BACKLOG)
          room = 0;
      if (room) begin
        for (int i = 0; i < 8; i++)
          if (rows.size() > 0)
            beat.push_back(rows.pop_front());
        send_rows(beat);
        beat.delete();
      end
      @(posedge clk);
    end
    wait_idle(20000, "random kept batches");
    $display("kept_rows: %0d rows fetched without a directory entry in the random batches",
             scoreboard.unowned_fetches - unowned);
    if (scoreboard.unowned_fetches == unowned)
      esp_log::fail("bench: no row of the random batches was fetched without a directory entry");
  endtask

  // rst_n is released early, so that the ports are ready at edge 181 and the
  // case's first beat can be timed from there
  task automatic test_kept_rows();
    watchdog_edges = 80000;
    fork
      power_on(10);
    join_none
    wait (ports_up);
    kept_rows_case();
    kept_rows_twice();
    settle_requests();
    wait_idle(2000, "kept rows");
    kept_rows_random();
    $display("FIGURE cycles %0d", edge_number);
  endtask

  // Run

  initial begin
    counters = new();
    fill_buffer = new();
    fill_port_up = 0;
    for (int i = 0; i < LANES; i++) begin
      retire_drop_edge[i] = -1;
      fill_drop_edge[i] = -1;
      fill_drop_count_edge[i] = -1;
    end
    rst_n = 1'b1;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rcheck = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      pool_req_valid[i] = 1'b0;
      pool_data_ready[i] = 1'b0;
      pool_retire_valid[i] = 1'b0;
      pool_retire_slot[i] = '0;
      req_blocked_until[i] = -1;
      data_waiting[i] = 0;
    end
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // A falling edge on rst_n clears the reset synchronizer before the first
    // clock edge, whatever state a gate-level run starts from
    #0.1;
    rst_n = 1'b0;

    reset_armed = 0;
    in_reset = 0;
    release_edge = 0;
    bist_watch = 0;
    quiet_from = -1;
    count_read_channel = 0;
    read_beats = 0;
    read_stalls = 0;
    read_idle = 0;
    retire_ready_strict = 0;
    ar_waiting = 0;
    ar_presented = 0;
    row_counter = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    source = new();
    fabric = new();
    for (int i = 0; i < LANES; i++)
      lanes[i] = new();
    scoreboard = new(SLOTS);

    watchdog_edges = 40000;
    $display("test %s, clk period %.3f ns, seed %0d", test_name, period_ns, seed);
    check_fill_example();
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "bist_resets": test_bist_resets();
      "reset_core": test_reset_core();
      "hazards": test_hazards();
      "errors": test_errors();
      "config": test_config();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "counters": test_counters();
      "counter_resets": test_counter_resets();
      "kept_rows": test_kept_rows();
      default: esp_log::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
