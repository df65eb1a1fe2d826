// ============================================================================
// dmu.sv : Platypus-DMU top level
// ============================================================================

module dmu
  import dmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       ctl_clk,
  input  logic                       rst_n,
  input  logic                       ctl_rst_n,

  // Codes
  input  logic [63:0]                s_codes_tdata,
  input  logic                       s_codes_tvalid,
  input  logic                       s_codes_tlast,
  output logic                       s_codes_tready,

  // Dictionary load
  input  logic [127:0]               s_load_tdata,
  input  logic [11:0]                s_load_tuser,
  input  logic                       s_load_tvalid,
  input  logic                       s_load_tlast,
  output logic                       s_load_tready,

  // Rows
  output logic [511:0]               m_rows_tdata,
  output logic [63:0]                m_rows_tkeep,
  output logic                       m_rows_tvalid,
  output logic                       m_rows_tlast,
  input  logic                       m_rows_tready,

  // Control
  input  logic [7:0]                 s_axil_awaddr,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  output logic [1:0]                 s_axil_bresp,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  input  logic [7:0]                 s_axil_araddr,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,

  // Test
  input  logic                       scan_en,
  // Chains 20 to 27 are used only by the top's own scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // ---- Nets ---------------------------------------------------------------
  logic                             core_reset_n;
  logic                             ctl_reset_n;

  // Input stage
  logic                             lane_valid;
  logic [LANES*CODE_WIDTH-1:0]      lane_code;
  logic [SLOT_WIDTH-1:0]            lane_slot;
  logic [LANES*INDEX_WIDTH-1:0]     lane_base;
  logic                             query_open;
  logic                             load_active;
  logic                             rows_in_flight;
  logic                             retired;
  logic                             retired_last;

  // Lane heads
  logic [LANES-1:0]                 head_valid;
  logic [LANES*VALUE_WIDTH-1:0]     head_value;
  logic [LANES*LENGTH_WIDTH-1:0]    head_length;
  logic [LANES-1:0]                 head_credit;
  logic [LANES-1:0]                 head_available;
  logic [LANES*VALUE_WIDTH-1:0]     packer_value;
  logic [LANES*LENGTH_WIDTH-1:0]    packer_length;
  logic                             pop;

  // Misses
  logic [LANES-1:0]                 request_valid;
  logic [LANES*2-1:0]               request_bank;
  logic [LANES*ENTRY_WIDTH-1:0]     request_entry;
  logic [LANES*SLOT_WIDTH-1:0]      request_slot;
  logic [LANES*LANES-1:0]           request_credit;
  logic [LANES*LANES-1:0]           queue_valid;
  logic [LANES*ENTRY_WIDTH-1:0]     queue_entry;
  logic [LANES*SLOT_WIDTH-1:0]      queue_slot;
  logic [LANES*LANES-1:0]           queue_credit;
  logic [LANES-1:0]                 response_valid;
  logic [LANES*2-1:0]               response_lane;
  logic [LANES*SLOT_WIDTH-1:0]      response_slot;
  logic [LANES*VALUE_WIDTH-1:0]     response_value;
  logic [LANES*LENGTH_WIDTH-1:0]    response_length;
  logic [LANES*LANES-1:0]           return_valid;
  logic [LANES*SLOT_WIDTH-1:0]      return_slot;
  logic [LANES*VALUE_WIDTH-1:0]     return_value;
  logic [LANES*LENGTH_WIDTH-1:0]    return_length;
  logic [LANES-1:0]                 fill_pending;
  logic [LANES-1:0]                 miss_event;

  // Load
  logic                             cache_clear;
  logic [LANES-1:0]                 table_write_valid;
  logic                             table_write_heap;
  logic [8:0]                       table_write_address;
  logic [127:0]                     table_write_data;

  // Packer, FIFO and output
  logic                             packer_busy;
  logic                             row_valid;
  logic [511:0]                     row_data;
  logic                             row_last;
  logic                             fifo_valid;
  logic [511:0]                     fifo_data;
  logic                             fifo_last;
  logic                             fifo_accepted;
  logic                             output_ready;
  logic                             row_sent;
  logic [1:0]                       output_held;
  logic [6:0]                       fifo_level;

  // Status and control
  logic                             busy;
  logic [31:0]                      row_count;
  logic [31:0]                      miss_count;
  logic                             control_enable;
  logic [LANES*INDEX_WIDTH-1:0]     control_base;

  // ---- Resets -------------------------------------------------------------
  dmu_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  dmu_reset_sync u_ctl_reset_sync (
    .clk         (ctl_clk),
    .reset_in_n  (ctl_rst_n),
    .reset_out_n (ctl_reset_n)
  );

  // ---- Input stage --------------------------------------------------------
  dmu_input u_input (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .s_codes_tdata  (s_codes_tdata),
    .s_codes_tvalid (s_codes_tvalid),
    .s_codes_tlast  (s_codes_tlast),
    .s_codes_tready (s_codes_tready),
    .s_load_tvalid  (s_load_tvalid),
    .s_load_tlast   (s_load_tlast),
    .s_load_tready  (s_load_tready),
    .control_enable (control_enable),
    .control_base   (control_base),
    .lane_valid     (lane_valid),
    .lane_code      (lane_code),
    .lane_slot      (lane_slot),
    .lane_base      (lane_base),
    .fill_pending   (fill_pending),
    .row_retired    (retired),
    .retired_last   (retired_last),
    .query_open     (query_open),
    .load_active    (load_active),
    .rows_in_flight (rows_in_flight)
  );

  // ---- Dictionary load ----------------------------------------------------
  dmu_load u_load (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .s_load_tdata        (s_load_tdata),
    .s_load_tuser        (s_load_tuser),
    .s_load_tvalid       (s_load_tvalid),
    .s_load_tlast        (s_load_tlast),
    .s_load_tready       (s_load_tready),
    .table_write_valid   (table_write_valid),
    .table_write_heap    (table_write_heap),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .cache_clear         (cache_clear)
  );

  // ---- Tiles --------------------------------------------------------------
  dmu_tile u_tile0 (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[4:0]),
    .scan_out            (scan_out[4:0]),
    .lane_base           (lane_base[11:0]),
    .lane_in_valid       (lane_valid),
    .lane_in_code        (lane_code[15:0]),
    .lane_in_slot        (lane_slot),
    .head_valid          (head_valid[0]),
    .head_value          (head_value[95:0]),
    .head_length         (head_length[3:0]),
    .head_credit         (head_credit[0]),
    .request_valid       (request_valid[0]),
    .request_bank        (request_bank[1:0]),
    .request_entry       (request_entry[9:0]),
    .request_slot        (request_slot[SLOT_WIDTH*0+:SLOT_WIDTH]),
    .request_credit      (request_credit[3:0]),
    .queue_valid         (queue_valid[3:0]),
    .queue_entry         (queue_entry),
    .queue_slot          (queue_slot),
    .queue_credit        (queue_credit[3:0]),
    .response_valid      (response_valid[0]),
    .response_lane       (response_lane[1:0]),
    .response_slot       (response_slot[SLOT_WIDTH*0+:SLOT_WIDTH]),
    .response_value      (response_value[95:0]),
    .response_length     (response_length[3:0]),
    .return_valid        (return_valid[3:0]),
    .return_slot         (return_slot),
    .return_value        (return_value),
    .return_length       (return_length),
    .cache_clear         (cache_clear),
    .table_write_valid   (table_write_valid[0]),
    .table_write_heap    (table_write_heap),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .fill_pending        (fill_pending[0]),
    .miss_event          (miss_event[0])
  );

  dmu_tile u_tile1 (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:5]),
    .scan_out            (scan_out[9:5]),
    .lane_base           (lane_base[23:12]),
    .lane_in_valid       (lane_valid),
    .lane_in_code        (lane_code[31:16]),
    .lane_in_slot        (lane_slot),
    .head_valid          (head_valid[1]),
    .head_value          (head_value[191:96]),
    .head_length         (head_length[7:4]),
    .head_credit         (head_credit[1]),
    .request_valid       (request_valid[1]),
    .request_bank        (request_bank[3:2]),
    .request_entry       (request_entry[19:10]),
    .request_slot        (request_slot[SLOT_WIDTH*1+:SLOT_WIDTH]),
    .request_credit      (request_credit[7:4]),
    .queue_valid         (queue_valid[7:4]),
    .queue_entry         (queue_entry),
    .queue_slot          (queue_slot),
    .queue_credit        (queue_credit[7:4]),
    .response_valid      (response_valid[1]),
    .response_lane       (response_lane[3:2]),
    .response_slot       (response_slot[SLOT_WIDTH*1+:SLOT_WIDTH]),
    .response_value      (response_value[191:96]),
    .response_length     (response_length[7:4]),
    .return_valid        (return_valid[7:4]),
    .return_slot         (return_slot),
    .return_value        (return_value),
    .return_length       (return_length),
    .cache_clear         (cache_clear),
    .table_write_valid   (table_write_valid[1]),
    .table_write_heap    (table_write_heap),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .fill_pending        (fill_pending[1]),
    .miss_event          (miss_event[1])
  );

  dmu_tile u_tile2 (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[14:10]),
    .scan_out            (scan_out[14:10]),
    .lane_base           (lane_base[35:24]),
    .lane_in_valid       (lane_valid),
    .lane_in_code        (lane_code[47:32]),
    .lane_in_slot        (lane_slot),
    .head_valid          (head_valid[2]),
    .head_value          (head_value[287:192]),
    .head_length         (head_length[11:8]),
    .head_credit         (head_credit[2]),
    .request_valid       (request_valid[2]),
    .request_bank        (request_bank[5:4]),
    .request_entry       (request_entry[29:20]),
    .request_slot        (request_slot[SLOT_WIDTH*2+:SLOT_WIDTH]),
    .request_credit      (request_credit[11:8]),
    .queue_valid         (queue_valid[11:8]),
    .queue_entry         (queue_entry),
    .queue_slot          (queue_slot),
    .queue_credit        (queue_credit[11:8]),
    .response_valid      (response_valid[2]),
    .response_lane       (response_lane[5:4]),
    .response_slot       (response_slot[SLOT_WIDTH*2+:SLOT_WIDTH]),
    .response_value      (response_value[287:192]),
    .response_length     (response_length[11:8]),
    .return_valid        (return_valid[11:8]),
    .return_slot         (return_slot),
    .return_value        (return_value),
    .return_length       (return_length),
    .cache_clear         (cache_clear),
    .table_write_valid   (table_write_valid[2]),
    .table_write_heap    (table_write_heap),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .fill_pending        (fill_pending[2]),
    .miss_event          (miss_event[2])
  );

  dmu_tile u_tile3 (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:15]),
    .scan_out            (scan_out[19:15]),
    .lane_base           (lane_base[47:36]),
    .lane_in_valid       (lane_valid),
    .lane_in_code        (lane_code[63:48]),
    .lane_in_slot        (lane_slot),
    .head_valid          (head_valid[3]),
    .head_value          (head_value[383:288]),
    .head_length         (head_length[15:12]),
    .head_credit         (head_credit[3]),
    .request_valid       (request_valid[3]),
    .request_bank        (request_bank[7:6]),
    .request_entry       (request_entry[39:30]),
    .request_slot        (request_slot[SLOT_WIDTH*3+:SLOT_WIDTH]),
    .request_credit      (request_credit[15:12]),
    .queue_valid         (queue_valid[15:12]),
    .queue_entry         (queue_entry),
    .queue_slot          (queue_slot),
    .queue_credit        (queue_credit[15:12]),
    .response_valid      (response_valid[3]),
    .response_lane       (response_lane[7:6]),
    .response_slot       (response_slot[SLOT_WIDTH*3+:SLOT_WIDTH]),
    .response_value      (response_value[383:288]),
    .response_length     (response_length[15:12]),
    .return_valid        (return_valid[15:12]),
    .return_slot         (return_slot),
    .return_value        (return_value),
    .return_length       (return_length),
    .cache_clear         (cache_clear),
    .table_write_valid   (table_write_valid[3]),
    .table_write_heap    (table_write_heap),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .fill_pending        (fill_pending[3]),
    .miss_event          (miss_event[3])
  );

  // ---- Crossbars ----------------------------------------------------------
  dmu_request_crossbar u_request_crossbar (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .request_valid  (request_valid),
    .request_bank   (request_bank),
    .request_entry  (request_entry),
    .request_slot   (request_slot),
    .queue_valid    (queue_valid),
    .queue_entry    (queue_entry),
    .queue_slot     (queue_slot),
    .queue_credit   (queue_credit),
    .request_credit (request_credit)
  );

  dmu_response_crossbar u_response_crossbar (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .response_valid  (response_valid),
    .response_lane   (response_lane),
    .response_slot   (response_slot),
    .response_value  (response_value),
    .response_length (response_length),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .return_value    (return_value),
    .return_length   (return_length)
  );

  // ---- Head buffers -------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    dmu_head_buffer u_head_buffer (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .head_valid  (head_valid[lane]),
      .head_value  (head_value[VALUE_WIDTH*lane+:VALUE_WIDTH]),
      .head_length (head_length[LENGTH_WIDTH*lane+:LENGTH_WIDTH]),
      .head_credit (head_credit[lane]),
      .pop         (pop),
      .available   (head_available[lane]),
      .value       (packer_value[VALUE_WIDTH*lane+:VALUE_WIDTH]),
      .length      (packer_length[LENGTH_WIDTH*lane+:LENGTH_WIDTH])
    );
  end

  // ---- Packer -------------------------------------------------------------
  dmu_packer u_packer (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .available    (head_available),
    .head_value   (packer_value),
    .head_length  (packer_length),
    .pop          (pop),
    .retired      (retired),
    .retired_last (retired_last),
    .row_accepted (fifo_accepted),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_last     (row_last),
    .busy         (packer_busy)
  );

  // ---- Row FIFO and output stage ------------------------------------------
  dmu_row_fifo u_row_fifo (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .write_valid  (row_valid),
    .write_data   (row_data),
    .write_last   (row_last),
    .output_ready (output_ready),
    .read_valid   (fifo_valid),
    .read_data    (fifo_data),
    .read_last    (fifo_last),
    .accepted     (fifo_accepted),
    .output_held  (output_held),
    .level        (fifo_level)
  );

  dmu_output_stage u_output_stage (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .in_valid      (fifo_valid),
    .in_data       (fifo_data),
    .in_last       (fifo_last),
    .in_ready      (output_ready),
    .m_rows_tdata  (m_rows_tdata),
    .m_rows_tkeep  (m_rows_tkeep),
    .m_rows_tvalid (m_rows_tvalid),
    .m_rows_tlast  (m_rows_tlast),
    .m_rows_tready (m_rows_tready),
    .row_sent      (row_sent),
    .held          (output_held)
  );

  // ---- Status and control -------------------------------------------------
  dmu_status u_status (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .row_sent       (row_sent),
    .miss_event     (miss_event),
    .rows_in_flight (rows_in_flight),
    .packer_busy    (packer_busy),
    .fifo_level     (fifo_level),
    .busy           (busy),
    .row_count      (row_count),
    .miss_count     (miss_count)
  );

  dmu_control u_control (
    .ctl_clk        (ctl_clk),
    .ctl_reset_n    (ctl_reset_n),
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
    .query_open     (query_open),
    .load_active    (load_active),
    .busy           (busy),
    .fifo_level     (fifo_level),
    .row_count      (row_count),
    .miss_count     (miss_count),
    .control_enable (control_enable),
    .control_base   (control_base)
  );

  // ---- Unused scan chains -------------------------------------------------
  assign scan_out[TOP_SCAN_CHAINS-1:LANES*TILE_SCAN_CHAINS] = '0;

endmodule
