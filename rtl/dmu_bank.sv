// ============================================================================
// dmu_bank.sv : lane queues, arbiter, offset table, heap and rotator
// ============================================================================

module dmu_bank
  import dmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // ---- Lane queues ------------------------------------------------------
  input  logic [LANES-1:0]                  queue_valid,
  input  logic [LANES-1:0][ENTRY_WIDTH-1:0] queue_entry,
  input  logic [LANES-1:0][SLOT_WIDTH-1:0]  queue_slot,
  output logic [LANES-1:0]                  queue_credit,

  // ---- Response ---------------------------------------------------------
  output logic                              response_valid,
  output logic [1:0]                        response_lane,
  output logic [SLOT_WIDTH-1:0]             response_slot,
  output logic [VALUE_WIDTH-1:0]            response_value,
  output logic [LENGTH_WIDTH-1:0]           response_length,

  // ---- Table writes -----------------------------------------------------
  input  logic                              table_write_valid,
  input  logic                              table_write_heap,
  input  logic [8:0]                        table_write_address,
  input  logic [127:0]                      table_write_data
);

  localparam int REQUEST_WIDTH = ENTRY_WIDTH + SLOT_WIDTH;
  localparam int LENGTH_LIMIT  = VALUE_BYTES;

  // ==========================================================================
  // Lane queues
  // ==========================================================================

  logic [LANES-1:0]                       grant;
  logic [LANES-1:0]                       queue_not_empty;
  // Full flags feed only the revision B1 arbiter
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                       queue_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][REQUEST_WIDTH-1:0]    queue_head;

  for (genvar j = 0; j < LANES; j++) begin : g_queue
    dmu_lane_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (REQUEST_WIDTH)
    ) u_lane_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .push_valid (queue_valid[j]),
      .push_data  ({queue_slot[j], queue_entry[j]}),
      .pop        (grant[j]),
      .head_data  (queue_head[j]),
      .not_empty  (queue_not_empty[j]),
      .queue_full (queue_full[j])
    );
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // The arbiter sees only flop outputs, so the grant and pointer loop stays short.
  dmu_arbiter #(
    .REQUESTERS (LANES)
  ) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (queue_not_empty),
    .grant   (grant)
  );

  // ==========================================================================
  // Granted request
  // ==========================================================================

  logic                                   granted;
  logic [1:0]                             granted_lane;
  logic [REQUEST_WIDTH-1:0]               granted_request;
  logic [ENTRY_WIDTH-1:0]                 granted_entry;
  logic [SLOT_WIDTH-1:0]                  granted_slot;

  // A queue holding a request is always granted one
  assign granted = queue_not_empty != '0;

  always_comb begin
    granted_lane    = '0;
    granted_request = '0;
    for (int j = 0; j < LANES; j++) begin
      granted_lane    = granted_lane    | ({2{grant[j]}} & 2'(j));
      granted_request = granted_request | ({REQUEST_WIDTH{grant[j]}} & queue_head[j]);
    end
  end

  assign granted_entry = granted_request[ENTRY_WIDTH-1:0];
  assign granted_slot  = granted_request[REQUEST_WIDTH-1:ENTRY_WIDTH];

  // Queue credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_credit <= '0;
    end
    else begin
      queue_credit <= grant;
    end
  end

  // ==========================================================================
  // Offset table read
  // ==========================================================================

  logic                                   offset_write;
  logic                                   offset_enable;
  logic [7:0]                             offset_address;
  logic [127:0]                           offset_read_data;

  assign offset_write   = table_write_valid & ~table_write_heap;
  assign offset_enable  = offset_write | granted;
  assign offset_address = offset_write ? table_write_address[7:0] : granted_entry[ENTRY_WIDTH-1:2];

  dmu_sram_256x128 u_offset_table (
    .clk          (clk),
    .chip_enable  (offset_enable),
    .write_enable (offset_write),
    .address      (offset_address),
    .write_data   (table_write_data),
    .read_data    (offset_read_data)
  );

  logic                                   offset_valid;
  logic [1:0]                             offset_lane;
  logic [SLOT_WIDTH-1:0]                  offset_slot;
  logic [1:0]                             offset_field;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset_valid <= 1'b0;
    end
    else begin
      offset_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      offset_lane  <= granted_lane;
      offset_slot  <= granted_slot;
      offset_field <= granted_entry[1:0];
    end
  end

  // ==========================================================================
  // Heap address
  // ==========================================================================

  logic [12:0]                            heap_offset;
  logic [LENGTH_WIDTH-1:0]                field_length;
  logic [LENGTH_WIDTH-1:0]                value_length;
  logic [8:0]                             heap_word;
  logic [7:0]                             even_read_address;
  logic [7:0]                             odd_read_address;

  assign heap_offset  = offset_read_data[32*offset_field +: 13];
  assign field_length = offset_read_data[32*offset_field + 16 +: LENGTH_WIDTH];
  assign value_length = (field_length > LENGTH_WIDTH'(LENGTH_LIMIT)) ? LENGTH_WIDTH'(LENGTH_LIMIT) : field_length;
  assign heap_word    = heap_offset[12:4];

  // The window is the value's first word and the next one, wrapping from word 511 to 0.
  assign odd_read_address  = heap_word[8:1];
  assign even_read_address = heap_word[0] ? heap_word[8:1] + 8'd1 : heap_word[8:1];

  // ==========================================================================
  // Heap read
  // ==========================================================================

  logic                                   even_write;
  logic                                   odd_write;
  logic [127:0]                           even_read_data;
  logic [127:0]                           odd_read_data;

  assign even_write = table_write_valid & table_write_heap & ~table_write_address[0];
  assign odd_write  = table_write_valid & table_write_heap & table_write_address[0];

  dmu_sram_256x128 u_heap_even (
    .clk          (clk),
    .chip_enable  (even_write | offset_valid),
    .write_enable (even_write),
    .address      (even_write ? table_write_address[8:1] : even_read_address),
    .write_data   (table_write_data),
    .read_data    (even_read_data)
  );

  dmu_sram_256x128 u_heap_odd (
    .clk          (clk),
    .chip_enable  (odd_write | offset_valid),
    .write_enable (odd_write),
    .address      (odd_write ? table_write_address[8:1] : odd_read_address),
    .write_data   (table_write_data),
    .read_data    (odd_read_data)
  );

  logic                                   heap_valid;
  logic [1:0]                             heap_lane;
  logic [SLOT_WIDTH-1:0]                  heap_slot;
  logic [3:0]                             heap_start;
  logic                                   heap_first_odd;
  logic [LENGTH_WIDTH-1:0]                heap_length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      heap_valid <= 1'b0;
    end
    else begin
      heap_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      heap_lane      <= offset_lane;
      heap_slot      <= offset_slot;
      heap_start     <= heap_offset[3:0];
      heap_first_odd <= heap_word[0];
      heap_length    <= value_length;
    end
  end

  // ==========================================================================
  // Rotator and response register
  // ==========================================================================

  logic [127:0]                           first_word;
  logic [127:0]                           second_word;
  logic [VALUE_WIDTH-1:0]                 rotated_value;

  assign first_word  = heap_first_odd ? odd_read_data : even_read_data;
  assign second_word = heap_first_odd ? even_read_data : odd_read_data;

  dmu_rotator u_rotator (
    .first_word  (first_word),
    .second_word (second_word),
    .start       (heap_start),
    .length      (heap_length),
    .value       (rotated_value)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= heap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (heap_valid) begin
      response_lane   <= heap_lane;
      response_slot   <= heap_slot;
      response_value  <= rotated_value;
      response_length <= heap_length;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      offset_port_free : assert (!(offset_write && granted));
      heap_port_free : assert (!(table_write_valid && table_write_heap && offset_valid));
    end
  end

endmodule
