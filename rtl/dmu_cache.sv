// ============================================================================
// dmu_cache.sv : two-way hot-entry cache with read-modify-write fill
// ============================================================================

module dmu_cache
  import dmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  // ---- Lookup -----------------------------------------------------------
  input  logic                            lookup_valid,
  input  logic [INDEX_WIDTH-1:0]          lookup_index,
  input  logic [SLOT_WIDTH-1:0]           lookup_slot,

  // ---- Result -----------------------------------------------------------
  output logic                            result_valid,
  output logic                            result_hit,
  output logic [INDEX_WIDTH-1:0]          result_index,
  output logic [SLOT_WIDTH-1:0]           result_slot,
  output logic [VALUE_WIDTH-1:0]          result_value,
  output logic [LENGTH_WIDTH-1:0]         result_length,

  // ---- Fill -------------------------------------------------------------
  input  logic                            fill_valid,
  input  logic [INDEX_WIDTH-1:0]          fill_index,
  input  logic [VALUE_WIDTH-1:0]          fill_value,
  input  logic [LENGTH_WIDTH-1:0]         fill_length,
  input  logic                            clear,
  output logic                            fill_busy
);

  // ---- Geometry ---------------------------------------------------------
  localparam int SETS       = 64;
  localparam int SET_WIDTH  = 6;
  localparam int TAG_WIDTH  = INDEX_WIDTH - SET_WIDTH;
  localparam int WAY_WIDTH  = 128;
  localparam int LENGTH_LSB = VALUE_WIDTH;
  localparam int TAG_LSB    = VALUE_WIDTH + LENGTH_WIDTH;
  localparam int USED_WIDTH = TAG_LSB + TAG_WIDTH;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_CHECK,
    FILL_WRITE
  } fill_state_t;

  // ==========================================================================
  // Valid and LRU bits
  // ==========================================================================

  logic [SETS-1:0][1:0]           way_valid;
  logic [SETS-1:0]                least_recent;

  // ==========================================================================
  // Fill register
  // ==========================================================================

  fill_state_t                    fill_state;
  logic [SET_WIDTH-1:0]           fill_set;
  logic [TAG_WIDTH-1:0]           fill_tag;
  logic [VALUE_WIDTH-1:0]         fill_value_q;
  logic [LENGTH_WIDTH-1:0]        fill_length_q;
  logic [USED_WIDTH-1:0]          other_way;
  logic                           victim_way;

  // ==========================================================================
  // Way fields of the word just read
  // ==========================================================================

  logic [2*WAY_WIDTH-1:0]         sram_read_data;
  logic [1:0][VALUE_WIDTH-1:0]    read_value;
  logic [1:0][LENGTH_WIDTH-1:0]   read_length;
  logic [1:0][TAG_WIDTH-1:0]      read_tag;
  logic [1:0][USED_WIDTH-1:0]     read_used;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      read_value[w]  = sram_read_data[w*WAY_WIDTH +: VALUE_WIDTH];
      read_length[w] = sram_read_data[w*WAY_WIDTH + LENGTH_LSB +: LENGTH_WIDTH];
      read_tag[w]    = sram_read_data[w*WAY_WIDTH + TAG_LSB +: TAG_WIDTH];
      read_used[w]   = sram_read_data[w*WAY_WIDTH +: USED_WIDTH];
    end
  end

  // ==========================================================================
  // Fill check
  // ==========================================================================

  logic [1:0]                     fill_way_valid;
  logic                           fill_least_recent;
  logic [1:0]                     fill_way_match;
  logic                           fill_present;
  logic                           fill_victim;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      fill_way_match[w] = fill_way_valid[w] && read_tag[w] == fill_tag;
    end
  end

  // An entry already held in the set is not filled twice
  assign fill_present = |fill_way_match;

  // Victim is an invalid way, way 0 first, else the LRU way
  assign fill_victim = fill_way_valid[0] & (~fill_way_valid[1] | fill_least_recent);

  // ==========================================================================
  // Macro port
  // ==========================================================================

  logic                           fill_reading;
  logic                           fill_write_direct;
  logic                           fill_write_held;
  logic                           fill_writing;
  logic                           write_victim;
  logic [USED_WIDTH-1:0]          write_other;
  logic                           sram_enable;
  logic [SET_WIDTH-1:0]           sram_address;
  logic [WAY_WIDTH-1:0]           new_way_word;
  logic [WAY_WIDTH-1:0]           other_way_word;
  logic [2*WAY_WIDTH-1:0]         sram_write_data;

  // Fills use only cycles without a lookup. The write goes out straight from the read
  // data when the cycle after the read is free, and from the fill register otherwise.
  assign fill_reading   = fill_state == FILL_READ && !lookup_valid;
  assign fill_write_direct = fill_state == FILL_CHECK && !fill_present && !lookup_valid;
  assign fill_write_held   = fill_state == FILL_WRITE && !lookup_valid;
  assign fill_writing  = fill_write_direct | fill_write_held;

  // Write data selected by state alone, so the tag compare drives only the enables
  assign write_victim = fill_state == FILL_CHECK ? fill_victim : victim_way;
  assign write_other  = fill_state == FILL_CHECK ? read_used[~fill_victim] : other_way;

  assign sram_enable  = lookup_valid | fill_reading | fill_writing;
  assign sram_address = lookup_valid ? lookup_index[SET_WIDTH-1:0] : fill_set;

  assign new_way_word   = WAY_WIDTH'({fill_tag, fill_length_q, fill_value_q});
  assign other_way_word = WAY_WIDTH'(write_other);

  assign sram_write_data = write_victim ? {new_way_word, other_way_word} : {other_way_word, new_way_word};

  dmu_sram_64x256 u_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (fill_writing),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // ==========================================================================
  // Lookup, read stage
  // ==========================================================================

  logic                           stage_valid;
  logic [INDEX_WIDTH-1:0]         stage_index;
  logic [SLOT_WIDTH-1:0]          stage_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      stage_index <= lookup_index;
      stage_slot  <= lookup_slot;
    end
  end

  // ==========================================================================
  // Lookup, tag compare and way select
  // ==========================================================================

  logic [SET_WIDTH-1:0]           stage_set;
  logic [TAG_WIDTH-1:0]           stage_tag;
  logic [1:0]                     stage_way_valid;
  logic [1:0]                     hit_way;
  logic                           hit;

  assign stage_set       = stage_index[SET_WIDTH-1:0];
  assign stage_tag       = stage_index[INDEX_WIDTH-1:SET_WIDTH];
  assign stage_way_valid = way_valid[stage_set];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      hit_way[w] = stage_way_valid[w] && read_tag[w] == stage_tag;
    end
  end

  assign hit = |hit_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      result_hit    <= hit;
      result_index  <= stage_index;
      result_slot   <= stage_slot;
      result_value  <= hit_way[0] ? read_value[0] : read_value[1];
      result_length <= hit_way[0] ? read_length[0] : read_length[1];
    end
  end

  // ==========================================================================
  // Fill state
  // ==========================================================================

  // A newer response replaces a fill only until that fill has read its set. The
  // register takes the next response in the cycle its write goes out, or in a
  // free check cycle, so the load enable does not wait for the tag compare.
  logic                           fill_load;

  assign fill_load = fill_valid && (fill_state == FILL_IDLE
                                 || (fill_state == FILL_READ && !fill_reading)
                                 || (fill_state == FILL_CHECK && !lookup_valid)
                                 || fill_write_held);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      fill_state <= FILL_IDLE;
    end
    else if (fill_load) begin
      fill_state <= FILL_READ;
    end
    else begin
      case (fill_state)
        FILL_READ : begin
          if (fill_reading) begin
            fill_state <= FILL_CHECK;
          end
        end
        FILL_CHECK : begin
          if (fill_present || !lookup_valid) begin
            fill_state <= FILL_IDLE;
          end
          else begin
            fill_state <= FILL_WRITE;
          end
        end
        FILL_WRITE : begin
          if (fill_write_held) begin
            fill_state <= FILL_IDLE;
          end
        end
        default : begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_set      <= fill_index[SET_WIDTH-1:0];
      fill_tag      <= fill_index[INDEX_WIDTH-1:SET_WIDTH];
      fill_value_q  <= fill_value;
      fill_length_q <= fill_length;
    end
  end

  // Other way as just read, held while lookups take the port
  always_ff @(posedge clk) begin
    if (fill_state == FILL_CHECK) begin
      victim_way <= fill_victim;
      other_way  <= read_used[~fill_victim];
    end
  end

  assign fill_busy = fill_state != FILL_IDLE;

  // ==========================================================================
  // Valid and LRU update
  // ==========================================================================

  // A fill write reaches the valid and LRU bits one edge after the macro write.
  // A lookup compares tags one cycle after its read, so it still sees bits that
  // match the macro contents, and the fill check compare drives no set decode.
  logic [1:0]                     victim_mask;
  logic                           update_pending;
  logic [SET_WIDTH-1:0]           update_set;
  logic [1:0]                     update_mask;

  assign victim_mask = write_victim ? 2'b10 : 2'b01;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      update_pending <= 1'b0;
    end
    else begin
      update_pending <= fill_writing;
    end
  end

  always_ff @(posedge clk) begin
    update_set  <= fill_set;
    update_mask <= victim_mask;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      way_valid <= '0;
    end
    else if (update_pending) begin
      way_valid[update_set] <= way_valid[update_set] | update_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      least_recent <= '0;
    end
    else begin
      if (stage_valid && hit) begin
        least_recent[stage_set] <= hit_way[0];
      end
      if (update_pending) begin
        least_recent[update_set] <= update_mask[0];
      end
    end
  end

  // ==========================================================================
  // Valid and LRU copy of the fill set
  // ==========================================================================

  // The bits of the fill set are copied at the read edge, so the check cycle
  // after the macro read has no 64-way select. The copy takes in the updates
  // made at that same edge, so it equals the live bits.
  logic                           copy_hit_update;
  logic                           copy_fill_update;

  assign copy_hit_update  = stage_valid && hit && stage_set == fill_set;
  assign copy_fill_update = update_pending && update_set == fill_set;

  always_ff @(posedge clk) begin
    if (copy_fill_update) begin
      fill_way_valid    <= way_valid[fill_set] | update_mask;
      fill_least_recent <= update_mask[0];
    end
    else if (copy_hit_update) begin
      fill_way_valid    <= way_valid[fill_set];
      fill_least_recent <= hit_way[0];
    end
    else begin
      fill_way_valid    <= way_valid[fill_set];
      fill_least_recent <= least_recent[fill_set];
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      one_way_per_entry : assert (!(stage_valid && hit_way == 2'b11));
      fill_read_data_free : assert (!(stage_valid && fill_state == FILL_CHECK));
      one_update_per_set : assert (!(copy_hit_update && copy_fill_update));
      fill_copy_current : assert (fill_state != FILL_CHECK
                                  || (fill_way_valid == way_valid[fill_set]
                                      && fill_least_recent == least_recent[fill_set]));
    end
  end

endmodule
