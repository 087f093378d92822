// Chasmophyte-ESP top level. Indices from the stream pass through the
// lookahead scanner, the hash and the crossbar to the four staging partitions,
// whose prefetches leave through the arbiter on the read address channel. Read
// beats enter the fill chain through the fill router, and rows reach the
// pooling lanes through one register stage per lane. The TAP and the BIST
// controller test all 30 memories, holding the core in reset meanwhile.
module esp_top (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tck,
  input  logic         trst_n,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Index stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Read address channel
  output logic [8:0]   m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // Read data channel
  input  logic [8:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [63:0]  m_axi_rcheck,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Pooling lane 0
  input  logic         pool0_req_valid,
  output logic         pool0_req_ready,
  output logic [511:0] pool0_data,
  output logic [6:0]   pool0_data_slot,
  output logic         pool0_data_last,
  output logic [1:0]   pool0_data_err,
  output logic         pool0_data_valid,
  input  logic         pool0_data_ready,
  input  logic         pool0_retire_valid,
  input  logic [6:0]   pool0_retire_slot,
  output logic         pool0_retire_ready,

  // Pooling lane 1
  input  logic         pool1_req_valid,
  output logic         pool1_req_ready,
  output logic [511:0] pool1_data,
  output logic [6:0]   pool1_data_slot,
  output logic         pool1_data_last,
  output logic [1:0]   pool1_data_err,
  output logic         pool1_data_valid,
  input  logic         pool1_data_ready,
  input  logic         pool1_retire_valid,
  input  logic [6:0]   pool1_retire_slot,
  output logic         pool1_retire_ready,

  // Pooling lane 2
  input  logic         pool2_req_valid,
  output logic         pool2_req_ready,
  output logic [511:0] pool2_data,
  output logic [6:0]   pool2_data_slot,
  output logic         pool2_data_last,
  output logic [1:0]   pool2_data_err,
  output logic         pool2_data_valid,
  input  logic         pool2_data_ready,
  input  logic         pool2_retire_valid,
  input  logic [6:0]   pool2_retire_slot,
  output logic         pool2_retire_ready,

  // Pooling lane 3
  input  logic         pool3_req_valid,
  output logic         pool3_req_ready,
  output logic [511:0] pool3_data,
  output logic [6:0]   pool3_data_slot,
  output logic         pool3_data_last,
  output logic [1:0]   pool3_data_err,
  output logic         pool3_data_valid,
  input  logic         pool3_data_ready,
  input  logic         pool3_retire_valid,
  input  logic [6:0]   pool3_retire_slot,
  output logic         pool3_retire_ready,

  // Test
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Resets
  logic rst_sync_n;
  logic port_enable;
  logic core_rst_n_q;
  logic core_rst_n;
  logic bist_run;

  esp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // Every valid and ready port is forced low from the moment rst_n falls or
  // BIST starts. The top's own logic, also held in reset while BIST runs,
  // takes its reset from a flop a cycle later, which keeps the large reset
  // tree off the port paths. The ports are already low by then.
  assign port_enable = rst_sync_n & ~bist_run;

  always_ff @(posedge clk) begin
    core_rst_n_q <= port_enable;
  end

  // The flop holds no known value before the first clk edge, so the
  // synchronizer output is also taken in. The logic and its assertions then
  // see reset from the moment rst_n falls, and release still follows the flop.
  assign core_rst_n = core_rst_n_q & rst_sync_n;

  // Partition status lanes
  logic [3:0]  stage_idle;
  logic [31:0] stage_drop_fill;
  logic [31:0] stage_drop_retire;
  logic [3:0]  idle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_q <= 4'b0000;
    end else begin
      idle_q <= stage_idle;
    end
  end

  // Ports open once every partition has finished its directory clear. The
  // settle count covers the cycles before a partition's clear shows on its
  // idle lane after reset or BIST.
  logic [1:0] settle_q;
  logic       ready_up_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_q   <= 2'd0;
      ready_up_q <= 1'b0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end else if (&idle_q) begin
      ready_up_q <= 1'b1;
    end
  end

  // Stream input
  logic         stream_ready;
  logic         scanner_space;
  logic         scanner_empty;
  logic         path_quiet;
  logic         clear_request;
  logic         clear_busy;
  logic         half_valid;
  logic [127:0] half_words;
  logic [3:0]   half_mask;
  logic         beat_empty;
  logic [40:0]  table_base;

  esp_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser[0]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (stream_ready),
    .ready_up      (ready_up_q),
    .scanner_space (scanner_space),
    .path_quiet    (path_quiet),
    .clear_request (clear_request),
    .clear_busy    (clear_busy),
    .half_valid    (half_valid),
    .half_words    (half_words),
    .half_mask     (half_mask),
    .beat_empty    (beat_empty),
    .table_base    (table_base),
    .ar_cache      (m_axi_arcache),
    .ar_prot       (m_axi_arprot),
    .ar_qos        (m_axi_arqos)
  );

  assign s_axis_tready = stream_ready & port_enable;

  // Lookahead scanner and hash
  logic         bist_step;
  logic [2:0]   bist_elem;
  logic [1:0]   scanner_bist_done;
  logic [1:0]   scanner_bist_pass;
  logic         crossbar_room;
  logic [3:0]   hash_valid;
  logic [127:0] hash_row;
  logic [7:0]   hash_stage;
  logic [11:0]  hash_count;
  logic [27:0]  hash_set0;
  logic [27:0]  hash_set1;

  esp_scanner u_scanner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .macro_rst_n (rst_sync_n),
    .half_valid  (half_valid),
    .half_words  (half_words),
    .half_mask   (half_mask),
    .space       (scanner_space),
    .empty       (scanner_empty),
    .room        (crossbar_room),
    .hash_valid  (hash_valid),
    .hash_row    (hash_row),
    .hash_stage  (hash_stage),
    .hash_count  (hash_count),
    .hash_set0   (hash_set0),
    .hash_set1   (hash_set1),
    .scan_en     (scan_en),
    .bist_run    (bist_run),
    .bist_step   (bist_step),
    .bist_elem   (bist_elem),
    .bist_done   (scanner_bist_done),
    .bist_pass   (scanner_bist_pass)
  );

  // Crossbar onto the index lanes
  logic [3:0]   lane_valid;
  logic [3:0]   lane_clear;
  logic [127:0] lane_row;
  logic [27:0]  lane_set0;
  logic [27:0]  lane_set1;
  logic [3:0]   lane_credit;
  logic         crossbar_idle;

  esp_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hash_valid    (hash_valid),
    .hash_row      (hash_row),
    .hash_stage    (hash_stage),
    .hash_count    (hash_count),
    .hash_set0     (hash_set0),
    .hash_set1     (hash_set1),
    .room          (crossbar_room),
    .clear_request (clear_request),
    .clear_busy    (clear_busy),
    .idx_valid     (lane_valid),
    .idx_clear     (lane_clear),
    .idx_row       (lane_row),
    .idx_set0      (lane_set0),
    .idx_set1      (lane_set1),
    .idx_credit    (lane_credit),
    .idle          (crossbar_idle)
  );

  // Prefetch arbiter
  logic [3:0]   prefetch_valid;
  logic [127:0] prefetch_row;
  logic [27:0]  prefetch_slot;
  logic [3:0]   prefetch_credit;
  logic         ar_valid;
  logic         arbiter_idle;

  esp_pf_arbiter u_pf_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pf_valid   (prefetch_valid),
    .pf_row     (prefetch_row),
    .pf_slot    (prefetch_slot),
    .pf_credit  (prefetch_credit),
    .table_base (table_base),
    .ar_valid   (ar_valid),
    .ar_ready   (m_axi_arready),
    .ar_id      (m_axi_arid),
    .ar_addr    (m_axi_araddr),
    .idle       (arbiter_idle)
  );

  assign m_axi_arvalid = ar_valid & port_enable;
  assign m_axi_arlen   = 8'd1;
  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'd1;

  // A configuration beat waits for every earlier index to be looked up and
  // every prefetch it caused to leave.
  assign path_quiet = beat_empty & scanner_empty & crossbar_idle & arbiter_idle & (&idle_q);

  // Fill router
  logic         r_ready;
  logic         fill_valid;
  logic [8:0]   fill_id;
  logic [511:0] fill_data;
  logic [63:0]  fill_check;
  logic [1:0]   fill_resp;
  logic         fill_last;

  esp_fill_router u_fill_router (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .r_valid    (m_axi_rvalid),
    .r_ready    (r_ready),
    .r_id       (m_axi_rid),
    .r_data     (m_axi_rdata),
    .r_check    (m_axi_rcheck),
    .r_resp     (m_axi_rresp),
    .r_last     (m_axi_rlast),
    .fill_valid (fill_valid),
    .fill_id    (fill_id),
    .fill_data  (fill_data),
    .fill_check (fill_check),
    .fill_resp  (fill_resp),
    .fill_last  (fill_last)
  );

  assign m_axi_rready = r_ready & port_enable;

  // Pooling lanes
  logic [3:0]   part_req_valid;
  logic [3:0]   part_req_ready;
  logic [511:0] part_data [4];
  logic [6:0]   part_data_slot [4];
  logic [3:0]   part_data_last;
  logic [1:0]   part_data_err [4];
  logic [3:0]   part_data_valid;
  logic [3:0]   part_data_ready;
  logic [3:0]   part_retire_valid;
  logic [6:0]   part_retire_slot [4];
  logic [3:0]   part_retire_ready;
  logic [3:0]   lane_req_ready;
  logic [3:0]   lane_data_valid;
  logic [3:0]   lane_retire_ready;
  logic [3:0]   lane_moved;

  esp_pool_lane u_pool0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ready_up          (ready_up_q),
    .port_rst_n        (rst_sync_n),
    .req_valid         (pool0_req_valid),
    .req_ready         (lane_req_ready[0]),
    .data              (pool0_data),
    .data_slot         (pool0_data_slot),
    .data_last         (pool0_data_last),
    .data_err          (pool0_data_err),
    .data_valid        (lane_data_valid[0]),
    .data_ready        (pool0_data_ready),
    .retire_valid      (pool0_retire_valid),
    .retire_slot       (pool0_retire_slot),
    .retire_ready      (lane_retire_ready[0]),
    .part_req_valid    (part_req_valid[0]),
    .part_req_ready    (part_req_ready[0]),
    .part_data         (part_data[0]),
    .part_data_slot    (part_data_slot[0]),
    .part_data_last    (part_data_last[0]),
    .part_data_err     (part_data_err[0]),
    .part_data_valid   (part_data_valid[0]),
    .part_data_ready   (part_data_ready[0]),
    .part_retire_valid (part_retire_valid[0]),
    .part_retire_slot  (part_retire_slot[0]),
    .part_retire_ready (part_retire_ready[0]),
    .moved             (lane_moved[0])
  );

  esp_pool_lane u_pool1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ready_up          (ready_up_q),
    .port_rst_n        (rst_sync_n),
    .req_valid         (pool1_req_valid),
    .req_ready         (lane_req_ready[1]),
    .data              (pool1_data),
    .data_slot         (pool1_data_slot),
    .data_last         (pool1_data_last),
    .data_err          (pool1_data_err),
    .data_valid        (lane_data_valid[1]),
    .data_ready        (pool1_data_ready),
    .retire_valid      (pool1_retire_valid),
    .retire_slot       (pool1_retire_slot),
    .retire_ready      (lane_retire_ready[1]),
    .part_req_valid    (part_req_valid[1]),
    .part_req_ready    (part_req_ready[1]),
    .part_data         (part_data[1]),
    .part_data_slot    (part_data_slot[1]),
    .part_data_last    (part_data_last[1]),
    .part_data_err     (part_data_err[1]),
    .part_data_valid   (part_data_valid[1]),
    .part_data_ready   (part_data_ready[1]),
    .part_retire_valid (part_retire_valid[1]),
    .part_retire_slot  (part_retire_slot[1]),
    .part_retire_ready (part_retire_ready[1]),
    .moved             (lane_moved[1])
  );

  esp_pool_lane u_pool2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ready_up          (ready_up_q),
    .port_rst_n        (rst_sync_n),
    .req_valid         (pool2_req_valid),
    .req_ready         (lane_req_ready[2]),
    .data              (pool2_data),
    .data_slot         (pool2_data_slot),
    .data_last         (pool2_data_last),
    .data_err          (pool2_data_err),
    .data_valid        (lane_data_valid[2]),
    .data_ready        (pool2_data_ready),
    .retire_valid      (pool2_retire_valid),
    .retire_slot       (pool2_retire_slot),
    .retire_ready      (lane_retire_ready[2]),
    .part_req_valid    (part_req_valid[2]),
    .part_req_ready    (part_req_ready[2]),
    .part_data         (part_data[2]),
    .part_data_slot    (part_data_slot[2]),
    .part_data_last    (part_data_last[2]),
    .part_data_err     (part_data_err[2]),
    .part_data_valid   (part_data_valid[2]),
    .part_data_ready   (part_data_ready[2]),
    .part_retire_valid (part_retire_valid[2]),
    .part_retire_slot  (part_retire_slot[2]),
    .part_retire_ready (part_retire_ready[2]),
    .moved             (lane_moved[2])
  );

  esp_pool_lane u_pool3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ready_up          (ready_up_q),
    .port_rst_n        (rst_sync_n),
    .req_valid         (pool3_req_valid),
    .req_ready         (lane_req_ready[3]),
    .data              (pool3_data),
    .data_slot         (pool3_data_slot),
    .data_last         (pool3_data_last),
    .data_err          (pool3_data_err),
    .data_valid        (lane_data_valid[3]),
    .data_ready        (pool3_data_ready),
    .retire_valid      (pool3_retire_valid),
    .retire_slot       (pool3_retire_slot),
    .retire_ready      (lane_retire_ready[3]),
    .part_req_valid    (part_req_valid[3]),
    .part_req_ready    (part_req_ready[3]),
    .part_data         (part_data[3]),
    .part_data_slot    (part_data_slot[3]),
    .part_data_last    (part_data_last[3]),
    .part_data_err     (part_data_err[3]),
    .part_data_valid   (part_data_valid[3]),
    .part_data_ready   (part_data_ready[3]),
    .part_retire_valid (part_retire_valid[3]),
    .part_retire_slot  (part_retire_slot[3]),
    .part_retire_ready (part_retire_ready[3]),
    .moved             (lane_moved[3])
  );

  assign pool0_req_ready    = lane_req_ready[0] & port_enable;
  assign pool1_req_ready    = lane_req_ready[1] & port_enable;
  assign pool2_req_ready    = lane_req_ready[2] & port_enable;
  assign pool3_req_ready    = lane_req_ready[3] & port_enable;
  assign pool0_data_valid   = lane_data_valid[0] & port_enable;
  assign pool1_data_valid   = lane_data_valid[1] & port_enable;
  assign pool2_data_valid   = lane_data_valid[2] & port_enable;
  assign pool3_data_valid   = lane_data_valid[3] & port_enable;
  assign pool0_retire_ready = lane_retire_ready[0] & port_enable;
  assign pool1_retire_ready = lane_retire_ready[1] & port_enable;
  assign pool2_retire_ready = lane_retire_ready[2] & port_enable;
  assign pool3_retire_ready = lane_retire_ready[3] & port_enable;

  // TAP and BIST
  logic        bist_start;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_aborted;
  logic [29:0] bist_pass;
  logic [3:0]  stage_bist_done;
  logic [27:0] stage_bist_pass;
  logic [63:0] counters;
  logic        port_activity;

  // Any valid seen since reset refuses a BIST start. The pooling lanes keep
  // their own registered flags beside the ports.
  assign port_activity = s_axis_tvalid | m_axi_rvalid | ar_valid;

  esp_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .start_request (bist_start),
    .activity      (port_activity),
    .lane_moved    (lane_moved),
    .run           (bist_run),
    .step          (bist_step),
    .elem          (bist_elem),
    .scanner_done  (scanner_bist_done),
    .scanner_pass  (scanner_bist_pass),
    .stage_done    (stage_bist_done),
    .stage_pass    (stage_bist_pass),
    .done          (bist_done),
    .refused       (bist_refused),
    .aborted       (bist_aborted),
    .pass          (bist_pass)
  );

  for (genvar stage = 0; stage < 4; stage++) begin : g_counters
    assign counters[16 * stage +: 8]     = stage_drop_retire[8 * stage +: 8];
    assign counters[16 * stage + 8 +: 8] = stage_drop_fill[8 * stage +: 8];
  end

  // The TAP reads the counts from a snapshot that the core domain takes on
  // its request, so that a read during traffic sees all eight counts of one
  // cycle.
  logic        counter_request;
  logic        counter_acknowledge;
  logic [63:0] counter_snapshot;

  esp_counter_snapshot u_counter_snapshot (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .trst_n      (trst_n),
    .counts      (counters),
    .request     (counter_request),
    .acknowledge (counter_acknowledge),
    .snapshot    (counter_snapshot)
  );

  esp_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_running        (bist_run),
    .bist_refused        (bist_refused),
    .bist_aborted        (bist_aborted),
    .bist_pass           (bist_pass),
    .counter_request     (counter_request),
    .counter_acknowledge (counter_acknowledge),
    .counter_snapshot    (counter_snapshot)
  );

  // Partition row. Westward lane k at u_stage0 belongs to partition k, and
  // each partition shifts the lanes it passes by one.
  logic [3:0]   idx_valid [4];
  logic [3:0]   idx_clear [4];
  logic [127:0] idx_row [4];
  logic [27:0]  idx_set0 [4];
  logic [27:0]  idx_set1 [4];
  logic [3:0]   idx_credit [4];
  logic [2:0]   idx_east_valid [4];
  logic [2:0]   idx_east_clear [4];
  logic [95:0]  idx_east_row [4];
  logic [20:0]  idx_east_set0 [4];
  logic [20:0]  idx_east_set1 [4];
  logic [2:0]   idx_east_credit [4];

  logic [3:0]   pf_valid [4];
  logic [127:0] pf_row [4];
  logic [27:0]  pf_slot [4];
  logic [3:0]   pf_credit [4];
  logic [2:0]   pf_east_valid [4];
  logic [95:0]  pf_east_row [4];
  logic [20:0]  pf_east_slot [4];
  logic [2:0]   pf_east_credit [4];

  logic         fill_chain_valid [5];
  logic [8:0]   fill_chain_id [5];
  logic [511:0] fill_chain_data [5];
  logic [63:0]  fill_chain_check [5];
  logic [1:0]   fill_chain_resp [5];
  logic         fill_chain_last [5];

  logic         bist_chain_run [5];
  logic         bist_chain_step [5];
  logic [2:0]   bist_chain_elem [5];
  logic [3:0]   bist_lane_done [4];
  logic [27:0]  bist_lane_pass [4];
  logic [2:0]   bist_east_done [4];
  logic [20:0]  bist_east_pass [4];

  logic [3:0]   stat_idle [4];
  logic [31:0]  stat_drop_fill [4];
  logic [31:0]  stat_drop_retire [4];
  logic [2:0]   stat_east_idle [4];
  logic [23:0]  stat_east_drop_fill [4];
  logic [23:0]  stat_east_drop_retire [4];

  logic [7:0]   scan_chain [5];
  logic [7:0]   scan_return [4];
  logic [7:0]   scan_east_return [4];

  // West end
  assign idx_valid[0]  = lane_valid;
  assign idx_clear[0]  = lane_clear;
  assign idx_row[0]    = lane_row;
  assign idx_set0[0]   = lane_set0;
  assign idx_set1[0]   = lane_set1;
  assign lane_credit   = idx_credit[0];

  assign prefetch_valid = pf_valid[0];
  assign prefetch_row   = pf_row[0];
  assign prefetch_slot  = pf_slot[0];
  assign pf_credit[0]   = prefetch_credit;

  assign fill_chain_valid[0] = fill_valid;
  assign fill_chain_id[0]    = fill_id;
  assign fill_chain_data[0]  = fill_data;
  assign fill_chain_check[0] = fill_check;
  assign fill_chain_resp[0]  = fill_resp;
  assign fill_chain_last[0]  = fill_last;

  assign bist_chain_run[0]  = bist_run;
  assign bist_chain_step[0] = bist_step;
  assign bist_chain_elem[0] = bist_elem;
  assign stage_bist_done    = bist_lane_done[0];
  assign stage_bist_pass    = bist_lane_pass[0];

  assign stage_idle        = stat_idle[0];
  assign stage_drop_fill   = stat_drop_fill[0];
  assign stage_drop_retire = stat_drop_retire[0];

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_return[0];

  // Between partitions, lanes from the west enter shifted down by one
  for (genvar stage = 1; stage < 4; stage++) begin : g_link
    assign idx_valid[stage]             = {1'b0, idx_east_valid[stage - 1]};
    assign idx_clear[stage]             = {1'b0, idx_east_clear[stage - 1]};
    assign idx_row[stage]               = {32'd0, idx_east_row[stage - 1]};
    assign idx_set0[stage]              = {7'd0, idx_east_set0[stage - 1]};
    assign idx_set1[stage]              = {7'd0, idx_east_set1[stage - 1]};
    assign idx_east_credit[stage - 1]   = idx_credit[stage][2:0];

    assign pf_east_valid[stage - 1]     = pf_valid[stage][2:0];
    assign pf_east_row[stage - 1]       = pf_row[stage][95:0];
    assign pf_east_slot[stage - 1]      = pf_slot[stage][20:0];
    assign pf_credit[stage]             = {1'b0, pf_east_credit[stage - 1]};

    assign bist_east_done[stage - 1]    = bist_lane_done[stage][2:0];
    assign bist_east_pass[stage - 1]    = bist_lane_pass[stage][20:0];

    assign stat_east_idle[stage - 1]        = stat_idle[stage][2:0];
    assign stat_east_drop_fill[stage - 1]   = stat_drop_fill[stage][23:0];
    assign stat_east_drop_retire[stage - 1] = stat_drop_retire[stage][23:0];

    assign scan_east_return[stage - 1]  = scan_return[stage];
  end

  // East end
  assign idx_east_credit[3]       = 3'd0;
  assign pf_east_valid[3]         = 3'd0;
  assign pf_east_row[3]           = 96'd0;
  assign pf_east_slot[3]          = 21'd0;
  assign bist_east_done[3]        = 3'd0;
  assign bist_east_pass[3]        = 21'd0;
  assign stat_east_idle[3]        = 3'd0;
  assign stat_east_drop_fill[3]   = 24'd0;
  assign stat_east_drop_retire[3] = 24'd0;
  assign scan_east_return[3]      = scan_chain[4];

  esp_stage u_stage0 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .stage_id             (2'd0),
    .idx_in_valid         (idx_valid[0]),
    .idx_in_row           (idx_row[0]),
    .idx_in_set0          (idx_set0[0]),
    .idx_in_set1          (idx_set1[0]),
    .idx_in_clear         (idx_clear[0]),
    .idx_in_credit        (idx_credit[0]),
    .idx_out_valid        (idx_east_valid[0]),
    .idx_out_row          (idx_east_row[0]),
    .idx_out_set0         (idx_east_set0[0]),
    .idx_out_set1         (idx_east_set1[0]),
    .idx_out_clear        (idx_east_clear[0]),
    .idx_out_credit       (idx_east_credit[0]),
    .pf_out_valid         (pf_valid[0]),
    .pf_out_row           (pf_row[0]),
    .pf_out_slot          (pf_slot[0]),
    .pf_out_credit        (pf_credit[0]),
    .pf_in_valid          (pf_east_valid[0]),
    .pf_in_row            (pf_east_row[0]),
    .pf_in_slot           (pf_east_slot[0]),
    .pf_in_credit         (pf_east_credit[0]),
    .fill_in_valid        (fill_chain_valid[0]),
    .fill_in_id           (fill_chain_id[0]),
    .fill_in_data         (fill_chain_data[0]),
    .fill_in_check        (fill_chain_check[0]),
    .fill_in_resp         (fill_chain_resp[0]),
    .fill_in_last         (fill_chain_last[0]),
    .fill_out_valid       (fill_chain_valid[1]),
    .fill_out_id          (fill_chain_id[1]),
    .fill_out_data        (fill_chain_data[1]),
    .fill_out_check       (fill_chain_check[1]),
    .fill_out_resp        (fill_chain_resp[1]),
    .fill_out_last        (fill_chain_last[1]),
    .pool_req_valid       (part_req_valid[0]),
    .pool_req_ready       (part_req_ready[0]),
    .pool_data            (part_data[0]),
    .pool_data_slot       (part_data_slot[0]),
    .pool_data_last       (part_data_last[0]),
    .pool_data_err        (part_data_err[0]),
    .pool_data_valid      (part_data_valid[0]),
    .pool_data_ready      (part_data_ready[0]),
    .pool_retire_valid    (part_retire_valid[0]),
    .pool_retire_slot     (part_retire_slot[0]),
    .pool_retire_ready    (part_retire_ready[0]),
    .bist_in_run          (bist_chain_run[0]),
    .bist_in_step         (bist_chain_step[0]),
    .bist_in_elem         (bist_chain_elem[0]),
    .bist_out_run         (bist_chain_run[1]),
    .bist_out_step        (bist_chain_step[1]),
    .bist_out_elem        (bist_chain_elem[1]),
    .bist_in_done         (bist_east_done[0]),
    .bist_in_pass         (bist_east_pass[0]),
    .bist_out_done        (bist_lane_done[0]),
    .bist_out_pass        (bist_lane_pass[0]),
    .stat_in_idle         (stat_east_idle[0]),
    .stat_in_drop_fill    (stat_east_drop_fill[0]),
    .stat_in_drop_retire  (stat_east_drop_retire[0]),
    .stat_out_idle        (stat_idle[0]),
    .stat_out_drop_fill   (stat_drop_fill[0]),
    .stat_out_drop_retire (stat_drop_retire[0]),
    .scan_in              (scan_chain[0]),
    .scan_out             (scan_chain[1]),
    .scan_ret_in          (scan_east_return[0]),
    .scan_ret_out         (scan_return[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  esp_stage u_stage1 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .stage_id             (2'd1),
    .idx_in_valid         (idx_valid[1]),
    .idx_in_row           (idx_row[1]),
    .idx_in_set0          (idx_set0[1]),
    .idx_in_set1          (idx_set1[1]),
    .idx_in_clear         (idx_clear[1]),
    .idx_in_credit        (idx_credit[1]),
    .idx_out_valid        (idx_east_valid[1]),
    .idx_out_row          (idx_east_row[1]),
    .idx_out_set0         (idx_east_set0[1]),
    .idx_out_set1         (idx_east_set1[1]),
    .idx_out_clear        (idx_east_clear[1]),
    .idx_out_credit       (idx_east_credit[1]),
    .pf_out_valid         (pf_valid[1]),
    .pf_out_row           (pf_row[1]),
    .pf_out_slot          (pf_slot[1]),
    .pf_out_credit        (pf_credit[1]),
    .pf_in_valid          (pf_east_valid[1]),
    .pf_in_row            (pf_east_row[1]),
    .pf_in_slot           (pf_east_slot[1]),
    .pf_in_credit         (pf_east_credit[1]),
    .fill_in_valid        (fill_chain_valid[1]),
    .fill_in_id           (fill_chain_id[1]),
    .fill_in_data         (fill_chain_data[1]),
    .fill_in_check        (fill_chain_check[1]),
    .fill_in_resp         (fill_chain_resp[1]),
    .fill_in_last         (fill_chain_last[1]),
    .fill_out_valid       (fill_chain_valid[2]),
    .fill_out_id          (fill_chain_id[2]),
    .fill_out_data        (fill_chain_data[2]),
    .fill_out_check       (fill_chain_check[2]),
    .fill_out_resp        (fill_chain_resp[2]),
    .fill_out_last        (fill_chain_last[2]),
    .pool_req_valid       (part_req_valid[1]),
    .pool_req_ready       (part_req_ready[1]),
    .pool_data            (part_data[1]),
    .pool_data_slot       (part_data_slot[1]),
    .pool_data_last       (part_data_last[1]),
    .pool_data_err        (part_data_err[1]),
    .pool_data_valid      (part_data_valid[1]),
    .pool_data_ready      (part_data_ready[1]),
    .pool_retire_valid    (part_retire_valid[1]),
    .pool_retire_slot     (part_retire_slot[1]),
    .pool_retire_ready    (part_retire_ready[1]),
    .bist_in_run          (bist_chain_run[1]),
    .bist_in_step         (bist_chain_step[1]),
    .bist_in_elem         (bist_chain_elem[1]),
    .bist_out_run         (bist_chain_run[2]),
    .bist_out_step        (bist_chain_step[2]),
    .bist_out_elem        (bist_chain_elem[2]),
    .bist_in_done         (bist_east_done[1]),
    .bist_in_pass         (bist_east_pass[1]),
    .bist_out_done        (bist_lane_done[1]),
    .bist_out_pass        (bist_lane_pass[1]),
    .stat_in_idle         (stat_east_idle[1]),
    .stat_in_drop_fill    (stat_east_drop_fill[1]),
    .stat_in_drop_retire  (stat_east_drop_retire[1]),
    .stat_out_idle        (stat_idle[1]),
    .stat_out_drop_fill   (stat_drop_fill[1]),
    .stat_out_drop_retire (stat_drop_retire[1]),
    .scan_in              (scan_chain[1]),
    .scan_out             (scan_chain[2]),
    .scan_ret_in          (scan_east_return[1]),
    .scan_ret_out         (scan_return[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  esp_stage u_stage2 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .stage_id             (2'd2),
    .idx_in_valid         (idx_valid[2]),
    .idx_in_row           (idx_row[2]),
    .idx_in_set0          (idx_set0[2]),
    .idx_in_set1          (idx_set1[2]),
    .idx_in_clear         (idx_clear[2]),
    .idx_in_credit        (idx_credit[2]),
    .idx_out_valid        (idx_east_valid[2]),
    .idx_out_row          (idx_east_row[2]),
    .idx_out_set0         (idx_east_set0[2]),
    .idx_out_set1         (idx_east_set1[2]),
    .idx_out_clear        (idx_east_clear[2]),
    .idx_out_credit       (idx_east_credit[2]),
    .pf_out_valid         (pf_valid[2]),
    .pf_out_row           (pf_row[2]),
    .pf_out_slot          (pf_slot[2]),
    .pf_out_credit        (pf_credit[2]),
    .pf_in_valid          (pf_east_valid[2]),
    .pf_in_row            (pf_east_row[2]),
    .pf_in_slot           (pf_east_slot[2]),
    .pf_in_credit         (pf_east_credit[2]),
    .fill_in_valid        (fill_chain_valid[2]),
    .fill_in_id           (fill_chain_id[2]),
    .fill_in_data         (fill_chain_data[2]),
    .fill_in_check        (fill_chain_check[2]),
    .fill_in_resp         (fill_chain_resp[2]),
    .fill_in_last         (fill_chain_last[2]),
    .fill_out_valid       (fill_chain_valid[3]),
    .fill_out_id          (fill_chain_id[3]),
    .fill_out_data        (fill_chain_data[3]),
    .fill_out_check       (fill_chain_check[3]),
    .fill_out_resp        (fill_chain_resp[3]),
    .fill_out_last        (fill_chain_last[3]),
    .pool_req_valid       (part_req_valid[2]),
    .pool_req_ready       (part_req_ready[2]),
    .pool_data            (part_data[2]),
    .pool_data_slot       (part_data_slot[2]),
    .pool_data_last       (part_data_last[2]),
    .pool_data_err        (part_data_err[2]),
    .pool_data_valid      (part_data_valid[2]),
    .pool_data_ready      (part_data_ready[2]),
    .pool_retire_valid    (part_retire_valid[2]),
    .pool_retire_slot     (part_retire_slot[2]),
    .pool_retire_ready    (part_retire_ready[2]),
    .bist_in_run          (bist_chain_run[2]),
    .bist_in_step         (bist_chain_step[2]),
    .bist_in_elem         (bist_chain_elem[2]),
    .bist_out_run         (bist_chain_run[3]),
    .bist_out_step        (bist_chain_step[3]),
    .bist_out_elem        (bist_chain_elem[3]),
    .bist_in_done         (bist_east_done[2]),
    .bist_in_pass         (bist_east_pass[2]),
    .bist_out_done        (bist_lane_done[2]),
    .bist_out_pass        (bist_lane_pass[2]),
    .stat_in_idle         (stat_east_idle[2]),
    .stat_in_drop_fill    (stat_east_drop_fill[2]),
    .stat_in_drop_retire  (stat_east_drop_retire[2]),
    .stat_out_idle        (stat_idle[2]),
    .stat_out_drop_fill   (stat_drop_fill[2]),
    .stat_out_drop_retire (stat_drop_retire[2]),
    .scan_in              (scan_chain[2]),
    .scan_out             (scan_chain[3]),
    .scan_ret_in          (scan_east_return[2]),
    .scan_ret_out         (scan_return[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  esp_stage u_stage3 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .stage_id             (2'd3),
    .idx_in_valid         (idx_valid[3]),
    .idx_in_row           (idx_row[3]),
    .idx_in_set0          (idx_set0[3]),
    .idx_in_set1          (idx_set1[3]),
    .idx_in_clear         (idx_clear[3]),
    .idx_in_credit        (idx_credit[3]),
    .idx_out_valid        (idx_east_valid[3]),
    .idx_out_row          (idx_east_row[3]),
    .idx_out_set0         (idx_east_set0[3]),
    .idx_out_set1         (idx_east_set1[3]),
    .idx_out_clear        (idx_east_clear[3]),
    .idx_out_credit       (idx_east_credit[3]),
    .pf_out_valid         (pf_valid[3]),
    .pf_out_row           (pf_row[3]),
    .pf_out_slot          (pf_slot[3]),
    .pf_out_credit        (pf_credit[3]),
    .pf_in_valid          (pf_east_valid[3]),
    .pf_in_row            (pf_east_row[3]),
    .pf_in_slot           (pf_east_slot[3]),
    .pf_in_credit         (pf_east_credit[3]),
    .fill_in_valid        (fill_chain_valid[3]),
    .fill_in_id           (fill_chain_id[3]),
    .fill_in_data         (fill_chain_data[3]),
    .fill_in_check        (fill_chain_check[3]),
    .fill_in_resp         (fill_chain_resp[3]),
    .fill_in_last         (fill_chain_last[3]),
    .fill_out_valid       (fill_chain_valid[4]),
    .fill_out_id          (fill_chain_id[4]),
    .fill_out_data        (fill_chain_data[4]),
    .fill_out_check       (fill_chain_check[4]),
    .fill_out_resp        (fill_chain_resp[4]),
    .fill_out_last        (fill_chain_last[4]),
    .pool_req_valid       (part_req_valid[3]),
    .pool_req_ready       (part_req_ready[3]),
    .pool_data            (part_data[3]),
    .pool_data_slot       (part_data_slot[3]),
    .pool_data_last       (part_data_last[3]),
    .pool_data_err        (part_data_err[3]),
    .pool_data_valid      (part_data_valid[3]),
    .pool_data_ready      (part_data_ready[3]),
    .pool_retire_valid    (part_retire_valid[3]),
    .pool_retire_slot     (part_retire_slot[3]),
    .pool_retire_ready    (part_retire_ready[3]),
    .bist_in_run          (bist_chain_run[3]),
    .bist_in_step         (bist_chain_step[3]),
    .bist_in_elem         (bist_chain_elem[3]),
    .bist_out_run         (bist_chain_run[4]),
    .bist_out_step        (bist_chain_step[4]),
    .bist_out_elem        (bist_chain_elem[4]),
    .bist_in_done         (bist_east_done[3]),
    .bist_in_pass         (bist_east_pass[3]),
    .bist_out_done        (bist_lane_done[3]),
    .bist_out_pass        (bist_lane_pass[3]),
    .stat_in_idle         (stat_east_idle[3]),
    .stat_in_drop_fill    (stat_east_drop_fill[3]),
    .stat_in_drop_retire  (stat_east_drop_retire[3]),
    .stat_out_idle        (stat_idle[3]),
    .stat_out_drop_fill   (stat_drop_fill[3]),
    .stat_out_drop_retire (stat_drop_retire[3]),
    .scan_in              (scan_chain[3]),
    .scan_out             (scan_chain[4]),
    .scan_ret_in          (scan_east_return[3]),
    .scan_ret_out         (scan_return[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
  );

  // Outputs with no load: the east end of the row, the spare westward lane of
  // each partition after the first, and tlast, which the block ignores.
  logic unused_ports;

  assign unused_ports = &{
    1'b0,
    s_axis_tlast,
    idx_credit[1][3],
    idx_credit[2][3],
    idx_credit[3][3],
    idx_east_valid[3],
    idx_east_clear[3],
    idx_east_row[3],
    idx_east_set0[3],
    idx_east_set1[3],
    pf_valid[1][3],
    pf_valid[2][3],
    pf_valid[3][3],
    pf_row[1][127:96],
    pf_row[2][127:96],
    pf_row[3][127:96],
    pf_slot[1][27:21],
    pf_slot[2][27:21],
    pf_slot[3][27:21],
    pf_east_credit[3],
    fill_chain_valid[4],
    fill_chain_id[4],
    fill_chain_data[4],
    fill_chain_check[4],
    fill_chain_resp[4],
    fill_chain_last[4],
    bist_chain_run[4],
    bist_chain_step[4],
    bist_chain_elem[4],
    bist_lane_done[1][3],
    bist_lane_done[2][3],
    bist_lane_done[3][3],
    bist_lane_pass[1][27:21],
    bist_lane_pass[2][27:21],
    bist_lane_pass[3][27:21],
    stat_idle[1][3],
    stat_idle[2][3],
    stat_idle[3][3],
    stat_drop_fill[1][31:24],
    stat_drop_fill[2][31:24],
    stat_drop_fill[3][31:24],
    stat_drop_retire[1][31:24],
    stat_drop_retire[2][31:24],
    stat_drop_retire[3][31:24]
  };

endmodule
