// ============================================================================
// dmu_packer.sv : prefix sum, byte shifter and fixed part of a row
// ============================================================================

module dmu_packer
  import dmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  // Head buffers
  input  logic [LANES-1:0]               available,
  input  logic [LANES*VALUE_WIDTH-1:0]   head_value,
  input  logic [LANES*LENGTH_WIDTH-1:0]  head_length,
  output logic                           pop,

  // Retirement toward the input stage
  output logic                           retired,
  input  logic                           retired_last,

  // Row FIFO
  input  logic                           row_accepted,
  output logic                           row_valid,
  output logic [511:0]                   row_data,
  output logic                           row_last,
  output logic                           busy
);

  localparam int PAIR_WIDTH     = 2 * VALUE_WIDTH;
  localparam int VARIABLE_WIDTH = 4 * VALUE_WIDTH;
  localparam int RESERVE_WIDTH  = 7;
  localparam int FIFO_ROWS      = 64;
  localparam int PAIRS          = 2;
  localparam int PAIR_STAGES    = LENGTH_WIDTH;
  localparam int PAIR_COPIES    = 3;
  localparam int AREA_STAGES    = 5;
  localparam int AREA_COPIES    = 8;

  // Stage 1: heads
  logic [VALUE_WIDTH-1:0]  s1_value  [LANES];
  logic [LENGTH_WIDTH-1:0] s1_length [LANES];

  // Each copy of a shift amount drives one slice of every shifter stage, to
  // keep the fan-out of any flop near 64. The copies have equal inputs and
  // must not be merged in synthesis.
  (* keep *) logic [PAIRS-1:0][PAIR_COPIES-1:0][PAIR_STAGES-1:0] s1_pair_shift;
  logic [PAIR_WIDTH-1:0]   pair_shifted [PAIRS];

  // Stage 2: value pairs and prefix sum
  logic                    s2_valid;
  logic [PAIR_WIDTH-1:0]   s2_low;
  logic [PAIR_WIDTH-1:0]   s2_high;
  logic [LENGTH_WIDTH-1:0] s2_length [LANES];
  (* keep *) logic [AREA_COPIES-1:0][AREA_STAGES-1:0] s2_position2;
  logic [5:0]              s2_position3;
  logic                    s2_last;

  // Stage 3: packed row
  logic [31:0]             row_number;
  logic [VARIABLE_WIDTH-1:0] variable_area;

  // Space in the FIFO
  logic [RESERVE_WIDTH-1:0] reserved;
  logic [RESERVE_WIDTH-1:0] reserved_next;
  logic                     room;
  logic                     accepted;

  // Pop decision
  // The count reserves a FIFO row at the pop, so the pipeline behind it never stalls.
  assign pop = (&available) & room;

  assign reserved_next = reserved + RESERVE_WIDTH'(pop) - RESERVE_WIDTH'(accepted);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
      room     <= 1'b1;
      accepted <= 1'b0;
    end
    else begin
      reserved <= reserved_next;
      room     <= (reserved_next < RESERVE_WIDTH'(FIFO_ROWS));
      accepted <= row_accepted;
    end
  end

  assign busy = (reserved != '0);

  // Stage 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retired <= 1'b0;
    end
    else begin
      retired <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s1_value[lane]  <= head_value[VALUE_WIDTH*lane+:VALUE_WIDTH];
      s1_length[lane] <= head_length[LENGTH_WIDTH*lane+:LENGTH_WIDTH];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int copy = 0; copy < PAIR_COPIES; copy++) begin
        s1_pair_shift[pair][copy] <= head_length[LENGTH_WIDTH*2*pair+:LENGTH_WIDTH];
      end
    end
  end

  // Pair shifters
  // A value pair is the first value of the pair with the second shifted past
  // it. The shift runs by stages of 8, 16, 32 and 64 bits.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    for (genvar stage = 0; stage < PAIR_STAGES; stage++) begin : gen_stage
      localparam int STEP = 8 << stage;
      localparam int USED = (VALUE_WIDTH + 2 * STEP - 8 < PAIR_WIDTH) ? VALUE_WIDTH + 2 * STEP - 8 : PAIR_WIDTH;

      logic [PAIR_WIDTH-1:0] source;
      logic [PAIR_WIDTH-1:0] shifted;
      logic [PAIR_WIDTH-1:0] result;

      if (stage == 0) begin : gen_first
        assign source = PAIR_WIDTH'(s1_value[2*pair+1]);
      end
      else begin : gen_next
        assign source = gen_stage[stage-1].result;
      end

      assign shifted = source << STEP;

      for (genvar j = 0; j < PAIR_WIDTH; j++) begin : gen_bit
        localparam int COPY = (j < USED) ? j * PAIR_COPIES / USED : 0;
        assign result[j] = s1_pair_shift[pair][COPY][stage] ? shifted[j] : source[j];
      end
    end

    assign pair_shifted[pair] = gen_stage[PAIR_STAGES-1].result;
  end

  // Stage 2
  // The prefix sum is formed here beside the first shifter half, which needs
  // only single lengths, to keep the adders off the head buffer multiplexers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= retired;
    end
  end

  always_ff @(posedge clk) begin
    s2_low       <= PAIR_WIDTH'(s1_value[0]) | pair_shifted[0];
    s2_high      <= PAIR_WIDTH'(s1_value[2]) | pair_shifted[1];
    s2_length    <= s1_length;
    s2_position3 <= 6'(s1_length[0]) + 6'(s1_length[1]) + 6'(s1_length[2]);
    s2_last      <= retired_last;
    for (int copy = 0; copy < AREA_COPIES; copy++) begin
      s2_position2[copy] <= 5'(s1_length[0]) + 5'(s1_length[1]);
    end
  end

  // Stage 3
  // The high pair moves past the low pair by stages of 8 to 128 bits.
  for (genvar stage = 0; stage < AREA_STAGES; stage++) begin : gen_area_stage
    localparam int STEP = 8 << stage;
    localparam int USED = (PAIR_WIDTH + 2 * STEP - 8 < VARIABLE_WIDTH) ? PAIR_WIDTH + 2 * STEP - 8 : VARIABLE_WIDTH;

    logic [VARIABLE_WIDTH-1:0] source;
    logic [VARIABLE_WIDTH-1:0] shifted;
    logic [VARIABLE_WIDTH-1:0] result;

    if (stage == 0) begin : gen_first
      assign source = VARIABLE_WIDTH'(s2_high);
    end
    else begin : gen_next
      assign source = gen_area_stage[stage-1].result;
    end

    assign shifted = source << STEP;

    for (genvar j = 0; j < VARIABLE_WIDTH; j++) begin : gen_bit
      localparam int COPY = (j < USED) ? j * AREA_COPIES / USED : 0;
      assign result[j] = s2_position2[COPY][stage] ? shifted[j] : source[j];
    end
  end

  assign variable_area = VARIABLE_WIDTH'(s2_low) | gen_area_stage[AREA_STAGES-1].result;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid  <= 1'b0;
      row_last   <= 1'b0;
      row_number <= '0;
    end
    else begin
      row_valid <= s2_valid;
      if (s2_valid) begin
        row_last   <= s2_last;
        row_number <= s2_last ? '0 : row_number + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_data[31:0]    <= row_number;
    row_data[39:32]   <= 8'd16;
    row_data[47:40]   <= 8'(s2_length[0]);
    row_data[55:48]   <= 8'd16 + 8'(s2_length[0]);
    row_data[63:56]   <= 8'(s2_length[1]);
    row_data[71:64]   <= 8'd16 + 8'(s2_position2[0]);
    row_data[79:72]   <= 8'(s2_length[2]);
    row_data[87:80]   <= 8'd16 + 8'(s2_position3);
    row_data[95:88]   <= 8'(s2_length[3]);
    row_data[127:96]  <= '0;
    row_data[511:128] <= variable_area;
  end

  // Invariants
  reserve_bound: assert property (@(posedge clk) disable iff (!reset_n)
    reserved <= RESERVE_WIDTH'(FIFO_ROWS));

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_check
    value_zero_past_length: assert property (@(posedge clk) disable iff (!reset_n)
      !pop || (head_value[VALUE_WIDTH*lane+:VALUE_WIDTH]
               >> {head_length[LENGTH_WIDTH*lane+:LENGTH_WIDTH], 3'b000}) == '0);
    length_bound: assert property (@(posedge clk) disable iff (!reset_n)
      !pop || head_length[LENGTH_WIDTH*lane+:LENGTH_WIDTH] <= LENGTH_WIDTH'(VALUE_BYTES));
  end

endmodule
