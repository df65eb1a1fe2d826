// ============================================================================
// dmu_head_buffer.sv : reorder heads of one lane, filled under credits
// ============================================================================

module dmu_head_buffer
  import dmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Heads pushed by the lane
  input  logic                    head_valid,
  input  logic [VALUE_WIDTH-1:0]  head_value,
  input  logic [LENGTH_WIDTH-1:0] head_length,
  output logic                    head_credit,

  // Packer side
  input  logic                    pop,
  output logic                    available,
  output logic [VALUE_WIDTH-1:0]  value,
  output logic [LENGTH_WIDTH-1:0] length
);

  localparam int POINTER_WIDTH = $clog2(HEAD_CREDITS);
  localparam int COUNT_WIDTH   = $clog2(HEAD_CREDITS + 1);

  logic [VALUE_WIDTH-1:0]  entry_value  [HEAD_CREDITS];
  logic [LENGTH_WIDTH-1:0] entry_length [HEAD_CREDITS];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     empty;
  logic                     push;
  logic                     take;

  function automatic logic [POINTER_WIDTH-1:0] pointer_after(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(HEAD_CREDITS - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign empty     = (count == '0);
  assign available = ~empty | head_valid;

  // Bypass while empty
  assign value  = empty ? head_value  : entry_value[read_pointer];
  assign length = empty ? head_length : entry_length[read_pointer];

  assign push = head_valid & ~(empty & pop);
  assign take = pop & ~empty;

  // Entries
  // Every arriving head is written at the write pointer, whether or not it is
  // bypassed, so the wide enables do not wait for the pop decision.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      entry_value[write_pointer]  <= head_value;
      entry_length[write_pointer] <= head_length;
    end
  end

  // Pointers and credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_credit   <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= pointer_after(write_pointer);
      end
      if (take) begin
        read_pointer <= pointer_after(read_pointer);
      end
      count       <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(take);
      head_credit <= pop;
    end
  end

  // Invariants
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    !head_valid || count < COUNT_WIDTH'(HEAD_CREDITS));

  pop_needs_head: assert property (@(posedge clk) disable iff (!reset_n)
    !pop || available);

endmodule
