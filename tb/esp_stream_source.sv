// Index stream source (AXI4-Stream with tkeep and configuration beats)
`timescale 1ns / 1ps
class esp_stream_source;
  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic user;
    logic last;
  } beat_t;

  beat_t queue[$];
  beat_t current;
  bit valid;
  int gap_percent;
  int accepted;
  longint last_accept_edge;

  function new();
    gap_percent = 0;
    reset();
  endfunction

  function void reset();
    queue.delete();
    valid = 0;
    current = '0;
    accepted = 0;
    last_accept_edge = -1;
  endfunction

  function void push(input logic [255:0] data, input logic [31:0] keep, input bit user,
                     input bit last);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.user = user;
    beat.last = last;
    queue.push_back(beat);
  endfunction

  // Configuration beat whose words outside the fields carry noise
  function void push_config(input logic [3:0] code, input logic [255:0] fields);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = $urandom();
    data[3:0] = code;
    case (code)
      esp_ref_pkg::OP_SET_BASE: data[111:64] = fields[111:64];
      esp_ref_pkg::OP_SET_ATTRIBUTES: data[43:32] = fields[43:32];
      default: ;
    endcase
    push(data, $urandom(), 1'b1, 1'b1);
  endfunction

  function bit idle();
    return !valid && queue.size() == 0;
  endfunction

  // Once raised, valid holds with its payload until the transfer
  function void drive();
    if (!valid && queue.size() > 0)
      if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        current = queue.pop_front();
        valid = 1;
      end
  endfunction

  function void take(input longint edge_number);
    valid = 0;
    accepted++;
    last_accept_edge = edge_number;
  endfunction
endclass
