// ============================================================================
// dmu_reorder_buffer.sv : row-order slots for hits and bank responses
// ============================================================================

module dmu_reorder_buffer
  import dmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  // ---- Lookup result ----------------------------------------------------
  input  logic                               lookup_valid,
  input  logic                               lookup_hit,
  input  logic [SLOT_WIDTH-1:0]              lookup_slot,
  input  logic [INDEX_WIDTH-1:0]             lookup_index,
  input  logic [VALUE_WIDTH-1:0]             lookup_value,
  input  logic [LENGTH_WIDTH-1:0]            lookup_length,

  // ---- Returns from the banks -------------------------------------------
  input  logic [LANES-1:0]                   return_valid,
  input  logic [LANES-1:0][SLOT_WIDTH-1:0]   return_slot,
  input  logic [LANES-1:0][VALUE_WIDTH-1:0]  return_value,
  input  logic [LANES-1:0][LENGTH_WIDTH-1:0] return_length,

  // ---- Index of a waiting slot ------------------------------------------
  input  logic [SLOT_WIDTH-1:0]              index_read_slot,
  output logic [INDEX_WIDTH-1:0]             index_read_value,

  // ---- Head -------------------------------------------------------------
  input  logic                               head_credit,
  output logic                               head_valid,
  output logic [VALUE_WIDTH-1:0]             head_value,
  output logic [LENGTH_WIDTH-1:0]            head_length,
  output logic                               slot_waiting_any
);

  localparam int HEAD_CREDIT_WIDTH = $clog2(HEAD_CREDITS + 1);

  // ==========================================================================
  // Slot storage
  // ==========================================================================

  logic [ROB_DEPTH-1:0]                   slot_complete;
  logic [ROB_DEPTH-1:0]                   slot_waiting;
  logic [ROB_DEPTH-1:0][VALUE_WIDTH-1:0]  slot_value;
  logic [ROB_DEPTH-1:0][LENGTH_WIDTH-1:0] slot_length;
  logic [ROB_DEPTH-1:0][INDEX_WIDTH-1:0]  slot_index;

  // ==========================================================================
  // Write select
  // ==========================================================================

  logic [ROB_DEPTH-1:0]                   hit_select;
  logic [ROB_DEPTH-1:0]                   miss_select;
  logic [ROB_DEPTH-1:0][LANES-1:0]        return_select;
  logic [ROB_DEPTH-1:0]                   value_write;
  logic [ROB_DEPTH-1:0][VALUE_WIDTH-1:0]  write_value;
  logic [ROB_DEPTH-1:0][LENGTH_WIDTH-1:0] write_length;

  // One hit and up to four responses land in different slots, so an AND-OR merge suffices.
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_slot
    logic                         slot_hit;
    logic [LANES-1:0]             slot_return;
    logic [VALUE_WIDTH-1:0]       slot_write_value;
    logic [LENGTH_WIDTH-1:0]      slot_write_length;

    assign slot_hit = lookup_valid && lookup_hit && lookup_slot == SLOT_WIDTH'(i);

    always_comb begin
      slot_write_value  = {VALUE_WIDTH{slot_hit}} & lookup_value;
      slot_write_length = {LENGTH_WIDTH{slot_hit}} & lookup_length;
      for (int b = 0; b < LANES; b++) begin
        slot_return[b]    = return_valid[b] && return_slot[b] == SLOT_WIDTH'(i);
        slot_write_value  = slot_write_value  | ({VALUE_WIDTH{slot_return[b]}} & return_value[b]);
        slot_write_length = slot_write_length | ({LENGTH_WIDTH{slot_return[b]}} & return_length[b]);
      end
    end

    assign hit_select[i]    = slot_hit;
    assign miss_select[i]   = lookup_valid && !lookup_hit && lookup_slot == SLOT_WIDTH'(i);
    assign return_select[i] = slot_return;
    assign value_write[i]   = hit_select[i] || slot_return != '0;
    assign write_value[i]   = slot_write_value;
    assign write_length[i]  = slot_write_length;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROB_DEPTH; i++) begin
      if (value_write[i]) begin
        slot_value[i]  <= write_value[i];
        slot_length[i] <= write_length[i];
      end
      if (miss_select[i]) begin
        slot_index[i] <= lookup_index;
      end
    end
  end

  // ==========================================================================
  // Head pop
  // ==========================================================================

  logic [ROB_DEPTH-1:0]                   head_pointer;
  logic [ROB_DEPTH-1:0]                   pop_select;
  logic [HEAD_CREDIT_WIDTH-1:0]           head_credit_count;
  logic                                   head_complete;
  logic                                   pop;
  logic [VALUE_WIDTH-1:0]                 pop_value;
  logic [LENGTH_WIDTH-1:0]                pop_length;

  // A credit arriving this cycle is spent at once, so three credits cover the loop through the top.
  assign head_complete = (head_pointer & slot_complete) != '0;
  assign pop           = head_complete && (head_credit_count != '0 || head_credit);
  assign pop_select    = head_pointer & {ROB_DEPTH{pop}};

  always_comb begin
    pop_value  = '0;
    pop_length = '0;
    for (int i = 0; i < ROB_DEPTH; i++) begin
      pop_value  = pop_value  | ({VALUE_WIDTH{head_pointer[i]}}  & slot_value[i]);
      pop_length = pop_length | ({LENGTH_WIDTH{head_pointer[i]}} & slot_length[i]);
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_complete <= '0;
      slot_waiting  <= '0;
    end
    else begin
      for (int i = 0; i < ROB_DEPTH; i++) begin
        if (value_write[i]) begin
          slot_complete[i] <= 1'b1;
        end
        else if (pop_select[i]) begin
          slot_complete[i] <= 1'b0;
        end
        if (miss_select[i]) begin
          slot_waiting[i] <= 1'b1;
        end
        else if (return_select[i] != '0) begin
          slot_waiting[i] <= 1'b0;
        end
      end
    end
  end

  // Head pointer and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_pointer      <= ROB_DEPTH'(1);
      head_credit_count <= HEAD_CREDIT_WIDTH'(HEAD_CREDITS);
    end
    else begin
      if (pop) begin
        head_pointer <= {head_pointer[ROB_DEPTH-2:0], head_pointer[ROB_DEPTH-1]};
      end
      head_credit_count <= head_credit_count + HEAD_CREDIT_WIDTH'(head_credit) - HEAD_CREDIT_WIDTH'(pop);
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end
    else begin
      head_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_value  <= pop_value;
      head_length <= pop_length;
    end
  end

  // ==========================================================================
  // Index read for fills
  // ==========================================================================

  always_comb begin
    index_read_value = '0;
    for (int i = 0; i < ROB_DEPTH; i++) begin
      if (index_read_slot == SLOT_WIDTH'(i)) begin
        index_read_value = slot_index[i];
      end
    end
  end

  assign slot_waiting_any = slot_waiting != '0;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_slot_check
    always_ff @(posedge clk) begin
      if (reset_n) begin
        response_on_waiting_slot : assert (return_select[i] == '0 || slot_waiting[i]);
        one_response_per_slot : assert ((return_select[i] & (return_select[i] - LANES'(1))) == '0);
        lookup_on_free_slot : assert (!(hit_select[i] || miss_select[i]) || !(slot_waiting[i] || slot_complete[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      slot_in_range : assert (!lookup_valid || int'(lookup_slot) < ROB_DEPTH);
      head_credit_bound : assert (!(head_credit && !pop && head_credit_count == HEAD_CREDIT_WIDTH'(HEAD_CREDITS)));
    end
  end

endmodule
