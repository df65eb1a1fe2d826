// ============================================================================
// dmu_output_stage.sv : two-entry skid buffer driving m_rows
// ============================================================================

module dmu_output_stage (
  input  logic         clk,
  input  logic         reset_n,

  // Rows read from the FIFO
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic         in_last,
  output logic         in_ready,

  // Rows port
  output logic [511:0] m_rows_tdata,
  output logic [63:0]  m_rows_tkeep,
  output logic         m_rows_tvalid,
  output logic         m_rows_tlast,
  input  logic         m_rows_tready,
  output logic         row_sent,
  output logic [1:0]   held
);

  logic         out_valid;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_last;
  logic [511:0] next_data;
  logic [6:0]   row_bytes;
  logic [63:0]  next_keep;
  logic         accept;

  // Keeps from the fixed part
  // Offset plus length of column 3 is the byte count of the row, so the keeps
  // are derived from the row that loads the output register and never stored.
  assign next_data = skid_valid ? skid_data : in_data;
  assign row_bytes = 7'(next_data[87:80]) + 7'(next_data[95:88]);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      next_keep[i] = (7'(i) < row_bytes);
    end
  end

  assign in_ready = ~skid_valid;
  assign accept   = in_valid & in_ready;

  // The valid is masked by the synchronised reset so that it is low in the
  // first cycle of reset, before its register has been cleared.
  assign m_rows_tvalid = out_valid & reset_n;
  assign row_sent      = m_rows_tvalid & m_rows_tready;
  assign held          = 2'(out_valid) + 2'(skid_valid);

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid    <= 1'b0;
      skid_valid   <= 1'b0;
      m_rows_tkeep <= '0;
      m_rows_tlast <= 1'b0;
    end
    else if (!out_valid || m_rows_tready) begin
      out_valid  <= skid_valid | accept;
      skid_valid <= 1'b0;
      if (skid_valid || accept) begin
        m_rows_tkeep <= next_keep;
        m_rows_tlast <= skid_valid ? skid_last : in_last;
      end
    end
    else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if ((!out_valid || m_rows_tready) && (skid_valid || accept)) begin
      m_rows_tdata <= next_data;
    end
  end

  // The skid copy follows the input while empty, to keep m_rows_tready off its enables
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
