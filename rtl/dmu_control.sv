// ============================================================================
// dmu_control.sv : AXI4-Lite control registers on the control clock
// ============================================================================

module dmu_control
  import dmu_pkg::*;
(
  input  logic                         ctl_clk,
  input  logic                         ctl_reset_n,

  // AXI4-Lite
  // Address bits 1:0 and data bits 31:12 select or hold nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                   s_axil_awaddr,
  input  logic                         s_axil_awvalid,
  output logic                         s_axil_awready,
  input  logic [31:0]                  s_axil_wdata,
  input  logic [3:0]                   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axil_wvalid,
  output logic                         s_axil_wready,
  output logic [1:0]                   s_axil_bresp,
  output logic                         s_axil_bvalid,
  input  logic                         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                   s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axil_arvalid,
  output logic                         s_axil_arready,
  output logic [31:0]                  s_axil_rdata,
  output logic [1:0]                   s_axil_rresp,
  output logic                         s_axil_rvalid,
  input  logic                         s_axil_rready,

  // Core-domain status, read across from the core clock
  input  logic                         query_open,
  input  logic                         load_active,
  input  logic                         busy,
  input  logic [6:0]                   fifo_level,
  input  logic [31:0]                  row_count,
  input  logic [31:0]                  miss_count,

  // Registers
  output logic                         control_enable,
  output logic [LANES*INDEX_WIDTH-1:0] control_base
);

  // ---- Register map ---------------------------------------------------------
  localparam logic [5:0] WORD_CONTROL    = 6'h00;
  localparam logic [5:0] WORD_STATUS     = 6'h01;
  localparam logic [5:0] WORD_FIFO_LEVEL = 6'h02;
  localparam logic [5:0] WORD_BASE0      = 6'h04;
  localparam logic [5:0] WORD_BASE1      = 6'h05;
  localparam logic [5:0] WORD_BASE2      = 6'h06;
  localparam logic [5:0] WORD_BASE3      = 6'h07;
  localparam logic [5:0] WORD_ROW_COUNT  = 6'h08;
  localparam logic [5:0] WORD_MISS_COUNT = 6'h09;

  logic        write_ready;
  logic        write_accept;
  logic [5:0]  write_word;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_valid;
  logic        read_ready;
  logic        read_accept;
  logic [5:0]  read_word;
  logic        read_valid;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [11:0] base [LANES];

  // ---- Handshakes -----------------------------------------------------------
  // Readies rise in the cycle after both valids are seen, so address and data
  // of a write are always taken together. Each ready and valid is masked by
  // the synchronised reset so that it is low in the first cycle of reset.
  assign s_axil_awready = write_ready & ctl_reset_n;
  assign s_axil_wready  = write_ready & ctl_reset_n;
  assign s_axil_bvalid  = write_valid & ctl_reset_n;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_arready = read_ready & ctl_reset_n;
  assign s_axil_rvalid  = read_valid & ctl_reset_n;
  assign s_axil_rresp   = 2'b00;
  assign s_axil_rdata   = read_data;

  assign write_accept = s_axil_awvalid & s_axil_wvalid & s_axil_awready;
  assign read_accept  = s_axil_arvalid & s_axil_arready;

  // Write channel
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      write_ready  <= 1'b0;
      write_valid  <= 1'b0;
      write_word   <= '0;
      write_data   <= '0;
      write_strobe <= '0;
    end
    else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_valid;
      if (s_axil_awvalid && s_axil_wvalid && !write_ready && !write_valid) begin
        write_word   <= s_axil_awaddr[7:2];
        write_data   <= s_axil_wdata[11:0];
        write_strobe <= s_axil_wstrb[1:0];
      end
      if (write_accept) begin
        write_valid <= 1'b1;
      end
      else if (s_axil_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Read channel
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      read_word  <= '0;
      read_data  <= '0;
    end
    else begin
      read_ready <= s_axil_arvalid & ~read_ready & ~read_valid;
      if (s_axil_arvalid && !read_ready && !read_valid) begin
        read_word <= s_axil_araddr[7:2];
      end
      if (read_accept) begin
        read_valid <= 1'b1;
        read_data  <= read_value;
      end
      else if (s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // Read multiplexer
  // STATUS, FIFO_LEVEL and the counters come straight from core-domain
  // registers. The clocks are synchronous, so this is a timed path.
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_CONTROL:    read_value[0]    = control_enable;
      WORD_STATUS:     read_value[2:0]  = {busy, load_active, query_open};
      WORD_FIFO_LEVEL: read_value[6:0]  = fifo_level;
      WORD_BASE0:      read_value[11:0] = base[0];
      WORD_BASE1:      read_value[11:0] = base[1];
      WORD_BASE2:      read_value[11:0] = base[2];
      WORD_BASE3:      read_value[11:0] = base[3];
      WORD_ROW_COUNT:  read_value       = row_count;
      WORD_MISS_COUNT: read_value       = miss_count;
      default:         read_value       = '0;
    endcase
  end

  // ---- Registers ------------------------------------------------------------
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      control_enable <= 1'b0;
      for (int column = 0; column < LANES; column++) begin
        base[column] <= '0;
      end
    end
    else if (write_accept) begin
      if (write_word == WORD_CONTROL && write_strobe[0]) begin
        control_enable <= write_data[0];
      end
      for (int column = 0; column < LANES; column++) begin
        if (write_word == WORD_BASE0 + 6'(column)) begin
          if (write_strobe[0]) begin
            base[column][7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            base[column][11:8] <= write_data[11:8];
          end
        end
      end
    end
  end

  always_comb begin
    for (int column = 0; column < LANES; column++) begin
      control_base[INDEX_WIDTH*column+:INDEX_WIDTH] = base[column];
    end
  end

endmodule
