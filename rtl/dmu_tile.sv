// ============================================================================
// dmu_tile.sv : hardened partition holding one lane and one bank
// ============================================================================

module dmu_tile
  import dmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // ---- Scan -------------------------------------------------------------
  // The scan ports are connected by scan insertion, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]     scan_out,

  // ---- Lane input -------------------------------------------------------
  input  logic [INDEX_WIDTH-1:0]          lane_base,
  input  logic                            lane_in_valid,
  // Only the low twelve bits of a code reach the index adder.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CODE_WIDTH-1:0]           lane_in_code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOT_WIDTH-1:0]           lane_in_slot,

  // ---- Lane output ------------------------------------------------------
  output logic                            head_valid,
  output logic [VALUE_WIDTH-1:0]          head_value,
  output logic [LENGTH_WIDTH-1:0]         head_length,
  input  logic                            head_credit,

  // ---- Miss requests ----------------------------------------------------
  output logic                            request_valid,
  output logic [1:0]                      request_bank,
  output logic [ENTRY_WIDTH-1:0]          request_entry,
  output logic [SLOT_WIDTH-1:0]           request_slot,
  input  logic [LANES-1:0]                request_credit,

  // ---- Bank queues ------------------------------------------------------
  input  logic [LANES-1:0]                queue_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0]    queue_entry,
  input  logic [LANES*SLOT_WIDTH-1:0]     queue_slot,
  output logic [LANES-1:0]                queue_credit,

  // ---- Bank responses ---------------------------------------------------
  output logic                            response_valid,
  output logic [1:0]                      response_lane,
  output logic [SLOT_WIDTH-1:0]           response_slot,
  output logic [VALUE_WIDTH-1:0]          response_value,
  output logic [LENGTH_WIDTH-1:0]         response_length,

  // ---- Returns to the lane ----------------------------------------------
  input  logic [LANES-1:0]                return_valid,
  input  logic [LANES*SLOT_WIDTH-1:0]     return_slot,
  input  logic [LANES*VALUE_WIDTH-1:0]    return_value,
  input  logic [LANES*LENGTH_WIDTH-1:0]   return_length,

  // ---- Dictionary load --------------------------------------------------
  input  logic                            cache_clear,
  input  logic                            table_write_valid,
  input  logic                            table_write_heap,
  input  logic [8:0]                      table_write_address,
  input  logic [127:0]                    table_write_data,

  // ---- Status -----------------------------------------------------------
  output logic                            fill_pending,
  output logic                            miss_event
);

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Valid and credit flags
  logic                                   lane_valid_q;
  logic                                   head_credit_q;
  logic [LANES-1:0]                       request_credit_q;
  logic [LANES-1:0]                       queue_valid_q;
  logic [LANES-1:0]                       return_valid_q;
  logic                                   cache_clear_q;
  logic                                   table_write_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q        <= 1'b0;
      head_credit_q       <= 1'b0;
      request_credit_q    <= '0;
      queue_valid_q       <= '0;
      return_valid_q      <= '0;
      cache_clear_q       <= 1'b0;
      table_write_valid_q <= 1'b0;
    end
    else begin
      lane_valid_q        <= lane_in_valid;
      head_credit_q       <= head_credit;
      request_credit_q    <= request_credit;
      queue_valid_q       <= queue_valid;
      return_valid_q      <= return_valid;
      cache_clear_q       <= cache_clear;
      table_write_valid_q <= table_write_valid;
    end
  end

  // Data fields
  logic [INDEX_WIDTH-1:0]                 lane_base_q;
  logic [INDEX_WIDTH-1:0]                 lane_code_q;
  logic [SLOT_WIDTH-1:0]                  lane_slot_q;
  logic [LANES-1:0][ENTRY_WIDTH-1:0]      queue_entry_q;
  logic [LANES-1:0][SLOT_WIDTH-1:0]       queue_slot_q;
  logic [LANES-1:0][SLOT_WIDTH-1:0]       return_slot_q;
  logic [LANES-1:0][VALUE_WIDTH-1:0]      return_value_q;
  logic [LANES-1:0][LENGTH_WIDTH-1:0]     return_length_q;
  logic                                   table_write_heap_q;
  logic [8:0]                             table_write_address_q;
  logic [127:0]                           table_write_data_q;

  always_ff @(posedge clk) begin
    lane_base_q           <= lane_base;
    lane_code_q           <= lane_in_code[INDEX_WIDTH-1:0];
    lane_slot_q           <= lane_in_slot;
    queue_entry_q         <= queue_entry;
    queue_slot_q          <= queue_slot;
    return_slot_q         <= return_slot;
    return_value_q        <= return_value;
    return_length_q       <= return_length;
    table_write_heap_q    <= table_write_heap;
    table_write_address_q <= table_write_address;
    table_write_data_q    <= table_write_data;
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  dmu_lane u_lane (
    .clk            (clk),
    .reset_n        (reset_n),
    .lane_valid     (lane_valid_q),
    .lane_code      (lane_code_q),
    .lane_slot      (lane_slot_q),
    .lane_base      (lane_base_q),
    .head_valid     (head_valid),
    .head_value     (head_value),
    .head_length    (head_length),
    .head_credit    (head_credit_q),
    .request_valid  (request_valid),
    .request_bank   (request_bank),
    .request_entry  (request_entry),
    .request_slot   (request_slot),
    .request_credit (request_credit_q),
    .return_valid   (return_valid_q),
    .return_slot    (return_slot_q),
    .return_value   (return_value_q),
    .return_length  (return_length_q),
    .cache_clear    (cache_clear_q),
    .fill_pending   (fill_pending),
    .miss_event     (miss_event)
  );

  // ==========================================================================
  // Bank
  // ==========================================================================

  dmu_bank u_bank (
    .clk                 (clk),
    .reset_n             (reset_n),
    .queue_valid         (queue_valid_q),
    .queue_entry         (queue_entry_q),
    .queue_slot          (queue_slot_q),
    .queue_credit        (queue_credit),
    .response_valid      (response_valid),
    .response_lane       (response_lane),
    .response_slot       (response_slot),
    .response_value      (response_value),
    .response_length     (response_length),
    .table_write_valid   (table_write_valid_q),
    .table_write_heap    (table_write_heap_q),
    .table_write_address (table_write_address_q),
    .table_write_data    (table_write_data_q)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  assign scan_out = '0;

endmodule
