// ============================================================================
// dmu_rotator.sv : extracts one value from a 32-byte heap window
// ============================================================================

module dmu_rotator
  import dmu_pkg::*;
(
  input  logic [127:0]                    first_word,
  input  logic [127:0]                    second_word,
  input  logic [3:0]                      start,
  input  logic [LENGTH_WIDTH-1:0]         length,
  output logic [VALUE_WIDTH-1:0]          value
);

  // ==========================================================================
  // Byte shift
  // ==========================================================================

  logic [255:0]                   window;
  logic [255:0]                   shifted;

  assign window  = {second_word, first_word};
  assign shifted = window >> {start, 3'b000};

  // ==========================================================================
  // Length mask
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < VALUE_BYTES; i++) begin
      value[8*i +: 8] = (LENGTH_WIDTH'(i) < length) ? shifted[8*i +: 8] : 8'h00;
    end
  end

endmodule
