// ============================================================================
// dmu_lane.sv : lookup, miss tracking and reorder for one column
// ============================================================================

module dmu_lane
  import dmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  // ---- Lane input -------------------------------------------------------
  input  logic                               lane_valid,
  input  logic [INDEX_WIDTH-1:0]             lane_code,
  input  logic [SLOT_WIDTH-1:0]              lane_slot,
  input  logic [INDEX_WIDTH-1:0]             lane_base,

  // ---- Lane output ------------------------------------------------------
  output logic                               head_valid,
  output logic [VALUE_WIDTH-1:0]             head_value,
  output logic [LENGTH_WIDTH-1:0]            head_length,
  input  logic                               head_credit,

  // ---- Miss requests ----------------------------------------------------
  output logic                               request_valid,
  output logic [1:0]                         request_bank,
  output logic [ENTRY_WIDTH-1:0]             request_entry,
  output logic [SLOT_WIDTH-1:0]              request_slot,
  input  logic [LANES-1:0]                   request_credit,

  // ---- Returns from the banks -------------------------------------------
  input  logic [LANES-1:0]                   return_valid,
  input  logic [LANES-1:0][SLOT_WIDTH-1:0]   return_slot,
  input  logic [LANES-1:0][VALUE_WIDTH-1:0]  return_value,
  input  logic [LANES-1:0][LENGTH_WIDTH-1:0] return_length,

  // ---- Cache control and status -----------------------------------------
  input  logic                               cache_clear,
  output logic                               fill_pending,
  output logic                               miss_event
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int MISS_WIDTH   = 2 + ENTRY_WIDTH + SLOT_WIDTH;

  // ==========================================================================
  // Index adder
  // ==========================================================================

  logic [INDEX_WIDTH-1:0] lookup_index;

  assign lookup_index = lane_code + lane_base;

  // ==========================================================================
  // Cache
  // ==========================================================================

  logic                           result_valid;
  logic                           result_hit;
  logic [INDEX_WIDTH-1:0]         result_index;
  logic [SLOT_WIDTH-1:0]          result_slot;
  logic [VALUE_WIDTH-1:0]         result_value;
  logic [LENGTH_WIDTH-1:0]        result_length;
  logic                           fill_valid;
  logic [INDEX_WIDTH-1:0]         fill_index;
  logic [VALUE_WIDTH-1:0]         fill_value;
  logic [LENGTH_WIDTH-1:0]        fill_length;
  logic                           fill_busy;

  dmu_cache u_cache (
    .clk           (clk),
    .reset_n       (reset_n),
    .lookup_valid  (lane_valid),
    .lookup_index  (lookup_index),
    .lookup_slot   (lane_slot),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_index  (result_index),
    .result_slot   (result_slot),
    .result_value  (result_value),
    .result_length (result_length),
    .fill_valid    (fill_valid),
    .fill_index    (fill_index),
    .fill_value    (fill_value),
    .fill_length   (fill_length),
    .clear         (cache_clear),
    .fill_busy     (fill_busy)
  );

  // ==========================================================================
  // Fill selection
  // ==========================================================================

  // Lowest bank fills
  logic [LANES-1:0]               fill_select;
  logic [SLOT_WIDTH-1:0]          fill_slot;

  assign fill_select = return_valid & ~(return_valid - LANES'(1));
  assign fill_valid  = |return_valid;

  always_comb begin
    fill_slot   = '0;
    fill_value  = '0;
    fill_length = '0;
    for (int b = 0; b < LANES; b++) begin
      fill_slot   = fill_slot   | ({SLOT_WIDTH{fill_select[b]}}   & return_slot[b]);
      fill_value  = fill_value  | ({VALUE_WIDTH{fill_select[b]}}  & return_value[b]);
      fill_length = fill_length | ({LENGTH_WIDTH{fill_select[b]}} & return_length[b]);
    end
  end

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  logic                           slot_waiting_any;

  dmu_reorder_buffer u_reorder_buffer (
    .clk              (clk),
    .reset_n          (reset_n),
    .lookup_valid     (result_valid),
    .lookup_hit       (result_hit),
    .lookup_slot      (result_slot),
    .lookup_index     (result_index),
    .lookup_value     (result_value),
    .lookup_length    (result_length),
    .return_valid     (return_valid),
    .return_slot      (return_slot),
    .return_value     (return_value),
    .return_length    (return_length),
    .index_read_slot  (fill_slot),
    .index_read_value (fill_index),
    .head_credit      (head_credit),
    .head_valid       (head_valid),
    .head_value       (head_value),
    .head_length      (head_length),
    .slot_waiting_any (slot_waiting_any)
  );

  // ==========================================================================
  // Pending misses
  // ==========================================================================

  logic                           miss_push;
  logic [MISS_WIDTH-1:0]          miss_push_data;
  logic                           miss_head_valid;
  logic [MISS_WIDTH-1:0]          miss_head_data;
  logic                           miss_not_empty;
  logic                           request_take;

  assign miss_push      = result_valid & ~result_hit;
  assign miss_push_data = {result_slot, result_index};

  dmu_miss_fifo #(
    .DEPTH (ROB_DEPTH),
    .WIDTH (MISS_WIDTH)
  ) u_miss_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .push_valid (miss_push),
    .push_data  (miss_push_data),
    .head_valid (miss_head_valid),
    .head_data  (miss_head_data),
    .pop        (request_take),
    .not_empty  (miss_not_empty)
  );

  // ==========================================================================
  // Queue credits and request register
  // ==========================================================================

  logic [1:0]                         head_bank;
  logic [ENTRY_WIDTH-1:0]             head_entry;
  logic [SLOT_WIDTH-1:0]              head_slot;
  logic [LANES-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [LANES-1:0][CREDIT_WIDTH-1:0] credit_kept;
  logic [LANES-1:0][CREDIT_WIDTH-1:0] credit_spent;
  logic [LANES-1:0][CREDIT_WIDTH-1:0] credit_next;
  logic [LANES-1:0]                   credit_available;
  logic [LANES-1:0]                   credit_take;

  assign head_bank  = miss_head_data[1:0];
  assign head_entry = miss_head_data[INDEX_WIDTH-1:2];
  assign head_slot  = miss_head_data[MISS_WIDTH-1:INDEX_WIDTH];

  // A miss leaves only with a credit of its bank, so the crossbar needs no ready.
  assign request_take = miss_head_valid & credit_available[head_bank];

  // The take decision comes late, so it selects between two precomputed counts.
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      credit_take[b]  = request_take && head_bank == 2'(b);
      credit_kept[b]  = credit_count[b] + CREDIT_WIDTH'(request_credit[b]);
      credit_spent[b] = credit_kept[b] - 1'b1;
      credit_next[b]  = credit_take[b] ? credit_spent[b] : credit_kept[b];
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < LANES; b++) begin
        credit_count[b]     <= CREDIT_WIDTH'(QUEUE_DEPTH);
        credit_available[b] <= 1'b1;
      end
    end
    else begin
      for (int b = 0; b < LANES; b++) begin
        credit_count[b]     <= credit_next[b];
        credit_available[b] <= credit_next[b] != '0;
      end
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= request_take;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_bank  <= head_bank;
      request_entry <= head_entry;
      request_slot  <= head_slot;
    end
  end

  // ==========================================================================
  // Status registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_event   <= 1'b0;
      fill_pending <= 1'b0;
    end
    else begin
      miss_event   <= miss_push;
      fill_pending <= fill_busy | fill_valid | miss_push | miss_not_empty | slot_waiting_any;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  for (genvar b = 0; b < LANES; b++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (reset_n) begin
        credit_within_queue_depth : assert (!(request_credit[b] && !credit_take[b]
                                              && credit_count[b] == CREDIT_WIDTH'(QUEUE_DEPTH)));
      end
    end
  end

endmodule
