// ============================================================================
// dmu_miss_fifo.sv : pending misses waiting for a bank credit
// ============================================================================

module dmu_miss_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 16
) (
  input  logic                            clk,
  input  logic                            reset_n,

  // ---- Push -------------------------------------------------------------
  input  logic                            push_valid,
  input  logic [WIDTH-1:0]                push_data,

  // ---- Head -------------------------------------------------------------
  output logic                            head_valid,
  output logic [WIDTH-1:0]                head_data,
  input  logic                            pop,
  output logic                            not_empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // ==========================================================================
  // Storage and pointers
  // ==========================================================================

  logic [DEPTH-1:0][WIDTH-1:0]    storage;
  logic [POINTER_WIDTH-1:0]       read_pointer;
  logic [POINTER_WIDTH-1:0]       write_pointer;
  logic [COUNT_WIDTH-1:0]         count;

  // ==========================================================================
  // Head with bypass
  // ==========================================================================

  // A miss pushed into an empty FIFO is offered at once to save a cycle on the miss path.
  logic                           bypass;
  logic                           store;
  logic                           advance;
  logic [WIDTH-1:0]               stored_head;

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        stored_head = storage[i];
      end
    end
  end

  assign bypass     = !not_empty;
  assign head_valid = not_empty || push_valid;
  assign head_data  = bypass ? push_data : stored_head;
  assign store      = push_valid && !(bypass && pop);
  assign advance    = pop && not_empty;

  // ==========================================================================
  // Pointer and count update
  // ==========================================================================

  logic [COUNT_WIDTH-1:0]         count_next;
  logic                           not_empty_next;

  always_comb begin
    case ({store, advance})
      2'b10   : count_next = count + 1'b1;
      2'b01   : count_next = count - 1'b1;
      default : count_next = count;
    endcase
  end

  assign not_empty_next = store || (advance ? count > COUNT_WIDTH'(1) : not_empty);

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
    end
    else begin
      if (advance) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (store) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      count     <= count_next;
      not_empty <= not_empty_next;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      no_overflow : assert (!(store && !advance && count == COUNT_WIDTH'(DEPTH)));
      empty_flag : assert (not_empty == (count != '0));
    end
  end

endmodule
