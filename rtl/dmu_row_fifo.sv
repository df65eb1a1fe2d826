// ============================================================================
// dmu_row_fifo.sv : 64-row output FIFO on eight two-port macros
// ============================================================================

module dmu_row_fifo (
  input  logic         clk,
  input  logic         reset_n,

  // Packed rows
  input  logic         write_valid,
  input  logic [511:0] write_data,
  input  logic         write_last,

  // Output stage
  input  logic         output_ready,
  output logic         read_valid,
  output logic [511:0] read_data,
  output logic         read_last,
  output logic         accepted,

  // Occupancy
  input  logic [1:0]   output_held,
  output logic [6:0]   level
);

  localparam int MACROS = 8;

  logic [6:0]  write_pointer;
  logic [6:0]  commit_pointer;
  logic [6:0]  commit_next;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] last_flags;

  // Read address
  // A read is issued every cycle while rows are held, at the oldest row not yet
  // taken by the output stage. A row that arrives while the output stage is
  // full is dropped and read again, so m_rows_tready never reaches the macros.
  assign accepted     = read_valid & output_ready;
  assign commit_next  = commit_pointer + 7'(accepted);
  assign read_enable  = (commit_next != write_pointer);
  assign read_address = commit_next[5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_valid     <= 1'b0;
      read_last      <= 1'b0;
      level          <= '0;
    end
    else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      commit_pointer <= commit_next;
      read_valid     <= read_enable;
      read_last      <= last_flags[read_address];
      // Level is counted from the registers of the previous cycle, which keeps
      // m_rows_tready out of it.
      level          <= 7'(write_pointer - commit_pointer) + 7'(output_held);
    end
  end

  // Tlast per row
  always_ff @(posedge clk) begin
    if (write_valid) begin
      last_flags[write_pointer[5:0]] <= write_last;
    end
  end

  // Macros
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    dmu_regfile_64x64 u_regfile (
      .clk           (clk),
      .write_enable  (write_valid),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*macro+:64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*macro+:64])
    );
  end

  // Invariants
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    !write_valid || (7'(write_pointer - commit_pointer) < 7'd64));

  no_same_address: assert property (@(posedge clk) disable iff (!reset_n)
    !(write_valid && read_enable) || (write_pointer[5:0] != read_address));

  level_bound: assert property (@(posedge clk) disable iff (!reset_n)
    level <= 7'd66);

endmodule
