// ============================================================================
// bank_queue_tb.sv : lane queue full flags of one bank
// ============================================================================

module bank_queue_tb;

  import dmu_pkg::*;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits
  // ==========================================================================

`ifdef BANK_QUEUE_FAULT
  localparam int FULL_AT      = QUEUE_FULL - 1;
`else
  localparam int FULL_AT      = QUEUE_FULL;
`endif

  // The top adds one register to each direction of the credit loop, and the
  // lane its request register, so requests and credits are delayed here by
  // the registers that lie outside the tile.
  localparam int REQUEST_DELAY = 2;
  localparam int CREDIT_DELAY  = 2;
  localparam int PHASE_CYCLES  = 400;
  localparam int DRAIN_LIMIT   = 200;
  localparam int CYCLE_LIMIT   = 6000;
  localparam int LOG_LIMIT     = 10;

  // ==========================================================================
  // Tile ports
  // ==========================================================================

  logic                                   clk;
  logic                                   rst_n;
  logic [TILE_SCAN_CHAINS-1:0]            scan_out;
  logic                                   head_valid;
  logic [VALUE_WIDTH-1:0]                 head_value;
  logic [LENGTH_WIDTH-1:0]                head_length;
  logic                                   request_valid;
  logic [1:0]                             request_bank;
  logic [ENTRY_WIDTH-1:0]                 request_entry;
  logic [SLOT_WIDTH-1:0]                  request_slot;
  logic [LANES-1:0]                       queue_valid;
  logic [LANES-1:0][ENTRY_WIDTH-1:0]      queue_entry;
  logic [LANES-1:0][SLOT_WIDTH-1:0]       queue_slot;
  logic [LANES-1:0]                       queue_credit;
  logic                                   response_valid;
  logic [1:0]                             response_lane;
  logic [SLOT_WIDTH-1:0]                  response_slot;
  logic [VALUE_WIDTH-1:0]                 response_value;
  logic [LENGTH_WIDTH-1:0]                response_length;
  logic                                   fill_pending;
  logic                                   miss_event;

  dmu_tile dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .lane_base           ('0),
    .lane_in_valid       (1'b0),
    .lane_in_code        ('0),
    .lane_in_slot        ('0),
    .head_valid          (head_valid),
    .head_value          (head_value),
    .head_length         (head_length),
    .head_credit         (1'b0),
    .request_valid       (request_valid),
    .request_bank        (request_bank),
    .request_entry       (request_entry),
    .request_slot        (request_slot),
    .request_credit      ('0),
    .queue_valid         (queue_valid),
    .queue_entry         (queue_entry),
    .queue_slot          (queue_slot),
    .queue_credit        (queue_credit),
    .response_valid      (response_valid),
    .response_lane       (response_lane),
    .response_slot       (response_slot),
    .response_value      (response_value),
    .response_length     (response_length),
    .return_valid        ('0),
    .return_slot         ('0),
    .return_value        ('0),
    .return_length       ('0),
    .cache_clear         (1'b0),
    .table_write_valid   (1'b0),
    .table_write_heap    (1'b0),
    .table_write_address ('0),
    .table_write_data    ('0),
    .fill_pending        (fill_pending),
    .miss_event          (miss_event)
  );

  // ---- Queue taps ------------------------------------------------------------
  logic [LANES-1:0] queue_full;
  logic [LANES-1:0] queue_push;
  logic [LANES-1:0] queue_pop;

  assign queue_full[0] = dut.u_bank.g_queue[0].u_lane_queue.queue_full;
  assign queue_full[1] = dut.u_bank.g_queue[1].u_lane_queue.queue_full;
  assign queue_full[2] = dut.u_bank.g_queue[2].u_lane_queue.queue_full;
  assign queue_full[3] = dut.u_bank.g_queue[3].u_lane_queue.queue_full;
  assign queue_push[0] = dut.u_bank.g_queue[0].u_lane_queue.push_valid;
  assign queue_push[1] = dut.u_bank.g_queue[1].u_lane_queue.push_valid;
  assign queue_push[2] = dut.u_bank.g_queue[2].u_lane_queue.push_valid;
  assign queue_push[3] = dut.u_bank.g_queue[3].u_lane_queue.push_valid;
  assign queue_pop[0]  = dut.u_bank.g_queue[0].u_lane_queue.pop;
  assign queue_pop[1]  = dut.u_bank.g_queue[1].u_lane_queue.pop;
  assign queue_pop[2]  = dut.u_bank.g_queue[2].u_lane_queue.pop;
  assign queue_pop[3]  = dut.u_bank.g_queue[3].u_lane_queue.pop;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int               errors          = 0;
  longint           cycle           = 0;
  logic [LANES-1:0] streaming       = '0;
  int               credits         [LANES];
  int               occupancy       [LANES];
  int               highest         [LANES];
  int               credit_waits    [LANES];
  bit               full_seen       [LANES];
  int               next_slot       [LANES];
  int               expected_slots  [LANES][$];
  logic [LANES-1:0] request_pipe    [REQUEST_DELAY];
  logic [LANES-1:0] credit_pipe     [CREDIT_DELAY];
  logic [LANES-1:0][ENTRY_WIDTH-1:0] entry_pipe [REQUEST_DELAY];
  logic [LANES-1:0][SLOT_WIDTH-1:0]  slot_pipe  [REQUEST_DELAY];

  function automatic void fail(string message);
    errors++;
    if (errors <= LOG_LIMIT)
      $display("CHECK FAILED cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_phase();
    for (int j = 0; j < LANES; j++) begin
      highest[j]      = 0;
      credit_waits[j] = 0;
      full_seen[j]    = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #0.4715;
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL bank_queue_tb: watchdog at %0d cycles", CYCLE_LIMIT);
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Lanes and top registers
  // ==========================================================================

  // Each lane spends one of its QUEUE_DEPTH credits per request and gets it
  // back CREDIT_DELAY cycles after the bank's queue_credit pulse.
  assign queue_valid = request_pipe[REQUEST_DELAY-1];
  assign queue_entry = entry_pipe[REQUEST_DELAY-1];
  assign queue_slot  = slot_pipe[REQUEST_DELAY-1];

  always @(posedge clk) begin
    logic [LANES-1:0]                  send;
    logic [LANES-1:0][ENTRY_WIDTH-1:0] entry;
    logic [LANES-1:0][SLOT_WIDTH-1:0]  slot;

    if (!rst_n) begin
      for (int j = 0; j < LANES; j++) begin
        credits[j]   = QUEUE_DEPTH;
        next_slot[j] = 0;
      end
      for (int i = 0; i < REQUEST_DELAY; i++)
        request_pipe[i] <= '0;
      for (int i = 0; i < CREDIT_DELAY; i++)
        credit_pipe[i] <= '0;
    end
    else begin
      for (int j = 0; j < LANES; j++) begin
        send[j]  = streaming[j] && credits[j] > 0;
        entry[j] = ENTRY_WIDTH'($urandom);
        slot[j]  = SLOT_WIDTH'(next_slot[j]);
        if (streaming[j] && !send[j])
          credit_waits[j]++;
        if (send[j]) begin
          next_slot[j] = (next_slot[j] + 1) % ROB_DEPTH;
          expected_slots[j].push_back(int'(slot[j]));
        end
        credits[j] = credits[j] - int'(send[j]) + int'(credit_pipe[CREDIT_DELAY-1][j]);
        if (credits[j] > QUEUE_DEPTH)
          fail($sformatf("lane %0d holds %0d credits", j, credits[j]));
      end

      request_pipe[0] <= send;
      entry_pipe[0]   <= entry;
      slot_pipe[0]    <= slot;
      for (int i = 1; i < REQUEST_DELAY; i++) begin
        request_pipe[i] <= request_pipe[i-1];
        entry_pipe[i]   <= entry_pipe[i-1];
        slot_pipe[i]    <= slot_pipe[i-1];
      end
      credit_pipe[0] <= queue_credit;
      for (int i = 1; i < CREDIT_DELAY; i++)
        credit_pipe[i] <= credit_pipe[i-1];
    end
  end

  // ==========================================================================
  // Queue and response checks
  // ==========================================================================

  // Values here are those before the edge, so the flag seen in a cycle is
  // compared with the count of pushes and pops of earlier cycles.
  always @(posedge clk) begin
    int expected;

    if (!rst_n || !dut.reset_n) begin
      for (int j = 0; j < LANES; j++)
        occupancy[j] = 0;
    end
    else begin
      for (int j = 0; j < LANES; j++) begin
        if (queue_full[j] !== (occupancy[j] >= FULL_AT))
          fail($sformatf("lane %0d queue holds %0d requests and its full flag is %b",
                         j, occupancy[j], queue_full[j]));
        if (queue_full[j] === 1'b1)
          full_seen[j] = 1'b1;
        occupancy[j] = occupancy[j] + int'(queue_push[j]) - int'(queue_pop[j]);
        if (occupancy[j] < 0 || occupancy[j] > QUEUE_DEPTH)
          fail($sformatf("lane %0d queue count %0d is outside 0 to %0d",
                         j, occupancy[j], QUEUE_DEPTH));
        if (occupancy[j] > highest[j])
          highest[j] = occupancy[j];
      end

      if (response_valid) begin
        if (expected_slots[response_lane].size() == 0)
          fail($sformatf("response to lane %0d with no request waiting", response_lane));
        else begin
          expected = expected_slots[response_lane].pop_front();
          if (int'(response_slot) != expected)
            fail($sformatf("response to lane %0d has slot %0d, request order gives %0d",
                           response_lane, response_slot, expected));
        end
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic drain();
    int waited;
    bit busy;

    streaming = '0;
    waited    = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = 1'b0;
      for (int j = 0; j < LANES; j++)
        if (credits[j] != QUEUE_DEPTH || expected_slots[j].size() != 0)
          busy = 1'b1;
      if (waited > DRAIN_LIMIT) begin
        fail("requests still outstanding after the lanes stopped");
        busy = 1'b0;
      end
    end while (busy);
  endtask

  initial begin
    rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    // four lanes into one bank
    clear_phase();
    streaming = '1;
    repeat (PHASE_CYCLES)
      @(negedge clk);
    drain();
    for (int j = 0; j < LANES; j++) begin
      $display("NOTE four lanes: lane %0d queue reached %0d of %0d", j, highest[j], QUEUE_DEPTH);
      if (!full_seen[j])
        fail($sformatf("lane %0d queue never set its full flag with four lanes contending", j));
    end

    // one lane alone
    for (int lane = 0; lane < LANES; lane++) begin
      clear_phase();
      streaming = LANES'(1) << lane;
      repeat (PHASE_CYCLES)
        @(negedge clk);
      drain();
      $display("NOTE lane %0d alone: queue reached %0d, %0d cycles without a credit",
               lane, highest[lane], credit_waits[lane]);
      if (full_seen[lane])
        fail($sformatf("lane %0d queue set its full flag while streaming alone", lane));
      if (credit_waits[lane] != 0)
        fail($sformatf("lane %0d ran out of credits while streaming alone", lane));
    end

    if (errors == 0) begin
      $display("PASS bank_queue_tb: every contending lane queue set its full flag");
      $finish;
    end
    else begin
      $display("FAIL bank_queue_tb: %0d checks failed", errors);
      $fatal(1, "bank_queue_tb failed");
    end
  end

endmodule
