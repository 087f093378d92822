// Order queue of the staging partition.
// Every lookup pushes its slot in arrival order and every row delivery pops
// one. The head is kept in its own register, refilled from the entry after it,
// so that the read path sees the head slot straight from a flop.
module esp_stage_order #(
  parameter int SLOTS = 128
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [6:0] push_slot,
  input  logic       pop,
  output logic       head_valid,
  output logic [6:0] head_slot,
  output logic       full
);

  localparam int PW = $clog2(SLOTS + 1);

  logic [6:0]    entry_q [SLOTS];
  logic [6:0]    write_ptr_q;
  logic [6:0]    read_next_q;
  logic [PW-1:0] count_q;
  logic [6:0]    head_q;

  function automatic logic [6:0] advance(input logic [6:0] pointer);
    return (32'(pointer) == SLOTS - 1) ? 7'd0 : pointer + 7'd1;
  endfunction

  // Storage
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_ptr_q == 7'(entry)) begin
        entry_q[entry] <= push_slot;
      end
    end
  end

  // Pointers and count. Push arrives late from the lookup's decision, so the
  // count plus and minus one are formed from the register alone and push only
  // selects between them.
  logic [PW-1:0] count_up;
  logic [PW-1:0] count_down;

  assign count_up   = count_q + PW'(1);
  assign count_down = count_q - PW'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 7'd0;
      read_next_q <= 7'd1;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= advance(write_ptr_q);
      end
      if (pop) begin
        read_next_q <= advance(read_next_q);
      end
      if (push && !pop) begin
        count_q <= count_up;
      end else if (pop && !push) begin
        count_q <= count_down;
      end
    end
  end

  // Head register, loaded from the push when the queue runs empty
  logic head_from_push;

  assign head_from_push = pop ? (count_q < PW'(2)) : (count_q == '0);

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_q <= push_slot;
    end else if (pop) begin
      head_q <= entry_q[read_next_q];
    end
  end

  assign head_valid = (count_q != '0);
  assign head_slot  = head_q;
  assign full       = (32'(count_q) == SLOTS);

endmodule
