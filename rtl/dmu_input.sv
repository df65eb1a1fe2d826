// ============================================================================
// dmu_input.sv : codes input stage, query and load arbitration
// ============================================================================

module dmu_input
  import dmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // Codes port
  input  logic [LANES*CODE_WIDTH-1:0]  s_codes_tdata,
  input  logic                         s_codes_tvalid,
  input  logic                         s_codes_tlast,
  output logic                         s_codes_tready,

  // Load port handshake
  input  logic                         s_load_tvalid,
  input  logic                         s_load_tlast,
  output logic                         s_load_tready,

  // Control registers, read across from the control clock
  input  logic                         control_enable,
  input  logic [LANES*INDEX_WIDTH-1:0] control_base,

  // Lane inputs
  output logic                         lane_valid,
  output logic [LANES*CODE_WIDTH-1:0]  lane_code,
  output logic [SLOT_WIDTH-1:0]        lane_slot,
  output logic [LANES*INDEX_WIDTH-1:0] lane_base,

  // Drain and retirement
  input  logic [LANES-1:0]             fill_pending,
  input  logic                         row_retired,
  output logic                         retired_last,

  // Status
  output logic                         query_open,
  output logic                         load_active,
  output logic                         rows_in_flight
);

  localparam int COUNT_WIDTH = $clog2(ROB_DEPTH + 1);

  logic                         codes_ready;
  logic                         load_ready;
  logic                         enable_sample;
  logic [LANES*INDEX_WIDTH-1:0] base_sample;
  logic [COUNT_WIDTH-1:0]       in_flight;
  logic [COUNT_WIDTH-1:0]       in_flight_next;
  logic                         full_next;
  logic                         drained;
  logic [SLOT_WIDTH-1:0]        next_slot;
  logic [SLOT_WIDTH-1:0]        retire_slot;
  logic [ROB_DEPTH-1:0]         last_flags;
  logic                         lane_last;

  logic                         code_accept;
  logic                         load_accept;
  logic                         load_done;
  logic                         take_load;
  logic                         query_open_next;
  logic                         load_active_next;
  logic                         codes_ready_next;
  logic                         load_ready_next;

  function automatic logic [SLOT_WIDTH-1:0] slot_after(input logic [SLOT_WIDTH-1:0] slot);
    if (slot == SLOT_WIDTH'(ROB_DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // Port readies
  // Each ready is masked by the synchronised reset so that it is low in the
  // first cycle of reset, before its own register has been cleared.
  assign s_codes_tready = codes_ready & reset_n;
  assign s_load_tready  = load_ready & reset_n;

  assign code_accept = s_codes_tvalid & s_codes_tready;
  assign load_accept = s_load_tvalid & s_load_tready;
  assign load_done   = load_accept & s_load_tlast;

  // Query and load state
  assign take_load        = ~query_open & ~load_active & s_load_tvalid & ~code_accept;
  assign query_open_next  = code_accept ? ~s_codes_tlast : query_open;
  assign load_active_next = take_load | (load_active & ~load_done);

  // Rows in flight
  assign in_flight_next = in_flight + COUNT_WIDTH'(code_accept) - COUNT_WIDTH'(row_retired);

  always_comb begin
    if (code_accept && !row_retired) begin
      full_next = (in_flight == COUNT_WIDTH'(ROB_DEPTH - 1));
    end
    else if (!code_accept && row_retired) begin
      full_next = 1'b0;
    end
    else begin
      full_next = (in_flight == COUNT_WIDTH'(ROB_DEPTH));
    end
  end

  assign codes_ready_next = ~(code_accept & s_codes_tlast)
                          & ~load_active_next
                          & (query_open_next | enable_sample)
                          & ~full_next;

  assign load_ready_next = load_active_next & ~load_done & drained;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_open  <= 1'b0;
      load_active <= 1'b0;
      codes_ready <= 1'b0;
      load_ready  <= 1'b0;
      in_flight   <= '0;
      drained     <= 1'b0;
    end
    else begin
      query_open  <= query_open_next;
      load_active <= load_active_next;
      codes_ready <= codes_ready_next;
      load_ready  <= load_ready_next;
      in_flight   <= in_flight_next;
      drained     <= (in_flight_next == '0) & ~|fill_pending;
    end
  end

  assign rows_in_flight = (in_flight != '0);

  // Control samples
  // Flop-to-flop crossing from the control clock, which is synchronous, so
  // these samples carry no reset and are valid in the first cycle after one.
  always_ff @(posedge clk) begin
    enable_sample <= control_enable;
    base_sample   <= control_base;
  end

  // Input stage
  // Code, slot and tlast are taken every cycle and qualified by lane_valid,
  // to keep the late s_codes_tvalid off their enables.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      next_slot  <= '0;
    end
    else begin
      lane_valid <= code_accept;
      if (code_accept) begin
        next_slot <= slot_after(next_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_code <= s_codes_tdata;
    lane_slot <= next_slot;
    lane_last <= s_codes_tlast;
  end

  // Base copies for the query
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_base <= '0;
    end
    else if (code_accept && !query_open) begin
      lane_base <= base_sample;
    end
  end

  // Tlast FIFO
  // Indexed by slot, so an entry is rewritten only after its row has retired.
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      last_flags[lane_slot] <= lane_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_slot <= '0;
    end
    else if (row_retired) begin
      retire_slot <= slot_after(retire_slot);
    end
  end

  assign retired_last = last_flags[retire_slot];

  // Invariants
  in_flight_bound: assert property (@(posedge clk) disable iff (!reset_n)
    in_flight <= COUNT_WIDTH'(ROB_DEPTH));

  retire_needs_row: assert property (@(posedge clk) disable iff (!reset_n)
    !row_retired || in_flight != '0);

  no_code_during_load: assert property (@(posedge clk) disable iff (!reset_n)
    !(load_active && code_accept));

endmodule
