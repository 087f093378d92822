// March C- collar for one SRAM macro.
// Each bist_step starts one element over every address of the macro, up or
// down, with a read then a write per address for the read-write elements.
// Read data is compared one cycle after the read edge against the expected
// background, and any miscompare clears pass until bist_run falls.
module esp_bist_collar #(
  parameter int DEPTH = 256,
  parameter int AW    = 8,
  parameter int DW    = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          bist_run,
  input  logic          bist_step,
  input  logic [2:0]    bist_elem,
  output logic          bist_done,
  output logic          bist_pass,
  output logic [AW-1:0] test_addr,
  output logic          test_read,
  output logic          test_write,
  output logic [DW-1:0] test_wdata,
  input  logic [DW-1:0] test_rdata
);

  localparam logic [AW-1:0] LAST_ADDR = AW'(DEPTH - 1);

  logic          active_q;
  logic [2:0]    elem_q;
  logic [AW-1:0] addr_q;
  logic          write_phase_q;
  logic          check_q;
  logic          expect_q;
  logic          fail_q;
  logic          done_q;

  // Element decode
  logic elem_read;
  logic elem_write;
  logic elem_read_write;
  logic elem_down;
  logic read_value;
  logic write_value;

  always_comb begin
    elem_read   = 1'b0;
    elem_write  = 1'b0;
    elem_down   = 1'b0;
    read_value  = 1'b0;
    write_value = 1'b0;
    case (elem_q)
      3'd0: begin
        elem_write = 1'b1;
      end
      3'd1: begin
        elem_read   = 1'b1;
        elem_write  = 1'b1;
        write_value = 1'b1;
      end
      3'd2: begin
        elem_read  = 1'b1;
        elem_write = 1'b1;
        read_value = 1'b1;
      end
      3'd3: begin
        elem_read   = 1'b1;
        elem_write  = 1'b1;
        elem_down   = 1'b1;
        write_value = 1'b1;
      end
      3'd4: begin
        elem_read  = 1'b1;
        elem_write = 1'b1;
        elem_down  = 1'b1;
        read_value = 1'b1;
      end
      3'd5: begin
        elem_read = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign elem_read_write = elem_read & elem_write;

  // Address sequence
  logic          address_done;
  logic          last_address;
  logic [AW-1:0] next_addr;

  assign last_address = elem_down ? (addr_q == '0) : (addr_q == LAST_ADDR);
  assign address_done = ~elem_read_write | write_phase_q;
  assign next_addr    = elem_down ? addr_q - 1'b1 : addr_q + 1'b1;

  // Macro commands
  assign test_addr  = addr_q;
  assign test_read  = active_q & elem_read & ~write_phase_q;
  assign test_write = active_q & elem_write & (write_phase_q | ~elem_read);
  assign test_wdata = {DW{write_value}};

  // Compare
  logic mismatch;

  assign mismatch = |(test_rdata ^ {DW{expect_q}});

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      active_q      <= 1'b0;
      elem_q        <= 3'd0;
      addr_q        <= '0;
      write_phase_q <= 1'b0;
      check_q       <= 1'b0;
      expect_q      <= 1'b0;
      fail_q        <= 1'b0;
      done_q        <= 1'b1;
    end else begin
      check_q  <= test_read;
      expect_q <= read_value;

      if (check_q && mismatch) begin
        fail_q <= 1'b1;
      end

      if (bist_step) begin
        active_q      <= 1'b1;
        elem_q        <= bist_elem;
        addr_q        <= (bist_elem == 3'd3 || bist_elem == 3'd4) ? LAST_ADDR : '0;
        write_phase_q <= 1'b0;
        done_q        <= 1'b0;
      end else if (active_q) begin
        if (elem_read_write) begin
          write_phase_q <= ~write_phase_q;
        end
        if (address_done) begin
          addr_q <= next_addr;
          if (last_address) begin
            active_q <= 1'b0;
          end
        end
      end else if (!check_q) begin
        done_q <= 1'b1;
      end
    end
  end

  assign bist_done = done_q;
  assign bist_pass = ~fail_q;

endmodule
