// Memory fabric that answers each read address with two data beats
`timescale 1ns / 1ps
class esp_fabric;
  typedef struct packed {
    int uses;
    logic [575:0] flip0;
    logic [575:0] flip1;
    logic [1:0] resp0;
    logic [1:0] resp1;
  } fault_t;

  // Controls
  int ar_ready_percent;
  int latency_min;
  int latency_max;
  int interleave;
  int gap_percent;
  int exokay_percent;
  bit hold;
  int pass_beats;
  bit spread;

  // State
  fault_t faults[logic [47:0]];
  esp_ref_pkg::esp_read_t reads[$];
  bit ar_ready;
  bit r_valid;
  int r_position;
  logic [8:0] r_id;
  logic [511:0] r_data;
  logic [63:0] r_check;
  logic [1:0] r_resp;
  bit r_last;
  longint partition_beats [4][$];

  function new();
    ar_ready_percent = 100;
    latency_min = 12;
    latency_max = 12;
    interleave = 1;
    gap_percent = 0;
    exokay_percent = 0;
    hold = 0;
    pass_beats = 0;
    spread = 0;
    reset();
  endfunction

  function void reset();
    reads.delete();
    ar_ready = 0;
    r_valid = 0;
    r_position = -1;
    r_id = '0;
    r_data = '0;
    r_check = '0;
    r_resp = '0;
    r_last = 0;
    for (int p = 0; p < 4; p++)
      partition_beats[p].delete();
  endfunction

  function bit idle();
    return reads.size() == 0 && !r_valid;
  endfunction

  // Bit flips (data bits 511:0, check bits 575:512) and responses for the
  // next uses reads of one address
  function void inject(input logic [47:0] address, input int uses,
                       input logic [575:0] flip0, input logic [575:0] flip1,
                       input logic [1:0] resp0, input logic [1:0] resp1);
    fault_t fault;
    fault.uses = uses;
    fault.flip0 = flip0;
    fault.flip1 = flip1;
    fault.resp0 = resp0;
    fault.resp1 = resp1;
    faults[address] = fault;
  endfunction

  function logic [1:0] good_resp();
    if (exokay_percent > 0 && $urandom_range(99) < exokay_percent)
      return esp_ref_pkg::RESP_EXOKAY;
    return esp_ref_pkg::RESP_OKAY;
  endfunction

  // Accepts one read address and returns the read as it will be answered
  function esp_ref_pkg::esp_read_t take_ar(input logic [8:0] id, input logic [47:0] address,
                                           input longint edge_number);
    esp_ref_pkg::esp_read_t read;
    logic [40:0] line;
    line = address[47:7];
    read.id = id;
    read.address = address;
    read.data0 = esp_ref_pkg::line_beat(line, 0);
    read.data1 = esp_ref_pkg::line_beat(line, 1);
    read.check0 = esp_ref_pkg::beat_check(read.data0);
    read.check1 = esp_ref_pkg::beat_check(read.data1);
    read.resp0 = good_resp();
    read.resp1 = good_resp();
    // The simulator may read an absent key ahead of exists() and so insert
    // it with its random initial value. Nested tests keep it out.
    if (faults.exists(address))
      if (faults[address].uses > 0) begin
        {read.check0, read.data0} = {read.check0, read.data0} ^ faults[address].flip0;
        {read.check1, read.data1} = {read.check1, read.data1} ^ faults[address].flip1;
        if (faults[address].resp0 != esp_ref_pkg::RESP_OKAY)
          read.resp0 = faults[address].resp0;
        if (faults[address].resp1 != esp_ref_pkg::RESP_OKAY)
          read.resp1 = faults[address].resp1;
        faults[address].uses--;
      end
    read.ready_edge = edge_number + longint'($urandom_range(latency_max, latency_min));
    read.beats_total = 2;
    read.beats_sent = 0;
    read.stray = 0;
    reads.push_back(read);
    return read;
  endfunction

  // A beat that answers no read, as a read lost across a reset would
  function void push_stray(input logic [8:0] id, input bit last, input longint edge_number);
    esp_ref_pkg::esp_read_t read;
    read.id = id;
    read.address = '0;
    read.data0 = esp_ref_pkg::line_beat(41'h1_5A5A_5A5A_5A, 0);
    read.data1 = read.data0;
    read.check0 = esp_ref_pkg::beat_check(read.data0);
    read.check1 = read.check0;
    read.resp0 = esp_ref_pkg::RESP_OKAY;
    read.resp1 = esp_ref_pkg::RESP_OKAY;
    read.ready_edge = edge_number;
    read.beats_total = 1;
    read.beats_sent = last ? 1 : 0;
    read.stray = 1;
    reads.push_back(read);
  endfunction

  function bit eligible(input int position, input longint edge_number);
    if (reads[position].ready_edge > edge_number)
      return 0;
    for (int i = 0; i < position; i++)
      if (reads[i].id == reads[position].id)
        return 0;
    return 1;
  endfunction

  // With spread set, a read whose partition already had two beats in the
  // last three cycles waits while another read can go, because the block
  // takes at most two beats for one partition in any four cycles
  function bit partition_busy(input int position, input longint edge_number);
    int partition;
    int recent;
    partition = int'(reads[position].id[8:7]);
    recent = 0;
    foreach (partition_beats[partition][i])
      if (partition_beats[partition][i] >= edge_number - 2)
        recent++;
    return recent >= 2;
  endfunction

  function void drive(input longint edge_number);
    int candidates[$];
    int calm[$];
    int pick;
    ar_ready = (ar_ready_percent >= 100) ? 1'b1 :
               (ar_ready_percent <= 0) ? 1'b0 : ($urandom_range(99) < ar_ready_percent);
    if (r_valid || (hold && pass_beats == 0))
      return;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      return;
    for (int i = 0; i < reads.size() && candidates.size() < interleave; i++)
      if (eligible(i, edge_number))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return;
    if (spread) begin
      foreach (candidates[i])
        if (!partition_busy(candidates[i], edge_number))
          calm.push_back(candidates[i]);
      if (calm.size() > 0)
        candidates = calm;
    end
    pick = candidates[$urandom_range(candidates.size() - 1)];
    r_position = pick;
    r_id = reads[pick].id;
    if (reads[pick].beats_sent == 0) begin
      r_data = reads[pick].data0;
      r_check = reads[pick].check0;
      r_resp = reads[pick].resp0;
    end else begin
      r_data = reads[pick].data1;
      r_check = reads[pick].check1;
      r_resp = reads[pick].resp1;
    end
    r_last = (reads[pick].beats_sent == 1);
    r_valid = 1;
  endfunction

  // The presented beat was taken. Returns 1 if it answered a real read.
  function bit take_r(input longint edge_number);
    bit real_read;
    int partition;
    partition = int'(r_id[8:7]);
    partition_beats[partition].push_back(edge_number);
    if (partition_beats[partition].size() > 2)
      void'(partition_beats[partition].pop_front());
    real_read = !reads[r_position].stray;
    if (hold && pass_beats > 0)
      pass_beats--;
    reads[r_position].beats_sent++;
    if (reads[r_position].stray || reads[r_position].beats_sent == 2)
      reads.delete(r_position);
    r_valid = 0;
    r_position = -1;
    return real_read;
  endfunction
endclass
