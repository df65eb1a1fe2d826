// ============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD   = 0.943;
  localparam int      RESET_CYCLES = 8;
  localparam int      RUN_CYCLES   = 50;
  localparam int      ENTRY_EDGES  = 3;
  localparam int      SCAN_CHAINS  = 28;

  // ---- Stimulus ------------------------------------------------------------
  // Every ready is held low, so that no valid register can leave an unknown
  // start through a handshake and only the reset makes it known.
  logic                   clk             = 1'b0;
  logic                   ctl_clk         = 1'b0;
  logic                   rst_n           = 1'b0;
  logic                   ctl_rst_n       = 1'b0;

  logic [63:0]            s_codes_tdata   = '0;
  logic                   s_codes_tvalid  = 1'b0;
  logic                   s_codes_tlast   = 1'b0;
  logic [127:0]           s_load_tdata    = '0;
  logic [11:0]            s_load_tuser    = '0;
  logic                   s_load_tvalid   = 1'b0;
  logic                   s_load_tlast    = 1'b0;
  logic                   m_rows_tready   = 1'b0;
  logic [7:0]             s_axil_awaddr   = '0;
  logic                   s_axil_awvalid  = 1'b0;
  logic [31:0]            s_axil_wdata    = '0;
  logic [3:0]             s_axil_wstrb    = '0;
  logic                   s_axil_wvalid   = 1'b0;
  logic                   s_axil_bready   = 1'b0;
  logic [7:0]             s_axil_araddr   = '0;
  logic                   s_axil_arvalid  = 1'b0;
  logic                   s_axil_rready   = 1'b0;
  logic                   scan_en         = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in         = '0;

  // ---- Outputs -------------------------------------------------------------
  wire                    s_codes_tready;
  wire                    s_load_tready;
  wire [511:0]            m_rows_tdata;
  wire [63:0]             m_rows_tkeep;
  wire                    m_rows_tvalid;
  wire                    m_rows_tlast;
  wire                    s_axil_awready;
  wire                    s_axil_wready;
  wire [1:0]              s_axil_bresp;
  wire                    s_axil_bvalid;
  wire                    s_axil_arready;
  wire [31:0]             s_axil_rdata;
  wire [1:0]              s_axil_rresp;
  wire                    s_axil_rvalid;
  wire [SCAN_CHAINS-1:0]  scan_out;

  dmu dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .s_codes_tdata  (s_codes_tdata),
    .s_codes_tvalid (s_codes_tvalid),
    .s_codes_tlast  (s_codes_tlast),
    .s_codes_tready (s_codes_tready),
    .s_load_tdata   (s_load_tdata),
    .s_load_tuser   (s_load_tuser),
    .s_load_tvalid  (s_load_tvalid),
    .s_load_tlast   (s_load_tlast),
    .s_load_tready  (s_load_tready),
    .m_rows_tdata   (m_rows_tdata),
    .m_rows_tkeep   (m_rows_tkeep),
    .m_rows_tvalid  (m_rows_tvalid),
    .m_rows_tlast   (m_rows_tlast),
    .m_rows_tready  (m_rows_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---- Clocks --------------------------------------------------------------
  // Both clocks change in one process with no delay between them, so every
  // ctl_clk edge falls in the same time step as its clk edge.
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
      if (clk) begin
        ctl_clk = ~ctl_clk;
      end
    end
  end

  // ---- Reset edges ---------------------------------------------------------
  // Both resets are low from time 0, so the first edge of each clock samples
  // them low. That edge is edge 1 here, and each domain is in reset once
  // ENTRY_EDGES more edges have passed.
  int core_edges = 0;
  int ctl_edges  = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge ctl_clk) begin
    ctl_edges <= ctl_edges + 1;
  end

  // ---- Checks --------------------------------------------------------------
  // Each output reports its first unknown sample only
  int   checks = 0;
  int   errors = 0;
  logic [9:0] reported = '0;

  task automatic check_known(input int index, input string name, input logic [1:0] value, input int width);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        if (width == 1) begin
          $display("reset-x: FAIL %s is %b at %0.1f ps", name, value[0], $realtime * 1000.0);
        end
        else begin
          $display("reset-x: FAIL %s is %b at %0.1f ps", name, value, $realtime * 1000.0);
        end
      end
    end
  endtask

  // Outputs are sampled in the middle of each clk cycle, away from both edges
  always @(negedge clk) begin
    if (core_edges > ENTRY_EDGES) begin
      check_known(0, "s_codes_tready", {1'b0, s_codes_tready}, 1);
      check_known(1, "s_load_tready",  {1'b0, s_load_tready},  1);
      check_known(2, "m_rows_tvalid",  {1'b0, m_rows_tvalid},  1);
    end
    if (ctl_edges > ENTRY_EDGES) begin
      check_known(3, "s_axil_awready", {1'b0, s_axil_awready}, 1);
      check_known(4, "s_axil_wready",  {1'b0, s_axil_wready},  1);
      check_known(5, "s_axil_bvalid",  {1'b0, s_axil_bvalid},  1);
      check_known(6, "s_axil_bresp",   s_axil_bresp,           2);
      check_known(7, "s_axil_arready", {1'b0, s_axil_arready}, 1);
      check_known(8, "s_axil_rvalid",  {1'b0, s_axil_rvalid},  1);
      check_known(9, "s_axil_rresp",   s_axil_rresp,           2);
    end
  end

  // ---- Sequence ------------------------------------------------------------
  // RESET_X_NO_CTL_RESET leaves ctl_rst_n high throughout. CONTROL.ENABLE
  // then keeps its unknown start, s_codes_tready turns unknown once the core
  // leaves reset, and the check must fail.
  initial begin
`ifdef RESET_X_NO_CTL_RESET
    ctl_rst_n = 1'b1;
`endif

    repeat (RESET_CYCLES) @(posedge ctl_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge ctl_clk);
    @(negedge clk);
    #(CLK_PERIOD / 4.0);

    if (errors == 0 && checks > 0) begin
      $display("reset-x: PASS %0d samples of control outputs known after reset", checks);
      $finish;
    end
    $display("reset-x: FAIL %0d of %0d samples unknown", errors, checks);
    $fatal(1, "reset-x: control outputs unknown after reset");
  end

endmodule
