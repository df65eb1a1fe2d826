// ============================================================================
// dmu_arbiter.sv : round-robin grant with a one-hot pointer
// ============================================================================

module dmu_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic [REQUESTERS-1:0]           request,
  output logic [REQUESTERS-1:0]           grant
);

  // ==========================================================================
  // Priority pointer
  // ==========================================================================

  // Requester with the highest priority this cycle
  logic [REQUESTERS-1:0]          priority_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_pointer <= REQUESTERS'(1);
    end
    else if (request != '0) begin
      priority_pointer <= {grant[REQUESTERS-2:0], grant[REQUESTERS-1]};
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // Requester j wins when the pointer sits at p and no requester from p to the one before j asks.
  logic                           blocked;

  always_comb begin
    grant = '0;
    for (int j = 0; j < REQUESTERS; j++) begin
      for (int p = 0; p < REQUESTERS; p++) begin
        blocked = 1'b0;
        for (int d = 0; d < REQUESTERS; d++) begin
          if (d < (j - p + REQUESTERS) % REQUESTERS) begin
            blocked = blocked | request[(p + d) % REQUESTERS];
          end
        end
        grant[j] = grant[j] | (priority_pointer[p] & request[j] & ~blocked);
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      one_grant : assert ((grant & (grant - REQUESTERS'(1))) == '0);
      grant_when_asked : assert ((request != '0) == (grant != '0));
      pointer_one_hot : assert (priority_pointer != '0
                                && (priority_pointer & (priority_pointer - REQUESTERS'(1))) == '0);
    end
  end

endmodule
