// ============================================================================
// dmu_lane_queue.sv : one lane's miss queue inside a bank
// ============================================================================

module dmu_lane_queue #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 14
) (
  input  logic                            clk,
  input  logic                            reset_n,

  // ---- Push -------------------------------------------------------------
  input  logic                            push_valid,
  input  logic [WIDTH-1:0]                push_data,

  // ---- Head -------------------------------------------------------------
  input  logic                            pop,
  output logic [WIDTH-1:0]                head_data,
  output logic                            not_empty,
  output logic                            queue_full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // ==========================================================================
  // Storage and pointers
  // ==========================================================================

  logic [DEPTH-1:0][WIDTH-1:0]    storage;
  logic [POINTER_WIDTH-1:0]       read_pointer;
  logic [POINTER_WIDTH-1:0]       write_pointer;

  // The top bit of the occupancy count is the full flag (8 or more of 12), kept as
  // its own register so that the revision B1 arbiter change can tap one flop.
  logic [COUNT_WIDTH-2:0]         occupancy_low;
  logic [COUNT_WIDTH-1:0]         occupancy;
  logic [COUNT_WIDTH-1:0]         occupancy_up;
  logic [COUNT_WIDTH-1:0]         occupancy_down;
  logic [COUNT_WIDTH-1:0]         occupancy_next;
  logic                           not_empty_next;

  assign occupancy      = {queue_full, occupancy_low};
  assign occupancy_up   = occupancy + 1'b1;
  assign occupancy_down = occupancy - 1'b1;

  // The grant arrives late in the cycle, so it only selects among precomputed values.
  always_comb begin
    case ({push_valid, pop})
      2'b10   : occupancy_next = occupancy_up;
      2'b01   : occupancy_next = occupancy_down;
      default : occupancy_next = occupancy;
    endcase
  end

  assign not_empty_next = push_valid || (pop ? occupancy > COUNT_WIDTH'(1) : not_empty);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_full    <= 1'b0;
      occupancy_low <= '0;
      not_empty     <= 1'b0;
    end
    else begin
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push_valid) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      {queue_full, occupancy_low} <= occupancy_next;
      not_empty                   <= not_empty_next;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head_data = storage[i];
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      no_overflow : assert (!(push_valid && !pop && occupancy == COUNT_WIDTH'(DEPTH)));
      pop_only_when_ready : assert (!pop || not_empty);
      full_flag_threshold : assert (queue_full == (int'(occupancy) >= dmu_pkg::QUEUE_FULL));
    end
  end

endmodule
