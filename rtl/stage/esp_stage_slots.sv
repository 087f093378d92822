// Slot allocator state of the staging partition.
// Each slot keeps a reader count, resident, fill-pending, first-beat and
// poisoned bits, and the owner (way and set) of the directory entry that
// points at it, if one was written. Lookups, retires, fill beats and deliveries update the slots
// at the same edge, and the free vector and first-free pick are built straight
// from the registers so that a slot freed at one edge can be taken at the next.
module esp_stage_slots #(
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  // lookup results
  input  logic             alloc_valid,
  input  logic             alloc_owned,
  input  logic             alloc_way,
  input  logic [6:0]       alloc_set,
  input  logic [1:0]       hit_valid,
  input  logic [6:0]       hit_slot0,
  input  logic [6:0]       hit_slot1,

  // retire pulse from the lane
  input  logic             retire_valid,
  input  logic [6:0]       retire_slot,
  output logic             retire_taken,
  output logic [7:0]       retire_drops,

  // fill beats and bank writes
  input  logic             fill_poison_valid,
  input  logic [6:0]       fill_poison_slot,
  input  logic             bank_write_valid,
  input  logic [6:0]       bank_write_slot,

  // double error found on delivery
  input  logic             read_poison_valid,
  input  logic [6:0]       read_poison_slot,

  // state seen by the lookup and read paths
  output logic [SLOTS-1:0] free,
  output logic [SLOTS-1:0] saturated,
  output logic [SLOTS-1:0] fill_pending,
  output logic [SLOTS-1:0] resident,
  output logic [SLOTS-1:0] poisoned,
  output logic [SLOTS-1:0] owner_valid,
  output logic [SLOTS-1:0] owner_way,
  output logic [6:0]       owner_set [SLOTS],
  output logic             free_any,
  output logic [6:0]       free_slot,
  output logic             all_retired
);

  logic [7:0]       count_q [SLOTS];
  logic [SLOTS-1:0] resident_q;
  logic [SLOTS-1:0] fill_pending_q;
  logic [SLOTS-1:0] first_beat_q;
  logic [SLOTS-1:0] poisoned_q;
  logic [SLOTS-1:0] owner_valid_q;
  logic [SLOTS-1:0] owner_way_q;
  logic [6:0]       owner_set_q [SLOTS];

  // Count views
  logic [SLOTS-1:0] free_onehot;
  logic [SLOTS-1:0] count_zero;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_view
    assign count_zero[slot] = (count_q[slot] == 8'd0);
    assign saturated[slot]  = (count_q[slot] == 8'd255);
    assign free[slot]       = count_zero[slot] & ~fill_pending_q[slot];
  end

  assign all_retired = &free;

  // First-free pick
  esp_stage_pick #(
    .WIDTH (SLOTS)
  ) u_pick (
    .request (free),
    .any     (free_any),
    .onehot  (free_onehot),
    .index   (free_slot)
  );

  // Retire, registered at the port
  logic       retire_valid_q;
  logic [6:0] retire_slot_q;
  logic       retire_drop;
  logic [7:0] retire_drops_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot_q <= retire_slot;
  end

  // A retire of a slot past SLOTS or with a count of zero is dropped.
  logic [127:0] count_zero_all;

  always_comb begin
    count_zero_all = '1;
    count_zero_all[SLOTS-1:0] = count_zero;
  end

  assign retire_taken = retire_valid_q & ~count_zero_all[retire_slot_q];
  assign retire_drop  = retire_valid_q & ~retire_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_drops_q <= 8'd0;
    end else if (retire_drop && retire_drops_q != 8'd255) begin
      retire_drops_q <= retire_drops_q + 8'd1;
    end
  end

  assign retire_drops = retire_drops_q;

  // Slot decoders
  logic [SLOTS-1:0] hit_select0;
  logic [SLOTS-1:0] hit_select1;
  logic [SLOTS-1:0] retire_select;
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] poison_select;

  // Each slot number is compared under its own valid. A shift of the valid by
  // the slot number would spread an unknown slot number, held in a payload
  // register without reset, over every slot in four-state simulation.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_decode
    assign hit_select0[slot]   = hit_valid[0] & (hit_slot0 == 7'(slot));
    assign hit_select1[slot]   = hit_valid[1] & (hit_slot1 == 7'(slot));
    assign retire_select[slot] = retire_taken & (retire_slot_q == 7'(slot));
    assign write_select[slot]  = bank_write_valid & (bank_write_slot == 7'(slot));
    assign poison_select[slot] = (fill_poison_valid & (fill_poison_slot == 7'(slot))) | (read_poison_valid & (read_poison_slot == 7'(slot)));
  end

  // Per-slot update
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic allocate;
    logic hit;
    logic retire;
    logic written;
    logic poison;

    assign allocate = alloc_valid & free_onehot[slot];
    assign hit      = hit_select0[slot] | hit_select1[slot];
    assign retire   = retire_select[slot];
    assign written  = write_select[slot] & fill_pending_q[slot];
    assign poison   = poison_select[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[slot] <= 8'd0;
      end else if (allocate) begin
        count_q[slot] <= 8'd1;
      end else if (hit && !retire) begin
        count_q[slot] <= count_q[slot] + 8'd1;
      end else if (retire && !hit) begin
        count_q[slot] <= count_q[slot] - 8'd1;
      end
    end

    // The second bank write makes the slot resident, whichever beat it carries.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resident_q[slot]     <= 1'b0;
        fill_pending_q[slot] <= 1'b0;
        first_beat_q[slot]   <= 1'b0;
      end else if (allocate) begin
        resident_q[slot]     <= 1'b0;
        fill_pending_q[slot] <= 1'b1;
        first_beat_q[slot]   <= 1'b0;
      end else if (written) begin
        resident_q[slot]     <= first_beat_q[slot];
        fill_pending_q[slot] <= ~first_beat_q[slot];
        first_beat_q[slot]   <= ~first_beat_q[slot];
      end
    end

    // Poison drops the owner at once, so the entry stops matching.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        poisoned_q[slot]    <= 1'b0;
        owner_valid_q[slot] <= 1'b0;
      end else if (allocate) begin
        poisoned_q[slot]    <= 1'b0;
        owner_valid_q[slot] <= alloc_owned;
      end else if (poison) begin
        poisoned_q[slot]    <= 1'b1;
        owner_valid_q[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        owner_way_q[slot] <= alloc_way;
        owner_set_q[slot] <= alloc_set;
      end
    end
  end

  assign fill_pending = fill_pending_q;
  assign resident     = resident_q;
  assign poisoned     = poisoned_q;
  assign owner_valid  = owner_valid_q;
  assign owner_way    = owner_way_q;
  assign owner_set    = owner_set_q;

endmodule
