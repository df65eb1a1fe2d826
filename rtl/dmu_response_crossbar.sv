// ============================================================================
// dmu_response_crossbar.sv : bank responses to the lanes that asked
// ============================================================================

module dmu_response_crossbar
  import dmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  // Responses from bank b
  input  logic [LANES-1:0]               response_valid,
  input  logic [LANES*2-1:0]             response_lane,
  input  logic [LANES*SLOT_WIDTH-1:0]    response_slot,
  input  logic [LANES*VALUE_WIDTH-1:0]   response_value,
  input  logic [LANES*LENGTH_WIDTH-1:0]  response_length,

  // Returns to lane j, bank b at bit 4j+b; data shared by every lane
  output logic [LANES*LANES-1:0]         return_valid,
  output logic [LANES*SLOT_WIDTH-1:0]    return_slot,
  output logic [LANES*VALUE_WIDTH-1:0]   return_value,
  output logic [LANES*LENGTH_WIDTH-1:0]  return_length
);

  // Response registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= '0;
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < LANES; bank++) begin
          return_valid[LANES*lane+bank] <= response_valid[bank]
                                         & (response_lane[2*bank+:2] == 2'(lane));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slot   <= response_slot;
    return_value  <= response_value;
    return_length <= response_length;
  end

endmodule
