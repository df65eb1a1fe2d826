// ============================================================================
// dmu_reset_sync.sv : reset entry and release for one clock domain
// ============================================================================

module dmu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  dmu_sync #(
    .STAGES (3)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_out_n)
  );

endmodule
