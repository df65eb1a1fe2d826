// ============================================================================
// dmu_load.sv : dictionary load beat register and table write
// ============================================================================

module dmu_load
  import dmu_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  // Load port
  input  logic [127:0]       s_load_tdata,
  input  logic [11:0]        s_load_tuser,
  input  logic               s_load_tvalid,
  input  logic               s_load_tlast,
  input  logic               s_load_tready,

  // Table writes to the banks
  output logic [LANES-1:0]   table_write_valid,
  output logic               table_write_heap,
  output logic [8:0]         table_write_address,
  output logic [127:0]       table_write_data,
  output logic               cache_clear
);

  logic       load_accept;
  logic       first_beat;
  logic [8:0] word_address;

  assign load_accept = s_load_tvalid & s_load_tready;

  // Beat address
  assign word_address = s_load_tuser[11] ? s_load_tuser[10:2] : {1'b0, s_load_tuser[9:2]};

  // First beat of each load
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_beat <= 1'b1;
    end
    else if (load_accept) begin
      first_beat <= s_load_tlast;
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write_valid <= '0;
      cache_clear       <= 1'b0;
    end
    else begin
      for (int bank = 0; bank < LANES; bank++) begin
        table_write_valid[bank] <= load_accept & (s_load_tuser[1:0] == 2'(bank));
      end
      cache_clear <= load_accept & first_beat;
    end
  end

  // Beat data is taken every cycle and qualified by the valids, to keep the
  // late s_load_tvalid off 138 enables.
  always_ff @(posedge clk) begin
    table_write_heap    <= s_load_tuser[11];
    table_write_address <= word_address;
    table_write_data    <= s_load_tdata;
  end

endmodule
