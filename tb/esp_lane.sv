// Pooling lane with row requests, data beats and retire tokens
`timescale 1ns / 1ps
class esp_lane;
  typedef struct {
    int slot;
    int fill;
    longint due_edge;
    bit stray;
  } retire_t;

  // Controls
  bit request_enable;
  int request_percent;
  int extra_requests;
  int data_ready_percent;
  int retire_delay_min;
  int retire_delay_max;
  bit retire_hold;

  // Sizes of the coming batches, whose rows are kept until the whole batch
  // has been delivered
  int batches[$];

  // Requests
  bit req_valid;
  int requests_accepted;
  longint request_edges[$];
  int request_pending[$];
  bit last_row_clean;

  // Data
  bit data_ready;
  int beat;
  int rows_delivered;
  longint beat_appear_edge;
  bit beat_seen;

  // Retires
  retire_t retire_queue[$];
  retire_t held[$];
  bit retire_valid;
  retire_t retire_current;
  int unretired;

  function new();
    request_enable = 1;
    request_percent = 100;
    extra_requests = 0;
    data_ready_percent = 100;
    retire_delay_min = 1;
    retire_delay_max = 4;
    retire_hold = 0;
    reset();
  endfunction

  function void reset();
    req_valid = 0;
    requests_accepted = 0;
    request_edges.delete();
    request_pending.delete();
    last_row_clean = 0;
    data_ready = 0;
    beat = 0;
    rows_delivered = 0;
    beat_seen = 0;
    beat_appear_edge = -1;
    retire_queue.delete();
    held.delete();
    retire_valid = 0;
    unretired = 0;
    extra_requests = 0;
    batches.delete();
  endfunction

  function bit idle();
    return requests_accepted == rows_delivered && !req_valid && beat == 0 &&
           retire_queue.size() == 0 && held.size() == 0 && !retire_valid && unretired == 0 &&
           batches.size() == 0;
  endfunction

  // rows_known counts the rows that indices have sent to this lane since reset
  function void drive(input longint edge_number, input int rows_known);
    int pending;
    pending = requests_accepted - rows_delivered;
    if (!req_valid && request_enable && pending < 4 &&
        requests_accepted < rows_known + extra_requests)
      if (request_percent >= 100 || $urandom_range(99) < request_percent)
        req_valid = 1;

    data_ready = (data_ready_percent >= 100) ? 1'b1 :
                 (data_ready_percent <= 0) ? 1'b0 : ($urandom_range(99) < data_ready_percent);

    if (!retire_valid && retire_queue.size() > 0 && retire_queue[0].due_edge <= edge_number) begin
      retire_current = retire_queue.pop_front();
      retire_valid = 1;
    end
  endfunction

  function void take_request(input longint edge_number);
    req_valid = 0;
    request_pending.push_back(requests_accepted - rows_delivered);
    requests_accepted++;
    request_edges.push_back(edge_number);
  endfunction

  // A delivered row is retired after a delay, or kept while retire_hold is
  // set or its batch is incomplete
  function void row_done(input int slot, input int fill, input longint edge_number);
    retire_t retire;
    rows_delivered++;
    unretired++;
    void'(request_edges.pop_front());
    if (request_pending.size() > 0)
      void'(request_pending.pop_front());
    retire.slot = slot;
    retire.fill = fill;
    retire.stray = 0;
    retire.due_edge = edge_number + longint'($urandom_range(retire_delay_max, retire_delay_min));
    if (batches.size() > 0) begin
      held.push_back(retire);
      if (held.size() >= batches[0]) begin
        void'(batches.pop_front());
        release_held(edge_number);
      end
    end else if (retire_hold)
      held.push_back(retire);
    else
      retire_queue.push_back(retire);
  endfunction

  function void release_held(input longint edge_number);
    while (held.size() > 0) begin
      retire_t retire;
      retire = held.pop_front();
      retire.due_edge = edge_number;
      retire_queue.push_back(retire);
    end
  endfunction

  function void release_oldest(input longint edge_number);
    retire_t retire;
    if (held.size() == 0)
      return;
    retire = held.pop_front();
    retire.due_edge = edge_number;
    retire_queue.push_back(retire);
  endfunction

  // A retire for a slot that holds no delivered row
  function void push_stray_retire(input int slot, input longint edge_number);
    retire_t retire;
    retire.slot = slot;
    retire.fill = -1;
    retire.stray = 1;
    retire.due_edge = edge_number;
    retire_queue.push_back(retire);
  endfunction

  function void take_retire();
    retire_valid = 0;
    if (!retire_current.stray)
      unretired--;
  endfunction
endclass
