// Reference model of Chasmophyte-ESP as seen at its ports
`timescale 1ns / 1ps
package esp_ref_pkg;

  localparam int WORDS_PER_BEAT = 8;

  // Configuration operation codes
  localparam logic [3:0] OP_SET_BASE = 4'h1;
  localparam logic [3:0] OP_SET_ATTRIBUTES = 4'h2;
  localparam logic [3:0] OP_INVALIDATE = 4'h3;

  // Fabric response codes
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Beat status on poolN_data_err
  localparam int ERR_CLEAN = 0;
  localparam int ERR_CORRECTED = 1;
  localparam int ERR_BAD = 2;

  typedef struct {
    logic [47:0] base;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    int generation;
  } esp_settings_t;

  // One index as the block must treat it
  typedef struct {
    logic [31:0] row;
    int partition;
    logic [47:0] address;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    int generation;
    longint accept_edge;
    int word;
  } esp_lookup_t;

  // One read as the memory fabric answers it
  typedef struct {
    logic [8:0] id;
    logic [47:0] address;
    logic [511:0] data0;
    logic [511:0] data1;
    logic [63:0] check0;
    logic [63:0] check1;
    logic [1:0] resp0;
    logic [1:0] resp1;
    longint ready_edge;
    int beats_total;
    int beats_sent;
    bit stray;
  } esp_read_t;

  // A prefetch and what became of its slot
  typedef struct {
    int partition;
    int slot;
    logic [47:0] address;
    int generation;
    logic [511:0] data0;
    logic [511:0] data1;
    logic [63:0] check0;
    logic [63:0] check1;
    logic [1:0] resp0;
    logic [1:0] resp1;
    longint ar_edge;
    int beats_in;
    longint fill_done_edge;
    longint poison_edge;
    int double_delivery;
    int delivered;
    int retired;
  } esp_fill_t;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Index hash

  // Cyclic shifts of circulant block (r, c) of the hash matrix. Blocks (0, 0)
  // and (1, 1) carry a third shift; -1 marks the others' unused third.
  localparam int HASH_SHIFTS [2][4][3] = '{
    '{'{0, 3, 6}, '{1, 5, -1}, '{2, 7, -1}, '{4, 6, -1}},
    '{'{1, 6, -1}, '{0, 2, 5}, '{3, 5, -1}, '{4, 7, -1}}
  };

  // Input bits that feed hash bit 8r+i
  function automatic logic [31:0] hash_mask(input int out_bit);
    logic [31:0] mask;
    int r;
    int i;
    int shift;
    mask = '0;
    r = out_bit / 8;
    i = out_bit % 8;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) begin
        shift = HASH_SHIFTS[r][c][k];
        if (shift >= 0)
          mask[8 * c + ((i + shift) % 8)] = ~mask[8 * c + ((i + shift) % 8)];
      end
    return mask;
  endfunction

  function automatic logic [511:0] hash_masks();
    logic [511:0] masks;
    for (int b = 0; b < 16; b++)
      masks[32 * b +: 32] = hash_mask(b);
    return masks;
  endfunction

  localparam logic [511:0] HASH_MASKS = hash_masks();

  function automatic logic [15:0] index_hash(input logic [31:0] x);
    logic [15:0] h;
    for (int b = 0; b < 16; b++)
      h[b] = ^(x & HASH_MASKS[32 * b +: 32]);
    return h;
  endfunction

  function automatic int index_partition(input logic [31:0] x);
    logic [15:0] h;
    h = index_hash(x);
    return int'(h[1:0]);
  endfunction

  function automatic int index_set0(input logic [31:0] x);
    logic [15:0] h;
    h = index_hash(x);
    return int'(h[8:2]);
  endfunction

  function automatic int index_set1(input logic [31:0] x);
    logic [15:0] h;
    h = index_hash(x);
    return int'(h[15:9]);
  endfunction

  // Gaussian elimination over the columns of H. For each hash bit b that
  // the columns reach, reached[b] is set and preimages holds an index whose
  // hash is bit b alone, so the count of reached bits is the rank.
  typedef struct packed {
    logic [15:0] reached;
    logic [511:0] preimages;
  } hash_solution_t;

  function automatic hash_solution_t hash_solve();
    logic [255:0] basis_hash;
    logic [511:0] basis_index;
    logic [15:0] v;
    logic [31:0] combo;
    logic [15:0] want;
    logic [31:0] x;
    int leading_bit;
    hash_solution_t solution;
    solution.reached = '0;
    solution.preimages = '0;
    basis_hash = '0;
    basis_index = '0;
    for (int j = 0; j < 32; j++) begin
      for (int b = 0; b < 16; b++)
        v[b] = HASH_MASKS[32 * b + j];
      combo = 32'd1 << j;
      for (int b = 15; b >= 0; b--)
        if (v[b] && solution.reached[b]) begin
          v = v ^ basis_hash[16 * b +: 16];
          combo = combo ^ basis_index[32 * b +: 32];
        end
      leading_bit = -1;
      for (int b = 0; b < 16; b++)
        if (v[b])
          leading_bit = b;
      if (leading_bit >= 0) begin
        basis_hash[16 * leading_bit +: 16] = v;
        basis_index[32 * leading_bit +: 32] = combo;
        solution.reached[leading_bit] = 1'b1;
      end
    end
    for (int t = 0; t < 16; t++) begin
      want = 16'd1 << t;
      x = '0;
      for (int b = 15; b >= 0; b--)
        if (want[b] && solution.reached[b]) begin
          want = want ^ basis_hash[16 * b +: 16];
          x = x ^ basis_index[32 * b +: 32];
        end
      if (want == 16'd0)
        solution.preimages[32 * t +: 32] = x;
    end
    return solution;
  endfunction

  localparam hash_solution_t HASH_SOLUTION = hash_solve();

  // An index derived from seed whose hash has the bits of target selected by
  // mask. The hash is linear, so adding the preimage of every wrong bit
  // corrects all of them at once.
  function automatic logic [31:0] index_with_hash(input logic [15:0] target,
                                                  input logic [15:0] mask,
                                                  input logic [31:0] seed);
    logic [31:0] x;
    logic [15:0] wrong;
    x = seed;
    wrong = (index_hash(seed) ^ target) & mask;
    for (int b = 0; b < 16; b++)
      if (wrong[b])
        x = x ^ HASH_SOLUTION.preimages[32 * b +: 32];
    return x;
  endfunction

  // Full rank, the solver's preimages, and the example x = 1 of the
  // interface specification (Hash and placement). Returns the first fault.
  function automatic string hash_check();
    int rank;
    logic [31:0] x;
    rank = $countones(HASH_SOLUTION.reached);
    if (rank != 16)
      return $sformatf("hash matrix has rank %0d, expected 16 (hash bits reached %b)", rank,
                       HASH_SOLUTION.reached);
    for (int b = 0; b < 16; b++) begin
      x = HASH_SOLUTION.preimages[32 * b +: 32];
      if (index_hash(x) !== 16'd1 << b)
        return $sformatf("hash of the preimage %h of bit %0d is %h", x, b, index_hash(x));
    end
    if (index_hash(32'd1) !== 16'h8425)
      return $sformatf("index 1 hashes to %h, expected 8425", index_hash(32'd1));
    if (index_partition(32'd1) != 1 || index_set0(32'd1) != 'h09 || index_set1(32'd1) != 'h42)
      return $sformatf("index 1 goes to partition %0d, way-0 set %h, way-1 set %h, expected 1, 09, 42",
                       index_partition(32'd1), index_set0(32'd1), index_set1(32'd1));
    return "";
  endfunction

  // SEC-DED (72,64)

  // Codeword position of data bit k. Positions 1, 2, 4, 8, 16, 32 and 64
  // hold the check bits, and the data bits fill the others from 3 to 71.
  function automatic int data_position(input int k);
    if (k < 1)
      return k + 3;
    if (k < 4)
      return k + 4;
    if (k < 11)
      return k + 5;
    if (k < 26)
      return k + 6;
    if (k < 57)
      return k + 7;
    return k + 8;
  endfunction

  // Data bit at a codeword position, or -1
  function automatic int position_data_bit(input int position);
    if (position == 3)
      return 0;
    if (position >= 5 && position <= 7)
      return position - 4;
    if (position >= 9 && position <= 15)
      return position - 5;
    if (position >= 17 && position <= 31)
      return position - 6;
    if (position >= 33 && position <= 63)
      return position - 7;
    if (position >= 65 && position <= 71)
      return position - 8;
    return -1;
  endfunction

  function automatic logic [447:0] check_masks();
    logic [447:0] masks;
    int position;
    masks = '0;
    for (int k = 0; k < 64; k++) begin
      position = data_position(k);
      for (int b = 0; b < 7; b++)
        if (((position >> b) & 1) == 1)
          masks[64 * b + k] = 1'b1;
    end
    return masks;
  endfunction

  localparam logic [447:0] CHECK_MASKS = check_masks();

  function automatic logic [6:0] hamming_syndrome(input logic [63:0] d);
    logic [6:0] s;
    for (int b = 0; b < 7; b++)
      s[b] = ^(d & CHECK_MASKS[64 * b +: 64]);
    return s;
  endfunction

  function automatic logic [7:0] secded_encode(input logic [63:0] d);
    logic [7:0] c;
    c[6:0] = hamming_syndrome(d);
    c[7] = (^d) ^ (^c[6:0]);
    return c;
  endfunction

  // Returns 0 when clean, 1 when corrected and 2 when not correctable, with
  // the corrected word in fixed
  function automatic int secded_decode(input logic [63:0] d, input logic [7:0] c,
                                       output logic [63:0] fixed);
    logic [6:0] s;
    logic p;
    int bit_index;
    fixed = d;
    s = hamming_syndrome(d) ^ c[6:0];
    p = (^d) ^ (^c);
    if (s == 7'd0 && !p)
      return ERR_CLEAN;
    if (!p)
      return ERR_BAD;
    if (int'(s) > 71)
      return ERR_BAD;
    bit_index = position_data_bit(int'(s));
    if (bit_index >= 0)
      fixed[bit_index] = ~fixed[bit_index];
    return ERR_CORRECTED;
  endfunction

  function automatic logic [63:0] beat_check(input logic [511:0] data);
    logic [63:0] c;
    for (int j = 0; j < 8; j++)
      c[8 * j +: 8] = secded_encode(data[64 * j +: 64]);
    return c;
  endfunction

  // Worst status over the eight words of a beat
  function automatic int beat_decode(input logic [511:0] data, input logic [63:0] check,
                                     output logic [511:0] fixed);
    int status;
    int word_status;
    logic [63:0] word_fixed;
    status = ERR_CLEAN;
    for (int j = 0; j < 8; j++) begin
      word_status = secded_decode(data[64 * j +: 64], check[8 * j +: 8], word_fixed);
      fixed[64 * j +: 64] = word_fixed;
      if (word_status > status)
        status = word_status;
    end
    return status;
  endfunction

  // Memory contents

  function automatic logic [63:0] mix64(input logic [63:0] z);
    logic [63:0] m;
    m = z + 64'h9E37_79B9_7F4A_7C15;
    m = (m ^ (m >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    m = (m ^ (m >> 27)) * 64'h94D0_49BB_1331_11EB;
    return m ^ (m >> 31);
  endfunction

  // Beat of the 128-byte line at address bits 47:7. Every byte is a function
  // of the line and its byte number.
  function automatic logic [511:0] line_beat(input logic [40:0] line, input int beat);
    logic [511:0] data;
    for (int w = 0; w < 8; w++)
      data[64 * w +: 64] = mix64({19'd0, line, beat[0], w[2:0]});
    return data;
  endfunction

  function automatic logic [47:0] row_address(input logic [47:0] base, input logic [31:0] row);
    logic [47:0] offset;
    offset = {9'd0, row, 7'd0};
    return {base[47:7], 7'd0} + offset;
  endfunction

  // Configuration state and the lookups that a stream beat creates

  class esp_ref_model;
    esp_settings_t settings;
    int generation;

    function new();
      generation = 0;
      reset();
    endfunction

    // A core reset returns the settings to their reset values and empties
    // the directory
    function void reset();
      generation++;
      settings.base = '0;
      settings.cache = 4'h3;
      settings.prot = 3'h0;
      settings.qos = 4'h0;
      settings.generation = generation;
    endfunction

    function esp_lookup_t make_lookup(input logic [31:0] row, input longint edge_number,
                                      input int word);
      esp_lookup_t lookup;
      lookup.row = row;
      lookup.partition = index_partition(row);
      lookup.address = row_address(settings.base, row);
      lookup.cache = settings.cache;
      lookup.prot = settings.prot;
      lookup.qos = settings.qos;
      lookup.generation = settings.generation;
      lookup.accept_edge = edge_number;
      lookup.word = word;
      return lookup;
    endfunction

    // Applies one accepted stream beat. A data beat returns its lookups in
    // word order.
    function void take_beat(input logic [255:0] data, input logic [31:0] keep, input bit user,
                            input longint edge_number, ref esp_lookup_t lookups[$]);
      lookups.delete();
      if (!user) begin
        for (int i = 0; i < WORDS_PER_BEAT; i++)
          if (keep[4 * i])
            lookups.push_back(make_lookup(data[32 * i +: 32], edge_number, i));
        return;
      end
      case (data[3:0])
        OP_SET_BASE: begin
          settings.base = {data[111:71], 7'd0};
          generation++;
          settings.generation = generation;
        end
        OP_SET_ATTRIBUTES: begin
          settings.cache = data[35:32];
          settings.prot = data[38:36];
          settings.qos = data[43:40];
        end
        OP_INVALIDATE: begin
          generation++;
          settings.generation = generation;
        end
        default: ;
      endcase
    endfunction

    // Expected status and data of one delivered beat. poisoned is set when the
    // slot was poisoned before this delivery.
    function int expected_beat(input logic [511:0] raw_data, input logic [63:0] raw_check,
                               input bit poisoned, output logic [511:0] data);
      int status;
      logic [511:0] fixed;
      status = beat_decode(raw_data, raw_check, fixed);
      if (poisoned || status == ERR_BAD) begin
        data = raw_data;
        return ERR_BAD;
      end
      data = fixed;
      return status;
    endfunction
  endclass

  // Fill router

  typedef struct {
    int partition;
    bit dropped;
    longint taken_edge;
  } esp_fill_beat_t;

  // The fill router's two-entry buffer as seen at the read data channel.
  // step() is called for every clk edge with the beat taken there, if any,
  // and returns the beat that left the buffer for the fill chain at it.
  class esp_fill_buffer_model;
    // Beats held after the last edge, oldest first
    esp_fill_beat_t held[$];

    // Partitions of the beats that left at the last three edges, the latest
    // first, -1 for an edge without one
    int recent [3];

    // Figures since the start of the run
    int beats;
    int waited;
    int dropped_waited;
    int longest_wait;
    int most_held;

    function new();
      beats = 0;
      waited = 0;
      dropped_waited = 0;
      longest_wait = 0;
      most_held = 0;
      reset();
    endfunction

    function void reset();
      held.delete();
      recent = '{-1, -1, -1};
    endfunction

    // m_axi_rready in the cycle after the last edge
    function bit ready();
      return held.size() < 2;
    endfunction

    function bit allowed(input int partition);
      int count;
      count = 0;
      foreach (recent[i])
        if (recent[i] == partition)
          count++;
      return count < 2;
    endfunction

    // A beat taken at edge 0 that leaves at edge 1 waits 0 cycles
    function bit step(input longint edge_number, input bit taken, input int partition,
                      input bit dropped, output esp_fill_beat_t left, output int wait_cycles);
      esp_fill_beat_t beat;
      int pick;

      // Oldest allowed beat leaves
      pick = -1;
      for (int i = 0; i < held.size() && pick < 0; i++)
        if (allowed(held[i].partition))
          pick = i;
      recent[2] = recent[1];
      recent[1] = recent[0];
      recent[0] = pick >= 0 ? held[pick].partition : -1;
      wait_cycles = -1;
      if (pick >= 0) begin
        left = held[pick];
        held.delete(pick);
        wait_cycles = int'(edge_number - left.taken_edge - 1);
        if (wait_cycles > 0) begin
          waited++;
          if (left.dropped)
            dropped_waited++;
        end
        if (wait_cycles > longest_wait)
          longest_wait = wait_cycles;
      end

      // Taken beat enters
      if (taken) begin
        beat.partition = partition;
        beat.dropped = dropped;
        beat.taken_edge = edge_number;
        held.push_back(beat);
        beats++;
      end
      if (held.size() > most_held)
        most_held = held.size();
      return pick >= 0;
    endfunction
  endclass

  // COUNTERS through the TAP

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_COUNTERS = 4'b1010;
  localparam int DROP_COUNT_EDGES = 2;

  typedef enum int {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // The drop counts by clk edge and the snapshot handshake on both clocks,
  // with the timing of the interface specification. The bench calls tck_edge
  // (ack_edge while trst_n is low) and clk_edge at every rising edge and
  // passes the simulation time, so that
  // a change and a sample in the same time step are ordered the same way
  // whichever process runs first: the sample takes the old value.
  class esp_counters_model;
    // A request that reaches clk less than close_ns before an edge may be
    // taken one edge later, and its snapshot is then one edge later too
    real close_ns;

    // Drops since the last core reset: counter 2k is partition k's dropped
    // retires and 2k+1 its dropped fill beats, counted from drop_edge on
    int drop_counter[$];
    longint drop_edge[$];

    // TAP side
    tap_state_t state;
    logic [3:0] shifted;
    logic [3:0] instruction;
    bit request;
    bit request_old;
    real request_time;
    bit ack_seen [2];
    int requests;
    bit tap_held;

    // Core side
    bit core_reset;
    int release_edges;
    real last_edge_time;
    bit request_sync [2];
    bit close_sync [2];
    bit ack;
    bit ack_old;
    real ack_time;
    bit load_pending;
    bit loaded;
    logic [63:0] snapshot;
    logic [63:0] snapshot_late;
    bit snapshot_close;
    longint snapshot_edge;
    int loads;
    int close_loads;

    // Last capture of COUNTERS: value, the value of a late snapshot, and
    // whether the snapshot it shows was ever loaded
    int captures;
    logic [64:0] capture_value;
    logic [64:0] capture_late;
    bit capture_loaded;
    longint capture_snapshot_edge;

    function new();
      close_ns = 0.05;
      drop_counter.delete();
      drop_edge.delete();
      state = TAP_RESET;
      shifted = 4'b0001;
      instruction = INSTRUCTION_IDCODE;
      request = 0;
      request_old = 0;
      request_time = -1.0;
      ack_seen = '{0, 0};
      requests = 0;
      tap_held = 1;
      core_reset = 1;
      release_edges = -1;
      last_edge_time = -1.0;
      request_sync = '{0, 0};
      close_sync = '{0, 0};
      ack = 0;
      ack_old = 0;
      ack_time = -1.0;
      load_pending = 0;
      loaded = 0;
      snapshot = '0;
      snapshot_late = '0;
      snapshot_close = 0;
      snapshot_edge = -1;
      loads = 0;
      close_loads = 0;
      captures = 0;
      capture_value = '0;
      capture_late = '0;
      capture_loaded = 1;
      capture_snapshot_edge = -1;
    endfunction

    // Counts

    function void drop(input int counter, input longint counted_edge);
      drop_counter.push_back(counter);
      drop_edge.push_back(counted_edge);
    endfunction

    // A retire dropped at edge 0 is counted from edge 2. A fill beat of
    // partition k taken at edge 0 is counted from edge d+k+2, with d its wait
    // in the fill router's buffer.
    function void retire_dropped(input int lane, input longint taken_edge);
      drop(2 * lane, taken_edge + DROP_COUNT_EDGES);
    endfunction

    function void fill_dropped(input int partition, input longint taken_edge, input int wait_cycles);
      drop(2 * partition + 1, taken_edge + wait_cycles + partition + DROP_COUNT_EDGES);
    endfunction

    // The counts as the registers hold them after an edge
    function logic [63:0] counts_after(input longint edge_number);
      int totals [8];
      logic [63:0] counts;
      totals = '{0, 0, 0, 0, 0, 0, 0, 0};
      foreach (drop_edge[i])
        if (drop_edge[i] <= edge_number)
          totals[drop_counter[i]]++;
      for (int c = 0; c < 8; c++)
        counts[8 * c +: 8] = totals[c] > 255 ? 8'd255 : 8'(totals[c]);
      return counts;
    endfunction

    // Resets

    // rst_n stops loads and cuts short a load whose acknowledge is due, and
    // leaves the request synchronizer, the acknowledge and the snapshot alone
    function void core_reset_fall();
      core_reset = 1;
      release_edges = -1;
      load_pending = 0;
      drop_counter.delete();
      drop_edge.delete();
    endfunction

    // The core leaves reset after edges more clk edges
    function void core_reset_rise(input int edges);
      release_edges = edges;
      if (edges == 0)
        core_reset = 0;
    endfunction

    // Scan shifting leaves the core side unknown until rst_n falls
    function void core_scrambled();
      loaded = 0;
    endfunction

    // trst_n clears the request and holds the acknowledge at 0
    function void tap_reset(input real now);
      state = TAP_RESET;
      instruction = INSTRUCTION_IDCODE;
      request_old = request;
      request = 0;
      request_time = now;
      ack_old = ack;
      ack = 0;
      ack_time = now;
      tap_held = 1;
    endfunction

    function void tap_release();
      tap_held = 0;
    endfunction

    function bit outstanding();
      return request != ack;
    endfunction

    // Edges

    function void tck_edge(input bit tms, input bit tdi, input real now);
      tap_state_t next;
      bit answered;
      if (state == TAP_UPDATE_IR)
        instruction = shifted;
      if (state == TAP_RESET)
        instruction = INSTRUCTION_IDCODE;
      next = tap_next(state, tms);
      answered = ack_seen[1] == request;

      if (state == TAP_CAPTURE_DR && instruction == INSTRUCTION_COUNTERS) begin
        captures++;
        capture_value = answered ? {1'b1, snapshot} : '0;
        capture_late = answered && snapshot_close ? {1'b1, snapshot_late} : capture_value;
        capture_loaded = !answered || loaded;
        capture_snapshot_edge = answered ? snapshot_edge : -1;
      end

      if (answered && ((instruction == INSTRUCTION_COUNTERS &&
                        (next == TAP_IDLE || next == TAP_UPDATE_DR)) ||
                       (next == TAP_UPDATE_IR && shifted == INSTRUCTION_COUNTERS))) begin
        request_old = request;
        request = !request;
        request_time = now;
        requests++;
      end

      if (state == TAP_CAPTURE_IR)
        shifted = 4'b0001;
      else if (state == TAP_SHIFT_IR)
        shifted = {tdi, shifted[3:1]};
      ack_edge(now);
      state = next;
    endfunction

    // The acknowledge synchronizer on tck has no reset
    function void ack_edge(input real now);
      ack_seen[1] = ack_seen[0];
      ack_seen[0] = now > ack_time ? ack : ack_old;
    endfunction

    function void clk_edge(input longint edge_number, input real now);
      bit seen;
      bit close;
      bit held;
      held = core_reset;
      if (core_reset && release_edges > 0) begin
        release_edges--;
        if (release_edges == 0)
          core_reset = 0;
      end

      // Snapshot at the third edge after the request, acknowledge at the
      // fourth, none while the core is in reset
      if (held)
        load_pending = 0;
      else if (load_pending) begin
        if (!tap_held) begin
          ack_old = ack;
          ack = !ack;
          ack_time = now;
        end
        load_pending = 0;
      end else if (request_sync[1] != ack) begin
        snapshot = counts_after(edge_number - 1);
        snapshot_late = counts_after(edge_number);
        snapshot_close = close_sync[1];
        snapshot_edge = edge_number;
        loaded = 1;
        load_pending = 1;
        loads++;
        if (close_sync[1])
          close_loads++;
      end

      // A request first seen at this edge came close if it changed within
      // close_ns before it, or at the same time as the edge before
      seen = now > request_time ? request : request_old;
      close = seen != request_sync[0] &&
              (now - request_time < close_ns || last_edge_time >= request_time);
      close_sync[1] = close_sync[0];
      close_sync[0] = close;
      request_sync[1] = request_sync[0];
      request_sync[0] = seen;
      last_edge_time = now;
    endfunction
  endclass

endpackage
