// ============================================================================
// dmu_status.sv : core-domain counters and busy flag
// ============================================================================

module dmu_status
  import dmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             row_sent,
  input  logic [LANES-1:0] miss_event,
  input  logic             rows_in_flight,
  input  logic             packer_busy,
  input  logic [6:0]       fifo_level,

  output logic             busy,
  output logic [31:0]      row_count,
  output logic [31:0]      miss_count
);

  logic             row_seen;
  logic [LANES-1:0] miss_seen;
  logic [2:0]       miss_sum;

  // Events are registered first, to keep m_rows_tready off the counter carry
  always_comb begin
    miss_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      miss_sum = miss_sum + 3'(miss_seen[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_seen   <= 1'b0;
      miss_seen  <= '0;
      busy       <= 1'b0;
      row_count  <= '0;
      miss_count <= '0;
    end
    else begin
      row_seen   <= row_sent;
      miss_seen  <= miss_event;
      busy       <= rows_in_flight | packer_busy | (fifo_level != '0);
      miss_count <= miss_count + 32'(miss_sum);
      if (row_seen) begin
        row_count <= row_count + 1'b1;
      end
    end
  end

endmodule
