// Directory lookup pipeline of the staging partition.
// An index leaves the input queue as both directory ways are read at their
// own sets (edge R), is compared in the next cycle and registered (R+1), and
// hits, or takes a slot, writes the entry and issues its prefetch at R+2.
// A miss whose two ways both hold entries that may not be replaced takes a
// slot and issues its prefetch without an entry, so that rows a lane keeps
// never hold up a lookup.
// The two younger lookups read the directory before that write lands, so the
// compare stage and the decide stage each put the last insert in place of the
// stored word where the way and set match. Clears of both ways run after reset
// and for clear markers, once every slot has been retired.
module esp_stage_lookup #(
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_port,
  input  logic             scan_en,

  // index lane
  input  logic             index_valid,
  input  logic [31:0]      index_row,
  input  logic [6:0]       index_set0,
  input  logic [6:0]       index_set1,
  input  logic             index_clear,
  output logic             index_credit,

  // prefetch lane
  output logic             prefetch_valid,
  output logic [31:0]      prefetch_row,
  output logic [6:0]       prefetch_slot,
  input  logic             prefetch_credit,

  // slot state
  input  logic [SLOTS-1:0] free,
  input  logic [SLOTS-1:0] saturated,
  input  logic [SLOTS-1:0] owner_valid,
  input  logic [SLOTS-1:0] owner_way,
  input  logic [6:0]       owner_set [SLOTS],
  input  logic             free_any,
  input  logic [6:0]       free_slot,
  input  logic             all_retired,

  // slot updates
  output logic             alloc_valid,
  output logic             alloc_owned,
  output logic             alloc_way,
  output logic [6:0]       alloc_set,
  output logic [1:0]       hit_valid,
  output logic [6:0]       hit_slot0,
  output logic [6:0]       hit_slot1,

  // order queue
  output logic             order_push,
  output logic [6:0]       order_slot,
  input  logic             order_full,

  output logic             clearing,
  output logic             idle,

  // BIST of the two ways
  input  logic             bist_run,
  input  logic             bist_step,
  input  logic [2:0]       bist_elem,
  output logic [1:0]       bist_done,
  output logic [1:0]       bist_pass
);

  localparam int ROW_MSB    = 31;
  localparam int SLOT_LSB   = 32;
  localparam int VALID_BIT  = 39;
  localparam int PARITY_BIT = 40;

  // Input queue, four entries
  logic [31:0] queue_row_q   [4];
  logic [6:0]  queue_set0_q  [4];
  logic [6:0]  queue_set1_q  [4];
  logic [3:0]  queue_clear_q;
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic [2:0]  queue_count_q;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (index_valid) begin
      queue_row_q[queue_write_q]   <= index_row;
      queue_set0_q[queue_write_q]  <= index_set0;
      queue_set1_q[queue_write_q]  <= index_set1;
      queue_clear_q[queue_write_q] <= index_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= 2'd0;
      queue_read_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (index_valid) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(index_valid) - 3'(queue_pop);
    end
  end

  logic        head_valid;
  logic        head_marker;
  logic [31:0] head_row;
  logic [6:0]  head_set0;
  logic [6:0]  head_set1;

  assign head_valid  = (queue_count_q != 3'd0);
  assign head_marker = head_valid & queue_clear_q[queue_read_q];
  assign head_row    = queue_row_q[queue_read_q];
  assign head_set0   = queue_set0_q[queue_read_q];
  assign head_set1   = queue_set1_q[queue_read_q];

  // Directory clear
  logic       clearing_q;
  logic [6:0] clear_addr_q;
  logic       clear_marker_q;
  logic       clear_start;
  logic       clear_end;
  logic       c_valid_q;
  logic       d_valid_q;

  assign clear_start = head_marker & ~clearing_q & ~c_valid_q & ~d_valid_q & all_retired;
  assign clear_end   = clearing_q & (clear_addr_q == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q     <= 1'b1;
      clear_addr_q   <= 7'd0;
      clear_marker_q <= 1'b0;
    end else if (clear_start) begin
      clearing_q     <= 1'b1;
      clear_addr_q   <= 7'd0;
      clear_marker_q <= 1'b1;
    end else if (clearing_q) begin
      clearing_q   <= ~clear_end;
      clear_addr_q <= clear_addr_q + 7'd1;
    end
  end

  assign clearing = clearing_q;

  // Directory ways
  logic        d_stall;
  logic        c_advance;
  logic [63:0] way_word [2];
  logic [1:0]  write_way;
  logic [6:0]  write_set [2];
  logic [63:0] write_entry;

  assign queue_pop = (head_valid & ~head_marker & ~clearing_q & (~c_valid_q | c_advance)) | (clear_end & clear_marker_q);

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic       read_enable;
    logic [6:0] read_set;
    logic       write_enable;
    logic [6:0] write_addr;

    assign read_enable  = queue_pop & ~head_marker;
    assign read_set     = (way == 0) ? head_set0 : head_set1;
    assign write_enable = (clearing_q & rst_n) | write_way[way];
    assign write_addr   = clearing_q ? clear_addr_q : write_set[way];

    esp_regfile_128x64 u_way (
      .clk       (clk),
      .rst_n     (rst_n_port),
      .rd_en     (read_enable),
      .rd_addr   (read_set),
      .rd_data   (way_word[way]),
      .wr_en     (write_enable),
      .wr_addr   (write_addr),
      .wr_data   (clearing_q ? 64'd0 : write_entry),
      .scan_en   (scan_en),
      .bist_run  (bist_run),
      .bist_step (bist_step),
      .bist_elem (bist_elem),
      .bist_done (bist_done[way]),
      .bist_pass (bist_pass[way])
    );
  end

  // Last insert, which a read at the same edge or one edge earlier does not see
  logic        last_valid_q;
  logic        last_way_q;
  logic [6:0]  last_set_q;
  logic [31:0] last_row_q;
  logic [6:0]  last_slot_q;
  logic        last_fresh_q;

  // Compare stage
  logic [31:0] c_row_q;
  logic [6:0]  c_set_q [2];
  logic [31:0] d_row_q;
  logic [6:0]  d_set_q [2];

  logic        c_ok [2];
  logic        c_match [2];
  logic [6:0]  c_slot [2];
  logic        c_last_match;

  assign c_last_match = (last_row_q == c_row_q);

  for (genvar way = 0; way < 2; way++) begin : g_compare
    logic stored_ok;
    logic stored_match;
    logic replaced;

    assign stored_ok    = way_word[way][VALID_BIT] & ~(^way_word[way][PARITY_BIT:0]);
    assign stored_match = (way_word[way][ROW_MSB:0] == c_row_q);
    assign replaced     = last_valid_q & (last_way_q == 1'(way)) & (last_set_q == c_set_q[way]);
    assign c_ok[way]    = replaced | stored_ok;
    assign c_match[way] = replaced ? c_last_match : stored_match;
    assign c_slot[way]  = replaced ? last_slot_q : way_word[way][SLOT_LSB +: 7];
  end

  // Owner match of every slot against this lookup's sets, a cycle ahead of the decision
  logic [127:0] c_owned [2];

  always_comb begin
    c_owned[0] = '0;
    c_owned[1] = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      c_owned[0][slot] = owner_valid[slot] & ~owner_way[slot] & (owner_set[slot] == c_set_q[0]);
      c_owned[1][slot] = owner_valid[slot] & owner_way[slot] & (owner_set[slot] == c_set_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else if (queue_pop && !head_marker) begin
      c_valid_q <= 1'b1;
    end else if (c_advance) begin
      c_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && !head_marker) begin
      c_row_q    <= head_row;
      c_set_q[0] <= head_set0;
      c_set_q[1] <= head_set1;
    end
  end

  // Decide stage
  logic         d_ok_q [2];
  logic         d_match_q [2];
  logic [6:0]   d_slot_q [2];
  logic [127:0] d_owned_q [2];
  logic         d_row_parity_q;
  logic         d_same_row_q;
  logic [1:0]   d_same_set_q;

  assign c_advance = c_valid_q & ~d_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
    end else if (!d_stall) begin
      d_valid_q <= c_valid_q;
    end
  end

  // The row and set flags compare with the lookup now in the decide stage, whose insert lands as this one moves up.
  always_ff @(posedge clk) begin
    if (c_advance) begin
      d_row_q        <= c_row_q;
      d_set_q        <= c_set_q;
      d_ok_q         <= c_ok;
      d_match_q      <= c_match;
      d_slot_q       <= c_slot;
      d_owned_q      <= c_owned;
      d_row_parity_q <= ^c_row_q;
      d_same_row_q   <= (c_row_q == d_row_q);
      d_same_set_q   <= {c_set_q[1] == d_set_q[1], c_set_q[0] == d_set_q[0]};
    end
  end

  // Slot state views
  logic [127:0] free_all;
  logic [127:0] saturated_all;
  logic [127:0] owner_valid_all;

  always_comb begin
    free_all        = '0;
    saturated_all   = '0;
    owner_valid_all = '0;
    free_all[SLOTS-1:0]        = free;
    saturated_all[SLOTS-1:0]   = saturated;
    owner_valid_all[SLOTS-1:0] = owner_valid;
  end

  // Per way: entry after the last insert, owner check, hit and replaceable
  logic       way_hit [2];
  logic       way_replaceable [2];
  logic       way_saturated [2];
  logic [6:0] way_slot [2];

  for (genvar way = 0; way < 2; way++) begin : g_decide
    logic         replaced;
    logic         entry_ok;
    logic         entry_match;
    logic         owner_ok;
    logic         slot_free;
    logic [127:0] owned;

    // The registered match predates the last insert, whose slot now belongs to its own way and set.
    assign owned         = d_owned_q[way] & owner_valid_all;
    assign replaced      = last_fresh_q & (last_way_q == 1'(way)) & d_same_set_q[way];
    assign entry_ok      = replaced | d_ok_q[way];
    assign entry_match   = replaced ? d_same_row_q : d_match_q[way];
    assign way_slot[way] = replaced ? last_slot_q : d_slot_q[way];
    assign owner_ok      = replaced ? owner_valid_all[last_slot_q] : owned[d_slot_q[way]] & ~(last_fresh_q & (d_slot_q[way] == last_slot_q));
    assign slot_free     = replaced ? free_all[last_slot_q] : free_all[d_slot_q[way]];

    assign way_hit[way]         = entry_ok & entry_match & owner_ok;
    assign way_replaceable[way] = ~entry_ok | ~owner_ok | slot_free;
    assign way_saturated[way]   = saturated_all[way_slot[way]];
  end

  logic       hit;
  logic       hit_way;
  logic       insert_way;
  logic       hit_stall;
  logic       miss_stall;
  logic       pinned;
  logic       go;
  logic       miss_go;
  logic       insert_go;
  logic [2:0] credits_q;

  assign hit        = way_hit[0] | way_hit[1];
  assign hit_way    = ~way_hit[0];
  assign insert_way = ~way_replaceable[0];
  assign hit_stall  = (hit_way ? way_saturated[1] : way_saturated[0]) | order_full;
  assign miss_stall = ~free_any | order_full | (credits_q == 3'd0);
  assign pinned     = ~(way_replaceable[0] | way_replaceable[1]);
  assign d_stall    = d_valid_q & (hit ? hit_stall : miss_stall);
  assign go         = d_valid_q & ~d_stall;
  assign miss_go    = go & ~hit;
  assign insert_go  = miss_go & ~pinned;

  // Slot and queue updates
  assign alloc_valid  = miss_go;
  assign alloc_owned  = ~pinned;
  assign alloc_way    = insert_way;
  assign alloc_set    = insert_way ? d_set_q[1] : d_set_q[0];
  assign hit_valid[0] = go & way_hit[0];
  assign hit_valid[1] = go & ~way_hit[0] & way_hit[1];
  assign hit_slot0    = way_slot[0];
  assign hit_slot1    = way_slot[1];
  assign order_push   = go;
  assign order_slot   = hit ? (hit_way ? way_slot[1] : way_slot[0]) : free_slot;

  // Directory insert, even parity over row, slot and valid
  assign write_way[0] = insert_go & ~insert_way;
  assign write_way[1] = insert_go & insert_way;
  assign write_set    = d_set_q;
  assign write_entry  = {23'd0, d_row_parity_q ^ (^free_slot) ^ 1'b1, 1'b1, free_slot, d_row_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      last_valid_q <= 1'b0;
      last_fresh_q <= 1'b0;
    end else begin
      if (insert_go) begin
        last_valid_q <= 1'b1;
      end
      if (!d_stall) begin
        last_fresh_q <= insert_go;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_go) begin
      last_way_q  <= insert_way;
      last_set_q  <= alloc_set;
      last_row_q  <= d_row_q;
      last_slot_q <= free_slot;
    end
  end

  // Prefetch lane, four credits
  logic        prefetch_valid_q;
  logic [31:0] prefetch_row_q;
  logic [6:0]  prefetch_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid_q <= 1'b0;
      credits_q        <= 3'd4;
    end else begin
      prefetch_valid_q <= miss_go;
      credits_q        <= credits_q - 3'(miss_go) + 3'(prefetch_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_go) begin
      prefetch_row_q  <= d_row_q;
      prefetch_slot_q <= free_slot;
    end
  end

  assign prefetch_valid = prefetch_valid_q & rst_n_port;
  assign prefetch_row   = prefetch_row_q;
  assign prefetch_slot  = prefetch_slot_q;

  // Index credit and idle
  logic credit_q;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      idle_q   <= 1'b0;
    end else begin
      credit_q <= queue_pop;
      idle_q   <= ~clearing_q & ~head_valid & ~index_valid & ~c_valid_q & ~d_valid_q & ~prefetch_valid_q;
    end
  end

  assign index_credit = credit_q & rst_n_port;
  assign idle         = idle_q & rst_n_port;

endmodule
