// Staging partition of Chasmophyte-ESP, placed four times at the top.
// Lane 0 of the index lane is looked up in a skewed two-way directory, misses
// take a slot and leave on prefetch lane 0, and fill beats for this partition
// are written from the fill chain register into the staging banks. Rows go to
// the pooling lane in arrival order, corrected, and the lane retires them.
module esp_stage #(
  parameter int SLOTS = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   stage_id,

  // index lanes
  input  logic [3:0]   idx_in_valid,
  input  logic [127:0] idx_in_row,
  input  logic [27:0]  idx_in_set0,
  input  logic [27:0]  idx_in_set1,
  input  logic [3:0]   idx_in_clear,
  output logic [3:0]   idx_in_credit,
  output logic [2:0]   idx_out_valid,
  output logic [95:0]  idx_out_row,
  output logic [20:0]  idx_out_set0,
  output logic [20:0]  idx_out_set1,
  output logic [2:0]   idx_out_clear,
  input  logic [2:0]   idx_out_credit,

  // prefetch lanes
  output logic [3:0]   pf_out_valid,
  output logic [127:0] pf_out_row,
  output logic [27:0]  pf_out_slot,
  input  logic [3:0]   pf_out_credit,
  input  logic [2:0]   pf_in_valid,
  input  logic [95:0]  pf_in_row,
  input  logic [20:0]  pf_in_slot,
  output logic [2:0]   pf_in_credit,

  // fill chain
  input  logic         fill_in_valid,
  input  logic [8:0]   fill_in_id,
  input  logic [511:0] fill_in_data,
  input  logic [63:0]  fill_in_check,
  input  logic [1:0]   fill_in_resp,
  input  logic         fill_in_last,
  output logic         fill_out_valid,
  output logic [8:0]   fill_out_id,
  output logic [511:0] fill_out_data,
  output logic [63:0]  fill_out_check,
  output logic [1:0]   fill_out_resp,
  output logic         fill_out_last,

  // pooling lane
  input  logic         pool_req_valid,
  output logic         pool_req_ready,
  output logic [511:0] pool_data,
  output logic [6:0]   pool_data_slot,
  output logic         pool_data_last,
  output logic [1:0]   pool_data_err,
  output logic         pool_data_valid,
  input  logic         pool_data_ready,
  input  logic         pool_retire_valid,
  input  logic [6:0]   pool_retire_slot,
  output logic         pool_retire_ready,

  // BIST
  input  logic         bist_in_run,
  input  logic         bist_in_step,
  input  logic [2:0]   bist_in_elem,
  output logic         bist_out_run,
  output logic         bist_out_step,
  output logic [2:0]   bist_out_elem,
  input  logic [2:0]   bist_in_done,
  input  logic [20:0]  bist_in_pass,
  output logic [3:0]   bist_out_done,
  output logic [27:0]  bist_out_pass,

  // status lanes
  input  logic [2:0]   stat_in_idle,
  input  logic [23:0]  stat_in_drop_fill,
  input  logic [23:0]  stat_in_drop_retire,
  output logic [3:0]   stat_out_idle,
  output logic [31:0]  stat_out_drop_fill,
  output logic [31:0]  stat_out_drop_retire,

  // scan
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [7:0]   scan_ret_in,
  output logic [7:0]   scan_ret_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Feedthrough lanes, plain wires
  assign idx_out_valid      = idx_in_valid[3:1];
  assign idx_out_row        = idx_in_row[127:32];
  assign idx_out_set0       = idx_in_set0[27:7];
  assign idx_out_set1       = idx_in_set1[27:7];
  assign idx_out_clear      = idx_in_clear[3:1];
  assign idx_in_credit[3:1] = idx_out_credit;

  assign pf_out_valid[3:1]  = pf_in_valid;
  assign pf_out_row[127:32] = pf_in_row;
  assign pf_out_slot[27:7]  = pf_in_slot;
  assign pf_in_credit       = pf_out_credit[3:1];

  assign bist_out_run       = bist_in_run;
  assign bist_out_step      = bist_in_step;
  assign bist_out_elem      = bist_in_elem;
  assign bist_out_done[3:1] = bist_in_done;
  assign bist_out_pass[27:7] = bist_in_pass;

  assign stat_out_idle[3:1]         = stat_in_idle;
  assign stat_out_drop_fill[31:8]   = stat_in_drop_fill;
  assign stat_out_drop_retire[31:8] = stat_in_drop_retire;

  // Scan stitching replaces these ties after synthesis.
  logic unused_scan;

  assign scan_out     = 8'd0;
  assign scan_ret_out = scan_ret_in;
  assign unused_scan  = &{1'b0, scan_in, test_mode};

  // BIST command and local reset
  logic       bist_run_q;
  logic       bist_step_q;
  logic [2:0] bist_elem_q;
  logic [6:0] collar_done;
  logic [6:0] collar_pass;
  logic       core_rst_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_q  <= 1'b0;
      bist_step_q <= 1'b0;
      bist_elem_q <= 3'd0;
    end else begin
      bist_run_q  <= bist_in_run;
      bist_step_q <= bist_in_step;
      bist_elem_q <= bist_in_elem;
    end
  end

  // The core logic stays in reset while BIST owns the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rst_n_q <= 1'b0;
    end else begin
      core_rst_n_q <= ~bist_run_q;
    end
  end

  // Slot allocator
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] saturated;
  logic [SLOTS-1:0] fill_pending;
  logic [SLOTS-1:0] resident;
  logic [SLOTS-1:0] poisoned;
  logic [SLOTS-1:0] owner_valid;
  logic [SLOTS-1:0] owner_way;
  logic [6:0]       owner_set [SLOTS];
  logic             free_any;
  logic [6:0]       free_slot;
  logic             all_retired;

  logic             alloc_valid;
  logic             alloc_owned;
  logic             alloc_way;
  logic [6:0]       alloc_set;
  logic [1:0]       hit_valid;
  logic [6:0]       hit_slot0;
  logic [6:0]       hit_slot1;
  logic             retire_taken;
  logic             fill_poison_valid;
  logic             write_valid;
  logic [6:0]       write_slot;
  logic             read_poison_valid;
  logic [6:0]       read_poison_slot;
  logic             beat_valid;
  logic [6:0]       beat_slot;
  logic             beat_last;

  esp_stage_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk               (clk),
    .rst_n             (core_rst_n_q),
    .alloc_valid       (alloc_valid),
    .alloc_owned       (alloc_owned),
    .alloc_way         (alloc_way),
    .alloc_set         (alloc_set),
    .hit_valid         (hit_valid),
    .hit_slot0         (hit_slot0),
    .hit_slot1         (hit_slot1),
    .retire_valid      (pool_retire_valid),
    .retire_slot       (pool_retire_slot),
    .retire_taken      (retire_taken),
    .retire_drops      (stat_out_drop_retire[7:0]),
    .fill_poison_valid (fill_poison_valid),
    .fill_poison_slot  (beat_slot),
    .bank_write_valid  (write_valid),
    .bank_write_slot   (write_slot),
    .read_poison_valid (read_poison_valid),
    .read_poison_slot  (read_poison_slot),
    .free              (free),
    .saturated         (saturated),
    .fill_pending      (fill_pending),
    .resident          (resident),
    .poisoned          (poisoned),
    .owner_valid       (owner_valid),
    .owner_way         (owner_way),
    .owner_set         (owner_set),
    .free_any          (free_any),
    .free_slot         (free_slot),
    .all_retired       (all_retired)
  );

  // Lookup pipeline and directory
  logic       order_push;
  logic [6:0] order_slot;
  logic       order_full;
  logic       clearing;
  logic       idle;

  esp_stage_lookup #(
    .SLOTS (SLOTS)
  ) u_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .rst_n_port      (rst_n),
    .scan_en         (scan_en),
    .index_valid     (idx_in_valid[0]),
    .index_row       (idx_in_row[31:0]),
    .index_set0      (idx_in_set0[6:0]),
    .index_set1      (idx_in_set1[6:0]),
    .index_clear     (idx_in_clear[0]),
    .index_credit    (idx_in_credit[0]),
    .prefetch_valid  (pf_out_valid[0]),
    .prefetch_row    (pf_out_row[31:0]),
    .prefetch_slot   (pf_out_slot[6:0]),
    .prefetch_credit (pf_out_credit[0]),
    .free            (free),
    .saturated       (saturated),
    .owner_valid     (owner_valid),
    .owner_way       (owner_way),
    .owner_set       (owner_set),
    .free_any        (free_any),
    .free_slot       (free_slot),
    .all_retired     (all_retired),
    .alloc_valid     (alloc_valid),
    .alloc_owned     (alloc_owned),
    .alloc_way       (alloc_way),
    .alloc_set       (alloc_set),
    .hit_valid       (hit_valid),
    .hit_slot0       (hit_slot0),
    .hit_slot1       (hit_slot1),
    .order_push      (order_push),
    .order_slot      (order_slot),
    .order_full      (order_full),
    .clearing        (clearing),
    .idle            (idle),
    .bist_run        (bist_run_q),
    .bist_step       (bist_step_q),
    .bist_elem       (bist_elem_q),
    .bist_done       (collar_done[1:0]),
    .bist_pass       (collar_pass[1:0])
  );

  assign stat_out_idle[0] = idle;

  // Order queue
  logic       head_valid;
  logic [6:0] head_slot;
  logic       head_pop;

  esp_stage_order #(
    .SLOTS (SLOTS)
  ) u_order (
    .clk        (clk),
    .rst_n      (core_rst_n_q),
    .push       (order_push),
    .push_slot  (order_slot),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .full       (order_full)
  );

  // Fill chain hop
  esp_stage_fill #(
    .SLOTS (SLOTS)
  ) u_fill (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .rst_n_port     (rst_n),
    .scan_en        (scan_en),
    .stage_id       (stage_id),
    .fill_in_valid  (fill_in_valid),
    .fill_in_id     (fill_in_id),
    .fill_in_data   (fill_in_data),
    .fill_in_check  (fill_in_check),
    .fill_in_resp   (fill_in_resp),
    .fill_in_last   (fill_in_last),
    .fill_out_valid (fill_out_valid),
    .fill_out_id    (fill_out_id),
    .fill_out_data  (fill_out_data),
    .fill_out_check (fill_out_check),
    .fill_out_resp  (fill_out_resp),
    .fill_out_last  (fill_out_last),
    .fill_pending   (fill_pending),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_last      (beat_last),
    .poison_valid   (fill_poison_valid),
    .drops          (stat_out_drop_fill[7:0])
  );

  // Staging banks
  logic         read_request;
  logic [6:0]   read_slot;
  logic         read_beat;
  logic         read_go;
  logic [511:0] read_data;
  logic [63:0]  read_check;

  esp_stage_banks u_banks (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .rst_n_port   (rst_n),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_slot    (read_slot),
    .read_beat    (read_beat),
    .read_go      (read_go),
    .read_data    (read_data),
    .read_check   (read_check),
    .beat_valid   (beat_valid),
    .beat_slot    (beat_slot),
    .beat_last    (beat_last),
    .beat_data    (fill_out_data),
    .beat_check   (fill_out_check),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .bist_run     (bist_run_q),
    .bist_step    (bist_step_q),
    .bist_elem    (bist_elem_q),
    .bist_done    (collar_done[6:2]),
    .bist_pass    (collar_pass[6:2])
  );

  // Delivery
  logic [2:0] requests_held;

  esp_stage_read #(
    .SLOTS (SLOTS)
  ) u_read (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .rst_n_port      (rst_n),
    .scan_en         (scan_en),
    .request_valid   (pool_req_valid),
    .requests_held   (requests_held),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_pop        (head_pop),
    .resident        (resident),
    .poisoned        (poisoned),
    .retire_taken    (retire_taken),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .read_go         (read_go),
    .read_data       (read_data),
    .read_check      (read_check),
    .poison_valid    (read_poison_valid),
    .poison_slot     (read_poison_slot),
    .pool_data       (pool_data),
    .pool_data_slot  (pool_data_slot),
    .pool_data_last  (pool_data_last),
    .pool_data_err   (pool_data_err),
    .pool_data_valid (pool_data_valid),
    .pool_data_ready (pool_data_ready)
  );

  // One request may already sit in the top's register, so two free places are needed.
  assign pool_req_ready    = rst_n & ~clearing & (requests_held <= 3'd2);
  assign pool_retire_ready = rst_n & ~clearing;

  // BIST status, macro order way 0, way 1, data 0 to 3, check
  logic       bist_done_q;
  logic [6:0] bist_pass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done_q <= 1'b1;
      bist_pass_q <= 7'h7f;
    end else begin
      bist_done_q <= &collar_done;
      bist_pass_q <= collar_pass;
    end
  end

  assign bist_out_done[0]   = bist_done_q;
  assign bist_out_pass[6:0] = bist_pass_q;

endmodule
