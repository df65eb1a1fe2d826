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
  localparam int SELECT_COPIES = 3;
  localparam int VALUE_SLICE   = VALUE_WIDTH / SELECT_COPIES;

  logic [HEAD_CREDITS-1:0][VALUE_WIDTH-1:0]  entry_value;
  logic [HEAD_CREDITS-1:0][LENGTH_WIDTH-1:0] entry_length;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     empty;
  logic                     push;
  logic                     take;

  // Each copy of the read pointer and of the bypass select drives one slice
  // of the output multiplexer. The bypass copies are separate registers with
  // equal inputs and must not be merged in synthesis.
  (* keep *) logic [SELECT_COPIES-1:0][POINTER_WIDTH-1:0] read_pointer;
  logic [SELECT_COPIES-1:0]                          bypass;

  function automatic logic [POINTER_WIDTH-1:0] pointer_after(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(HEAD_CREDITS - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign empty     = (count == '0);
  assign available = ~empty | head_valid;

  // Bypass while empty
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : gen_slice
    (* keep *) logic bypass_copy;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bypass_copy <= 1'b1;
      end
      else begin
        bypass_copy <= (count_next == '0);
      end
    end

    assign bypass[copy] = bypass_copy;
    assign value[VALUE_SLICE*copy+:VALUE_SLICE] = bypass_copy ? head_value[VALUE_SLICE*copy+:VALUE_SLICE] : entry_value[read_pointer[copy]][VALUE_SLICE*copy+:VALUE_SLICE];
  end

  assign length = bypass[SELECT_COPIES-1] ? head_length : entry_length[read_pointer[SELECT_COPIES-1]];

  assign push = head_valid & ~(empty & pop);
  assign take = pop & ~empty;

  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(take);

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
      count         <= '0;
      head_credit   <= 1'b0;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        read_pointer[copy] <= '0;
      end
    end
    else begin
      if (push) begin
        write_pointer <= pointer_after(write_pointer);
      end
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        if (take) begin
          read_pointer[copy] <= pointer_after(read_pointer[copy]);
        end
      end
      count       <= count_next;
      head_credit <= pop;
    end
  end

  // Invariants
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    !head_valid || count < COUNT_WIDTH'(HEAD_CREDITS));

  pop_needs_head: assert property (@(posedge clk) disable iff (!reset_n)
    !pop || available);

  bypass_when_empty: assert property (@(posedge clk) disable iff (!reset_n)
    bypass == {SELECT_COPIES{empty}} && read_pointer[0] == read_pointer[SELECT_COPIES-1]);

endmodule
