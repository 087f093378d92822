// Lookahead scanner and hash stage. Half beats that cannot go straight to the
// hash are written four indices a row into two 128x64 register files and read
// back in order, and an empty scanner passes a half beat directly on. Rows
// with absent words keep their word mask in a small side queue, because the
// register files have no spare bits. At most one group of four indices is
// hashed a cycle, and the crossbar takes every group that the hash register
// holds.
module esp_scanner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         macro_rst_n,

  // Half beats from the stream input
  input  logic         half_valid,
  input  logic [127:0] half_words,
  input  logic [3:0]   half_mask,
  output logic         space,
  output logic         empty,

  // Hash register to the crossbar
  input  logic         room,
  output logic [3:0]   hash_valid,
  output logic [127:0] hash_row,
  output logic [7:0]   hash_stage,
  output logic [11:0]  hash_count,
  output logic [27:0]  hash_set0,
  output logic [27:0]  hash_set1,

  // Test
  input  logic         scan_en,
  input  logic         bist_run,
  input  logic         bist_step,
  input  logic [2:0]   bist_elem,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_pass
);

  localparam int ROWS       = 128;
  localparam int MASK_DEPTH = 8;

  logic [6:0]   write_addr_q;
  logic [6:0]   read_addr_q;
  logic [7:0]   rows_q;
  logic         head_valid_q;
  logic [3:0]   head_mask_q;
  logic [127:0] head_words;

  // Routing of this cycle's groups
  logic         half_present;
  logic         stored_empty;
  logic         bypass;
  logic         head_take;
  logic         hash_load;
  logic         row_write;
  logic         row_read;

  assign half_present = half_valid & (|half_mask);
  assign stored_empty = (rows_q == 8'd0) & ~head_valid_q;
  assign bypass       = half_present & stored_empty & room;
  assign head_take    = head_valid_q & room;
  assign hash_load    = head_take | bypass;
  assign row_write    = half_present & ~bypass;
  assign row_read     = (rows_q != 8'd0) & (~head_valid_q | head_take);

  // Row storage, indices 0 and 1 in file a, 2 and 3 in file b
  esp_regfile_128x64 u_rows_a (
    .clk       (clk),
    .rst_n     (macro_rst_n),
    .rd_en     (row_read),
    .rd_addr   (read_addr_q),
    .rd_data   (head_words[63:0]),
    .wr_en     (row_write),
    .wr_addr   (write_addr_q),
    .wr_data   (half_words[63:0]),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .bist_step (bist_step),
    .bist_elem (bist_elem),
    .bist_done (bist_done[0]),
    .bist_pass (bist_pass[0])
  );

  esp_regfile_128x64 u_rows_b (
    .clk       (clk),
    .rst_n     (macro_rst_n),
    .rd_en     (row_read),
    .rd_addr   (read_addr_q),
    .rd_data   (head_words[127:64]),
    .wr_en     (row_write),
    .wr_addr   (write_addr_q),
    .wr_data   (half_words[127:64]),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .bist_step (bist_step),
    .bist_elem (bist_elem),
    .bist_done (bist_done[1]),
    .bist_pass (bist_pass[1])
  );

  // Masks of partial rows, in row order
  logic [6:0]   mask_addr_q [MASK_DEPTH];
  logic [3:0]   mask_bits_q [MASK_DEPTH];
  logic [2:0]   mask_write_q;
  logic [2:0]   mask_read_q;
  logic [3:0]   mask_count_q;
  logic         mask_push;
  logic         mask_hit;
  logic         mask_pop;

  assign mask_push = row_write & (half_mask != 4'b1111);
  assign mask_hit  = (mask_count_q != 4'd0) & (mask_addr_q[mask_read_q] == read_addr_q);
  assign mask_pop  = row_read & mask_hit;

  always_ff @(posedge clk) begin
    if (mask_push) begin
      mask_addr_q[mask_write_q] <= write_addr_q;
      mask_bits_q[mask_write_q] <= half_mask;
    end
  end

  // Row pointers and the read head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr_q <= 7'd0;
      read_addr_q  <= 7'd0;
      rows_q       <= 8'd0;
      head_valid_q <= 1'b0;
      head_mask_q  <= 4'b0000;
      mask_write_q <= 3'd0;
      mask_read_q  <= 3'd0;
      mask_count_q <= 4'd0;
    end else begin
      if (row_write) begin
        write_addr_q <= write_addr_q + 7'd1;
      end
      if (row_read) begin
        read_addr_q <= read_addr_q + 7'd1;
        head_mask_q <= mask_hit ? mask_bits_q[mask_read_q] : 4'b1111;
      end
      if (row_write && !row_read) begin
        rows_q <= rows_q + 8'd1;
      end else if (row_read && !row_write) begin
        rows_q <= rows_q - 8'd1;
      end
      head_valid_q <= row_read | (head_valid_q & ~head_take);
      if (mask_push) begin
        mask_write_q <= mask_write_q + 3'd1;
      end
      if (mask_pop) begin
        mask_read_q <= mask_read_q + 3'd1;
      end
      if (mask_push && !mask_pop) begin
        mask_count_q <= mask_count_q + 4'd1;
      end else if (mask_pop && !mask_push) begin
        mask_count_q <= mask_count_q - 4'd1;
      end
    end
  end

  // The stream takes a beat only while two more beats fit, the one draining
  // and a new one.
  assign space = (rows_q <= 8'(ROWS - 4)) & (mask_count_q <= 4'(MASK_DEPTH - 4));

  // Hash stage
  logic [127:0] group_words;
  logic [3:0]   group_mask;
  logic [63:0]  group_hash;

  assign group_words = head_valid_q ? head_words : half_words;
  assign group_mask  = head_valid_q ? head_mask_q : half_mask;

  for (genvar lane = 0; lane < 4; lane++) begin : g_hash
    esp_hash u_hash (
      .index (group_words[32 * lane +: 32]),
      .hash  (group_hash[16 * lane +: 16])
    );
  end

  // Indices of the group per partition, counted here so that the crossbar's
  // room check starts from flops
  logic [2:0]   group_count [4];

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      group_count[stage] = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (group_mask[lane] && group_hash[16 * lane +: 2] == 2'(stage)) begin
          group_count[stage] = group_count[stage] + 3'd1;
        end
      end
    end
  end

  logic [3:0]   hash_valid_q;
  logic [11:0]  hash_count_q;
  logic [127:0] hash_row_q;
  logic [63:0]  hash_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid_q <= 4'b0000;
      hash_count_q <= 12'd0;
    end else begin
      hash_valid_q <= group_mask & {4{hash_load}};
      for (int stage = 0; stage < 4; stage++) begin
        hash_count_q[3 * stage +: 3] <= group_count[stage] & {3{hash_load}};
      end
    end
  end

  // Payload loads every cycle, the valid bits decide
  always_ff @(posedge clk) begin
    hash_row_q   <= group_words;
    hash_value_q <= group_hash;
  end

  assign hash_valid = hash_valid_q;
  assign hash_count = hash_count_q;
  assign hash_row   = hash_row_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fields
    assign hash_stage[2 * lane +: 2] = hash_value_q[16 * lane +: 2];
    assign hash_set0[7 * lane +: 7]  = hash_value_q[16 * lane + 2 +: 7];
    assign hash_set1[7 * lane +: 7]  = hash_value_q[16 * lane + 9 +: 7];
  end

  assign empty = stored_empty & (hash_valid_q == 4'b0000);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_write && rows_q == 8'(ROWS)));
      assert (!(mask_push && mask_count_q == 4'(MASK_DEPTH)));
    end
  end

endmodule
