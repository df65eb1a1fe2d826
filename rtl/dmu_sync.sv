// ============================================================================
// dmu_sync.sv : plain flip-flop synchroniser
// ============================================================================

module dmu_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] sync_stage;

  // No reset on purpose: the chain itself carries the reset into its domain
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[STAGES-2:0], data_in};
  end

  assign data_out = sync_stage[STAGES-1];

endmodule
