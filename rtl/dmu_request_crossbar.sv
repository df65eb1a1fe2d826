// ============================================================================
// dmu_request_crossbar.sv : lane misses to bank queues, credits back
// ============================================================================

module dmu_request_crossbar
  import dmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // Requests from lane j
  input  logic [LANES-1:0]              request_valid,
  input  logic [LANES*2-1:0]            request_bank,
  input  logic [LANES*ENTRY_WIDTH-1:0]  request_entry,
  input  logic [LANES*SLOT_WIDTH-1:0]   request_slot,

  // Queue inputs of bank b, lane j at bit 4b+j
  output logic [LANES*LANES-1:0]        queue_valid,
  output logic [LANES*ENTRY_WIDTH-1:0]  queue_entry,
  output logic [LANES*SLOT_WIDTH-1:0]   queue_slot,

  // Credits, queue_credit bit 4b+j from bank b becomes request_credit bit 4j+b
  input  logic [LANES*LANES-1:0]        queue_credit,
  output logic [LANES*LANES-1:0]        request_credit
);

  // Request registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end
    else begin
      for (int bank = 0; bank < LANES; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          queue_valid[LANES*bank+lane] <= request_valid[lane]
                                        & (request_bank[2*lane+:2] == 2'(bank));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_entry <= request_entry;
    queue_slot  <= request_slot;
  end

  // Credit registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_credit <= '0;
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < LANES; bank++) begin
          request_credit[LANES*lane+bank] <= queue_credit[LANES*bank+lane];
        end
      end
    end
  end

endmodule
