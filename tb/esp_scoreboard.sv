// Scoreboard of lane order and data, prefetch fields and the directory
`timescale 1ns / 1ps
class esp_scoreboard;
  typedef enum int {
    NO,
    YES,
    MAYBE
  } verdict_t;

  // A retire taken at the lane port reaches the slot counts within this many
  // edges, and a poisoning lies within this many edges of the beat that shows
  // it. A miss is looked up only once the sixth miss of its partition before
  // it has left on m_axi_ar, because its prefetch lane, the arbiter's entries
  // for that lane and the address register hold five at most.
  localparam int RETIRE_REACH = 4;
  localparam int POISON_REACH = 8;
  localparam int PREFETCH_REACH = 6;

  int slots;
  esp_ref_pkg::esp_ref_model model;

  // Indices of each partition not yet delivered, in arrival order
  esp_ref_pkg::esp_lookup_t expected [4][$];
  int fetch_pointer [4];
  int rows_known [4];
  int rows_delivered [4];

  // Prefetches, by number
  esp_ref_pkg::esp_fill_t fills [int];
  int slot_fill [int];
  int latest_fill [logic [49:0]];
  int fetch_count [logic [49:0]];
  int next_fill;

  // Row in delivery on each lane
  int beat [4];
  int current_fill [4];
  int current_slot [4];
  bit current_double [4];
  bit current_bad [4];

  // Directory shadow, replayed in lookup order as rows are delivered. A
  // lookup's own cycle is only known to lie within bounds, and a retire or a
  // poisoning inside them can go either way, so each entry lists every
  // prefetch that it may hold, with -1 for no valid entry.
  int directory [4][2][128][$];
  int directory_generation [4];
  longint lookup_floor [4];
  longint miss_issue_edges [4][$];
  int slot_holder [4][128];
  int readers [int];
  longint retire_edges [int][$];
  int judged_lookups;
  int open_lookups;
  int unowned_fetches;

  // Delivery latency of resident rows
  bit measure_delivery;
  int resident_margin;
  int delivery_worst;
  int delivery_samples;
  int first_beat_latency;
  int last_beat_latency;

  function new(input int slot_count);
    slots = slot_count;
    model = new();
    measure_delivery = 0;
    resident_margin = 12;
    delivery_worst = 0;
    delivery_samples = 0;
    next_fill = 0;
    judged_lookups = 0;
    open_lookups = 0;
    unowned_fetches = 0;
    clear_state();
  endfunction

  function void clear_state();
    for (int p = 0; p < 4; p++) begin
      expected[p].delete();
      fetch_pointer[p] = 0;
      rows_known[p] = 0;
      rows_delivered[p] = 0;
      beat[p] = 0;
      current_fill[p] = -1;
      current_slot[p] = -1;
      current_double[p] = 0;
      current_bad[p] = 0;
    end
    slot_fill.delete();
    latest_fill.delete();
    for (int p = 0; p < 4; p++) begin
      directory_clear(p);
      directory_generation[p] = -1;
      lookup_floor[p] = -1;
      miss_issue_edges[p].delete();
      for (int slot = 0; slot < 128; slot++)
        slot_holder[p][slot] = -1;
    end
  endfunction

  function void directory_clear(input int partition);
    for (int way = 0; way < 2; way++)
      for (int set = 0; set < 128; set++) begin
        directory[partition][way][set].delete();
        directory[partition][way][set].push_back(-1);
      end
  endfunction

  // On a core reset everything in flight is lost and the directory is cleared
  function void reset();
    model.reset();
    clear_state();
  endfunction

  function int slot_key(input int partition, input int slot);
    return partition * 1024 + slot;
  endfunction

  function logic [49:0] row_key(input int partition, input logic [47:0] address);
    return {partition[1:0], address};
  endfunction

  function int outstanding();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += expected[p].size();
    return total;
  endfunction

  function string summary();
    string text;
    text = "rows waiting per lane:";
    for (int p = 0; p < 4; p++)
      text = {text, $sformatf(" %0d", expected[p].size())};
    return text;
  endfunction

  // Stream

  function void stream_beat(input logic [255:0] data, input logic [31:0] keep, input bit user,
                            input longint edge_number, ref esp_ref_pkg::esp_lookup_t found[$]);
    model.take_beat(data, keep, user, edge_number, found);
    foreach (found[i]) begin
      expected[found[i].partition].push_back(found[i]);
      rows_known[found[i].partition]++;
    end
  endfunction

  // Read address channel

  function int prefetch(input logic [8:0] id, input logic [47:0] address, input logic [7:0] len,
                        input logic [2:0] size, input logic [1:0] burst, input logic [3:0] cache,
                        input logic [2:0] prot, input logic [3:0] qos,
                        input esp_ref_pkg::esp_read_t read, input longint edge_number,
                        output esp_ref_pkg::esp_lookup_t lookup);
    int partition;
    int slot;
    int found;
    int old;
    int number;
    logic [49:0] key;
    esp_ref_pkg::esp_fill_t fill;

    partition = int'(id[8:7]);
    slot = int'(id[6:0]);
    if (len !== 8'd1 || size !== 3'd6 || burst !== 2'd1)
      esp_log::fail($sformatf("prefetch %h: ARLEN %0d ARSIZE %0d ARBURST %0d, expected 1, 6, 1",
                              address, len, size, burst));
    if (address[6:0] !== 7'd0)
      esp_log::fail($sformatf("prefetch address %h is not on a 128-byte row", address));
    if (slot >= slots)
      esp_log::fail($sformatf("prefetch %h names slot %0d of %0d", address, slot, slots));

    found = -1;
    for (int i = fetch_pointer[partition]; i < expected[partition].size() && found < 0; i++)
      if (expected[partition][i].address == address && expected[partition][i].cache == cache &&
          expected[partition][i].prot == prot && expected[partition][i].qos == qos)
        found = i;
    if (found < 0) begin
      esp_log::fail($sformatf("prefetch ARID %h ARADDR %h ARCACHE %h ARPROT %h ARQOS %h matches no waiting index of partition %0d",
                              id, address, cache, prot, qos, partition));
      lookup = model.make_lookup('0, edge_number, 0);
      lookup.generation = -1;
    end else begin
      lookup = expected[partition][found];
      fetch_pointer[partition] = found + 1;
    end

    old = fill_in_slot(partition, slot);
    if (old >= 0) begin
      if (fills[old].beats_in < 2)
        esp_log::fail($sformatf("prefetch %h takes slot %0d of partition %0d while its fill is pending",
                                address, slot, partition));
      if (fills[old].delivered > fills[old].retired)
        esp_log::fail($sformatf("prefetch %h takes slot %0d of partition %0d while its row %h is delivered and not retired",
                                address, slot, partition, fills[old].address));
    end

    key = row_key(partition, address);
    fill.partition = partition;
    fill.slot = slot;
    fill.address = address;
    fill.generation = lookup.generation;
    fill.data0 = read.data0;
    fill.data1 = read.data1;
    fill.check0 = read.check0;
    fill.check1 = read.check1;
    fill.resp0 = read.resp0;
    fill.resp1 = read.resp1;
    fill.ar_edge = edge_number;
    fill.beats_in = 0;
    fill.fill_done_edge = esp_ref_pkg::NEVER;
    fill.poison_edge = esp_ref_pkg::NEVER;
    fill.double_delivery = -1;
    fill.delivered = 0;
    fill.retired = 0;
    number = next_fill;
    next_fill++;
    fills[number] = fill;
    slot_fill[slot_key(partition, slot)] = number;
    latest_fill[key] = number;
    if (fetch_count.exists(key))
      fetch_count[key]++;
    else
      fetch_count[key] = 1;
    return number;
  endfunction

  // Absent keys are tested before any read, as in esp_fabric
  function int fetches(input int partition, input logic [47:0] address);
    logic [49:0] key;
    key = row_key(partition, address);
    if (fetch_count.exists(key))
      return fetch_count[key];
    return 0;
  endfunction

  function int latest(input int partition, input logic [47:0] address);
    logic [49:0] key;
    key = row_key(partition, address);
    if (latest_fill.exists(key))
      return latest_fill[key];
    return -1;
  endfunction

  function int fill_in_slot(input int partition, input int slot);
    if (slot_fill.exists(slot_key(partition, slot)))
      return slot_fill[slot_key(partition, slot)];
    return -1;
  endfunction

  function int slot_of(input int partition, input logic [47:0] address);
    int number;
    number = latest(partition, address);
    if (number >= 0)
      return fills[number].slot;
    return -1;
  endfunction

  // Read data channel

  function void fill_beat(input logic [8:0] id, input logic [1:0] resp, input longint edge_number);
    int number;
    int key;
    key = slot_key(int'(id[8:7]), int'(id[6:0]));
    if (!slot_fill.exists(key)) begin
      esp_log::fail($sformatf("fill beat for ARID %h that no prefetch named", id));
      return;
    end
    number = slot_fill[key];
    fills[number].beats_in++;
    if (resp >= esp_ref_pkg::RESP_SLVERR && fills[number].poison_edge > edge_number)
      fills[number].poison_edge = edge_number;
    if (fills[number].beats_in == 2)
      fills[number].fill_done_edge = edge_number;
  endfunction

  // Pooling lanes

  function bit fill_poisoned(input int number);
    return fills[number].resp0 >= esp_ref_pkg::RESP_SLVERR ||
           fills[number].resp1 >= esp_ref_pkg::RESP_SLVERR ||
           (fills[number].double_delivery >= 0 &&
            fills[number].double_delivery < fills[number].delivered);
  endfunction

  // Checks one delivered beat. Returns the prefetch number when a row is
  // complete, -1 while it is not, and -2 when the row was not expected. A
  // row's delivery latency counts when its slot was resident at the request
  // and no earlier request still pending then had to wait for a fill
  // (earlier_clean). The verdict is returned in clean for the next row.
  function int data_beat(input int partition, input int slot, input logic [511:0] data,
                         input logic [1:0] err, input bit last, input longint edge_number,
                         input longint appear_edge, input longint request_edge,
                         input bit earlier_clean, output bit clean);
    int number;
    int status;
    int other;
    int expected_err;
    string alternative;
    bit poisoned;
    logic [511:0] fixed;
    logic [511:0] raw_data;
    logic [63:0] raw_check;
    logic [511:0] truth;
    esp_ref_pkg::esp_lookup_t lookup;

    if (beat[partition] == 0) begin
      if (expected[partition].size() == 0) begin
        esp_log::fail($sformatf("lane %0d: row in slot %0d delivered but no index waits for it",
                                partition, slot));
        current_fill[partition] = -1;
        beat[partition] = last ? 0 : 1;
        return -2;
      end
      lookup = expected[partition][0];
      number = fill_in_slot(partition, slot);
      current_fill[partition] = number;
      current_slot[partition] = slot;
      current_bad[partition] = 0;
      if (number < 0) begin
        esp_log::fail($sformatf("lane %0d: row %h delivered from slot %0d, which no prefetch filled",
                                partition, lookup.row, slot));
        current_bad[partition] = 1;
      end else begin
        if (fills[number].address != lookup.address) begin
          esp_log::fail($sformatf("lane %0d: next row is %h (address %h) but slot %0d holds address %h",
                                  partition, lookup.row, lookup.address, slot,
                                  fills[number].address));
          current_bad[partition] = 1;
        end else if (fills[number].generation != lookup.generation)
          esp_log::fail($sformatf("lane %0d: row %h served from slot %0d filled before the last directory clear",
                                  partition, lookup.row, slot));
        if (fills[number].beats_in < 2)
          esp_log::fail($sformatf("lane %0d: row %h delivered from slot %0d before both fill beats arrived",
                                  partition, lookup.row, slot));
        if (!current_bad[partition] && fills[number].generation == lookup.generation)
          directory_lookup(partition, lookup, number, appear_edge);
        current_double[partition] =
            esp_ref_pkg::beat_decode(fills[number].data0, fills[number].check0, fixed) == esp_ref_pkg::ERR_BAD ||
            esp_ref_pkg::beat_decode(fills[number].data1, fills[number].check1, fixed) == esp_ref_pkg::ERR_BAD;
      end
    end else if (slot != current_slot[partition])
      esp_log::fail($sformatf("lane %0d: beat 1 names slot %0d, beat 0 named %0d",
                              partition, slot, current_slot[partition]));

    if (last !== (beat[partition] == 1))
      esp_log::fail($sformatf("lane %0d: poolN_data_last is %b on beat %0d", partition, last,
                              beat[partition]));

    number = current_fill[partition];
    if (number >= 0 && !current_bad[partition]) begin
      raw_data = beat[partition] == 0 ? fills[number].data0 : fills[number].data1;
      raw_check = beat[partition] == 0 ? fills[number].check0 : fills[number].check1;
      truth = esp_ref_pkg::line_beat(fills[number].address[47:7], beat[partition]);
      poisoned = fill_poisoned(number);
      status = esp_ref_pkg::beat_decode(raw_data, raw_check, fixed);
      expected_err = model.expected_beat(raw_data, raw_check, poisoned, fixed);
      other = expected_err;
      if (!poisoned && status != esp_ref_pkg::ERR_BAD && current_double[partition])
        other = esp_ref_pkg::ERR_BAD;
      alternative = "";
      if (other != expected_err)
        alternative = " or 2";
      if (err !== 2'(expected_err) && err !== 2'(other))
        esp_log::fail($sformatf("lane %0d: row address %h beat %0d err %0d, expected %0d%s",
                                partition, fills[number].address, beat[partition], err, expected_err,
                                alternative));
      else if (err === 2'(esp_ref_pkg::ERR_BAD) && data !== raw_data)
        esp_log::fail($sformatf("lane %0d: row address %h beat %0d with err 2 is not the stored data",
                                partition, fills[number].address, beat[partition]));
      else if (err !== 2'(esp_ref_pkg::ERR_BAD) && data !== truth)
        for (int w = 0; w < 8; w++)
          if (data[64 * w +: 64] !== truth[64 * w +: 64]) begin
            esp_log::fail($sformatf("lane %0d: row address %h beat %0d word %0d is %h, expected %h",
                                    partition, fills[number].address, beat[partition], w,
                                    data[64 * w +: 64], truth[64 * w +: 64]));
            break;
          end
      if (status == esp_ref_pkg::ERR_BAD && !poisoned && fills[number].double_delivery < 0) begin
        fills[number].double_delivery = fills[number].delivered;
        if (fills[number].poison_edge > appear_edge)
          fills[number].poison_edge = appear_edge;
      end
    end

    clean = 0;
    if (beat[partition] == 0) begin
      beat[partition] = 1;
      first_beat_latency = request_edge >= 0 ? int'(appear_edge - request_edge) : -1;
      return -1;
    end
    last_beat_latency = request_edge >= 0 ? int'(appear_edge - request_edge) : -1;

    beat[partition] = 0;
    if (expected[partition].size() > 0)
      void'(expected[partition].pop_front());
    if (fetch_pointer[partition] > 0)
      fetch_pointer[partition]--;
    rows_delivered[partition]++;
    if (number >= 0) begin
      fills[number].delivered++;
      clean = earlier_clean && request_edge >= 0 &&
              fills[number].fill_done_edge + longint'(resident_margin) <= request_edge;
      if (measure_delivery && clean) begin
        delivery_samples++;
        if (appear_edge - request_edge > longint'(delivery_worst))
          delivery_worst = int'(appear_edge - request_edge);
      end
    end
    return number;
  endfunction

  function void retire(input int partition, input int number, input longint edge_number);
    if (number < 0)
      return;
    fills[number].retired++;
    retire_edges[number].push_back(edge_number);
    if (fills[number].retired > fills[number].delivered)
      esp_log::fail($sformatf("lane %0d: slot %0d retired more often than delivered", partition,
                              fills[number].slot));
  endfunction

  // Directory shadow

  function verdict_t pinned_at(input int number, input longint first, input longint last);
    int surely;
    int maybe;
    longint edges [$];
    surely = 0;
    maybe = 0;
    if (retire_edges.exists(number))
      edges = retire_edges[number];
    foreach (edges[i]) begin
      if (edges[i] + RETIRE_REACH <= first)
        surely++;
      if (edges[i] < last)
        maybe++;
    end
    if (readers[number] > maybe)
      return YES;
    if (readers[number] <= surely)
      return NO;
    return MAYBE;
  endfunction

  function verdict_t poisoned_at(input int number, input longint first, input longint last);
    if (fills[number].poison_edge + POISON_REACH <= first)
      return YES;
    if (fills[number].poison_edge - POISON_REACH >= last)
      return NO;
    return MAYBE;
  endfunction

  // Whether an entry holding prefetch number matches a lookup of address
  function verdict_t entry_matches(input int partition, input int number,
                                   input logic [47:0] address, input longint first,
                                   input longint last);
    verdict_t poisoned;
    if (number < 0)
      return NO;
    if (fills[number].address != address || slot_holder[partition][fills[number].slot] != number)
      return NO;
    poisoned = poisoned_at(number, first, last);
    if (poisoned == YES)
      return NO;
    return poisoned == NO ? YES : MAYBE;
  endfunction

  // An entry may be replaced when it is invalid, stale (its slot taken again
  // or poisoned) or its slot is not pinned
  function verdict_t entry_replaceable(input int partition, input int number,
                                       input longint first, input longint last);
    verdict_t pinned;
    verdict_t poisoned;
    if (number < 0)
      return YES;
    if (slot_holder[partition][fills[number].slot] != number)
      return YES;
    pinned = pinned_at(number, first, last);
    poisoned = poisoned_at(number, first, last);
    if (pinned == NO || poisoned == YES)
      return YES;
    if (pinned == MAYBE || poisoned == MAYBE)
      return MAYBE;
    return NO;
  endfunction

  // An entry whose slot has been taken again or that is surely poisoned
  // counts as no entry from then on
  function void directory_prune(input int partition, input int way, input int set,
                                input longint first);
    int kept [$];
    int candidate;
    bit listed;
    foreach (directory[partition][way][set][i]) begin
      candidate = directory[partition][way][set][i];
      if (candidate >= 0)
        if (slot_holder[partition][fills[candidate].slot] != candidate ||
            fills[candidate].poison_edge + POISON_REACH <= first)
          candidate = -1;
      listed = 0;
      foreach (kept[k])
        if (kept[k] == candidate)
          listed = 1;
      if (!listed)
        kept.push_back(candidate);
    end
    directory[partition][way][set] = kept;
  endfunction

  function void directory_write(input int partition, input int way, input int set,
                                input int number, input verdict_t written);
    bit listed;
    if (written == YES) begin
      directory[partition][way][set].delete();
      directory[partition][way][set].push_back(number);
    end else if (written == MAYBE) begin
      listed = 0;
      foreach (directory[partition][way][set][i])
        if (directory[partition][way][set][i] == number)
          listed = 1;
      if (!listed)
        directory[partition][way][set].push_back(number);
    end
  endfunction

  // Replays one lookup, served from prefetch number. The first lookup served
  // from a prefetch is its miss, every later one a hit.
  function void directory_lookup(input int partition, input esp_ref_pkg::esp_lookup_t lookup,
                                 input int number, input longint appear_edge);
    int sets [2];
    int sure [2];
    int candidate;
    bit listed [2];
    bit miss;
    longint first;
    longint last;
    verdict_t match;
    verdict_t verdict;
    verdict_t replaceable [2];

    if (lookup.generation != directory_generation[partition]) begin
      directory_clear(partition);
      directory_generation[partition] = lookup.generation;
    end
    sets[0] = esp_ref_pkg::index_set0(lookup.row);
    sets[1] = esp_ref_pkg::index_set1(lookup.row);
    miss = !readers.exists(number);
    last = miss ? fills[number].ar_edge : appear_edge;
    judged_lookups++;

    // The lookup's cycle lies after its stream beat, after the lookup before
    // it, and for a miss after the prefetch PREFETCH_REACH misses earlier
    first = lookup.accept_edge;
    if (first <= lookup_floor[partition])
      first = lookup_floor[partition] + 1;
    if (miss && miss_issue_edges[partition].size() >= PREFETCH_REACH &&
        first < miss_issue_edges[partition][0])
      first = miss_issue_edges[partition][0];
    lookup_floor[partition] = first;
    if (miss) begin
      miss_issue_edges[partition].push_back(last);
      if (miss_issue_edges[partition].size() > PREFETCH_REACH)
        void'(miss_issue_edges[partition].pop_front());
    end

    // Hit or miss
    for (int way = 0; way < 2; way++) begin
      directory_prune(partition, way, sets[way], first);
      sure[way] = -1;
      listed[way] = 0;
      foreach (directory[partition][way][sets[way]][i]) begin
        candidate = directory[partition][way][sets[way]][i];
        match = entry_matches(partition, candidate, lookup.address, first, last);
        if (match == YES && directory[partition][way][sets[way]].size() == 1)
          sure[way] = candidate;
        if (match != NO && candidate == number)
          listed[way] = 1;
      end
    end
    if (!miss) begin
      if (!listed[0] && !listed[1])
        esp_log::fail($sformatf("lane %0d: row %h served from slot %0d by a hit, but no directory entry of the row can point there",
                                partition, lookup.row, fills[number].slot));
      for (int way = 0; way < 2; way++)
        if (sure[way] >= 0 && sure[way] != number)
          esp_log::fail($sformatf("lane %0d: row %h served from slot %0d by a hit, but way %0d set %h points at slot %0d",
                                  partition, lookup.row, fills[number].slot, way, sets[way],
                                  fills[sure[way]].slot));
      if (sure[0] < 0 && sure[1] < 0)
        open_lookups++;

      // A hit shows which entry it found when only one way may hold it
      for (int way = 0; way < 2; way++)
        if (listed[way] && !listed[1 - way]) begin
          directory[partition][way][sets[way]].delete();
          directory[partition][way][sets[way]].push_back(number);
        end
      readers[number]++;
      return;
    end
    for (int way = 0; way < 2; way++)
      if (sure[way] >= 0)
        esp_log::fail($sformatf("lane %0d: row %h fetched again into slot %0d, but way %0d set %h holds it in slot %0d",
                                partition, lookup.row, fills[number].slot, way, sets[way],
                                fills[sure[way]].slot));

    // A miss shows that no entry that would surely match its row is there
    for (int way = 0; way < 2; way++)
      for (int i = directory[partition][way][sets[way]].size() - 1; i >= 0; i--)
        if (directory[partition][way][sets[way]].size() > 1 &&
            entry_matches(partition, directory[partition][way][sets[way]][i], lookup.address, first,
                          last) == YES)
          directory[partition][way][sets[way]].delete(i);

    // The miss takes its slot, which frees every entry pointing there, and
    // writes way 0 if it may, else way 1 if it may, else no entry
    readers[number] = 1;
    slot_holder[partition][fills[number].slot] = number;
    for (int way = 0; way < 2; way++)
      foreach (directory[partition][way][sets[way]][i]) begin
        verdict = entry_replaceable(partition, directory[partition][way][sets[way]][i], first, last);
        if (i == 0)
          replaceable[way] = verdict;
        else if (verdict != replaceable[way])
          replaceable[way] = MAYBE;
      end
    if (replaceable[0] == MAYBE || (replaceable[0] == NO && replaceable[1] == MAYBE))
      open_lookups++;
    if (replaceable[0] == YES)
      directory_write(partition, 0, sets[0], number, YES);
    else if (replaceable[0] == NO) begin
      directory_write(partition, 1, sets[1], number, replaceable[1]);
      if (replaceable[1] == NO)
        unowned_fetches++;
    end else begin
      directory_write(partition, 0, sets[0], number, MAYBE);
      if (replaceable[1] != NO)
        directory_write(partition, 1, sets[1], number, MAYBE);
    end
  endfunction
endclass
