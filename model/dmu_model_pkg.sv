// ============================================================================
// dmu_model_pkg.sv : transaction-level reference model of the materializer
// ============================================================================

package dmu_model_pkg;

  import dmu_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BANKS          = 4;
  localparam int ENTRIES        = 4096;
  localparam int OFFSET_WORDS   = 256;
  localparam int HEAP_WORDS     = 512;
  localparam int HEAP_BYTES     = 8192;
  localparam int ROW_BYTES      = 64;
  localparam int FIXED_BYTES    = 16;
  localparam int CACHE_SETS     = 64;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [7:0] ADDRESS_CONTROL    = 8'h00;
  localparam bit [7:0] ADDRESS_STATUS     = 8'h04;
  localparam bit [7:0] ADDRESS_FIFO_LEVEL = 8'h08;
  localparam bit [7:0] ADDRESS_BASE0      = 8'h10;
  localparam bit [7:0] ADDRESS_BASE1      = 8'h14;
  localparam bit [7:0] ADDRESS_BASE2      = 8'h18;
  localparam bit [7:0] ADDRESS_BASE3      = 8'h1C;
  localparam bit [7:0] ADDRESS_ROW_COUNT  = 8'h20;
  localparam bit [7:0] ADDRESS_MISS_COUNT = 8'h24;

  localparam bit [31:0] MASK_CONTROL    = 32'h0000_0001;
  localparam bit [31:0] MASK_BASE       = 32'h0000_0FFF;
  localparam bit [31:0] MASK_FIFO_LEVEL = 32'h0000_007F;

  // ==========================================================================
  // Transactions
  // ==========================================================================

  typedef struct packed {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
  } row_t;

  typedef struct packed {
    bit [127:0] data;
    bit [11:0]  user;
    bit         last;
  } load_beat_t;

  typedef bit [LANES-1:0][INDEX_WIDTH-1:0] bases_t;

  // ---- Field decoding ----------------------------------------------------
  function automatic int field_offset(bit [31:0] field);
    return int'(field[12:0]);
  endfunction

  function automatic int field_length(bit [31:0] field);
    int length;
    length = int'(field[19:16]);
    if (length > VALUE_BYTES)
      length = VALUE_BYTES;
    return length;
  endfunction

  function automatic int index_of(bit [CODE_WIDTH-1:0] code, bit [INDEX_WIDTH-1:0] base);
    bit [INDEX_WIDTH-1:0] index;
    index = code[INDEX_WIDTH-1:0] + base;
    return int'(index);
  endfunction

  function automatic bit [11:0] offset_user(int bank, int word, bit spare);
    bit [11:0] user;
    user        = '0;
    user[1:0]   = bank[1:0];
    user[9:2]   = word[7:0];
    user[10]    = spare;
    return user;
  endfunction

  function automatic bit [11:0] heap_user(int bank, int word);
    bit [11:0] user;
    user        = '0;
    user[1:0]   = bank[1:0];
    user[10:2]  = word[8:0];
    user[11]    = 1'b1;
    return user;
  endfunction

  // ==========================================================================
  // Seeded generator
  // ==========================================================================

  // Stimulus draws from its own generator so that a run repeats for a given
  // seed whatever the simulator does with $urandom.
  class dmu_random;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      value = next();
      if (limit == 0)
        return 0;
      return value[63:32] % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // ==========================================================================
  // Dictionary content
  // ==========================================================================

  // Full intended content of every bank. Values are packed back to back from a
  // start near the top of each heap, so a few low indices wrap from heap byte
  // 8191 to 0. Fields carry random bits where the format ignores them.
  class dmu_dictionary;

    bit [127:0] offset_word [BANKS][OFFSET_WORDS];
    bit [127:0] heap_word   [BANKS][HEAP_WORDS];

    function new();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < OFFSET_WORDS; w++)
          offset_word[b][w] = '0;
        for (int w = 0; w < HEAP_WORDS; w++)
          heap_word[b][w] = '0;
      end
    endfunction

    function void generate_content(bit [63:0] seed);
      dmu_random random;
      int        pointer;
      int        raw_length;
      int        word;
      int        slot;
      bit [31:0] field;
      bit [7:0]  value;

      random = new(seed);

      // heap bytes
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < HEAP_WORDS; w++) begin
          for (int i = 0; i < 16; i++) begin
            value = 8'(random.range(1, 255));
            if (random.chance(2))
              value = 8'h00;
            heap_word[b][w][8*i +: 8] = value;
          end
        end
      end

      // offset fields
      for (int b = 0; b < BANKS; b++) begin
        pointer = HEAP_BYTES - 20 - 13 * b;
        for (int e = 0; e < ENTRIES / BANKS; e++) begin
          if (random.chance(5))
            raw_length = 0;
          else if (random.chance(5))
            raw_length = random.range(13, 15);
          else if (random.chance(10))
            raw_length = 12;
          else
            raw_length = random.range(1, 12);

          field         = 32'(random.below(32'hFFFF_FFFF));
          field[12:0]   = 13'(pointer % HEAP_BYTES);
          field[19:16]  = 4'(raw_length);

          word = e >> 2;
          slot = e & 3;
          offset_word[b][word][32*slot +: 32] = field;
          pointer = (pointer + field_length(field)) % HEAP_BYTES;
        end
      end
    endfunction

    function bit [31:0] field_of(int index);
      int bank;
      bank = index & 3;
      return offset_word[bank][(index >> 4) & 255][32*((index >> 2) & 3) +: 32];
    endfunction

  endclass

  // ==========================================================================
  // Load plans
  // ==========================================================================

  // A plan collects the table words that a set of entries needs and turns
  // them into load beats.
  class dmu_load_plan;

    bit         offset_needed [BANKS][OFFSET_WORDS];
    bit         heap_needed   [BANKS][HEAP_WORDS];
    load_beat_t beats[$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < OFFSET_WORDS; w++)
          offset_needed[b][w] = 0;
        for (int w = 0; w < HEAP_WORDS; w++)
          heap_needed[b][w] = 0;
      end
      beats.delete();
    endfunction

    function void add_entry(dmu_dictionary dictionary, int index);
      bit [31:0] field;
      int        bank;
      int        offset;
      int        length;

      index  = index % ENTRIES;
      bank   = index & 3;
      field  = dictionary.field_of(index);
      offset = field_offset(field);
      length = field_length(field);
      offset_needed[bank][(index >> 4) & 255] = 1;
      for (int i = 0; i < length; i++)
        heap_needed[bank][((offset + i) % HEAP_BYTES) >> 4] = 1;
    endfunction

    function void add_window(dmu_dictionary dictionary, int first_index, int count);
      for (int i = 0; i < count; i++)
        add_entry(dictionary, (first_index + i) % ENTRIES);
    endfunction

    function void add_everything();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < OFFSET_WORDS; w++)
          offset_needed[b][w] = 1;
        for (int w = 0; w < HEAP_WORDS; w++)
          heap_needed[b][w] = 1;
      end
    endfunction

    // Heap words go first in a random order, then the offset words, so that a
    // load does not follow the table layout.
    function void build_beats(dmu_dictionary dictionary, bit [63:0] seed);
      dmu_random  random;
      load_beat_t beat;
      int         position;

      random = new(seed);
      beats.delete();

      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < HEAP_WORDS; w++) begin
          if (heap_needed[b][w]) begin
            beat.data = dictionary.heap_word[b][w];
            beat.user = heap_user(b, w);
            beat.last = 0;
            position  = int'(random.below(beats.size() + 1));
            beats.insert(position, beat);
          end
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < OFFSET_WORDS; w++) begin
          if (offset_needed[b][w]) begin
            beat.data = dictionary.offset_word[b][w];
            beat.user = offset_user(b, w, random.chance(50));
            beat.last = 0;
            beats.push_back(beat);
          end
        end
      end

      if (beats.size() > 0)
        beats[beats.size() - 1].last = 1;
    endfunction

  endclass

  // ==========================================================================
  // Device image and expected rows
  // ==========================================================================

  // What the block holds: every word written by an accepted load beat. Words
  // never written, or cut by a core reset in mid-load, are unknown.
  class dmu_model;

    bit [127:0] offset_word  [BANKS][OFFSET_WORDS];
    bit         offset_known [BANKS][OFFSET_WORDS];
    bit [127:0] heap_word    [BANKS][HEAP_WORDS];
    bit         heap_known   [BANKS][HEAP_WORDS];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < OFFSET_WORDS; w++) begin
          offset_word[b][w]  = '0;
          offset_known[b][w] = 0;
        end
        for (int w = 0; w < HEAP_WORDS; w++) begin
          heap_word[b][w]  = '0;
          heap_known[b][w] = 0;
        end
      end
    endfunction

    function void forget_plan(dmu_load_plan plan);
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < OFFSET_WORDS; w++)
          if (plan.offset_needed[b][w])
            offset_known[b][w] = 0;
        for (int w = 0; w < HEAP_WORDS; w++)
          if (plan.heap_needed[b][w])
            heap_known[b][w] = 0;
      end
    endfunction

    function void apply_beat(bit [11:0] user, bit [127:0] data);
      int bank;
      bank = int'(user[1:0]);
      if (user[11]) begin
        heap_word[bank][user[10:2]]  = data;
        heap_known[bank][user[10:2]] = 1;
      end
      else begin
        offset_word[bank][user[9:2]]  = data;
        offset_known[bank][user[9:2]] = 1;
      end
    endfunction

    function bit [31:0] field_of(int index);
      int bank;
      bank = index & 3;
      return offset_word[bank][(index >> 4) & 255][32*((index >> 2) & 3) +: 32];
    endfunction

    function bit entry_known(int index);
      bit [31:0] field;
      int        bank;
      int        offset;
      int        length;

      index = index % ENTRIES;
      bank  = index & 3;
      if (!offset_known[bank][(index >> 4) & 255])
        return 0;
      field  = field_of(index);
      offset = field_offset(field);
      length = field_length(field);
      for (int i = 0; i < length; i++)
        if (!heap_known[bank][((offset + i) % HEAP_BYTES) >> 4])
          return 0;
      return 1;
    endfunction

    function int value_length(int index);
      return field_length(field_of(index % ENTRIES));
    endfunction

    function bit [7:0] value_byte(int index, int position);
      bit [31:0] field;
      int        bank;
      int        address;

      index   = index % ENTRIES;
      bank    = index & 3;
      field   = field_of(index);
      address = (field_offset(field) + position) % HEAP_BYTES;
      return heap_word[bank][address >> 4][8*(address & 15) +: 8];
    endfunction

    // Returns 0 when a lookup reads an entry that the block does not hold.
    function bit expected_row(bit [63:0] codes, bases_t bases, int row_number, bit last,
                              output row_t row);
      int index;
      int length;
      int position;

      row.data       = '0;
      row.keep       = '0;
      row.last       = last;
      row.data[31:0] = 32'(row_number);
      position       = FIXED_BYTES;

      for (int k = 0; k < LANES; k++) begin
        index = index_of(codes[CODE_WIDTH*k +: CODE_WIDTH], bases[k]);
        if (!entry_known(index))
          return 0;
        length = value_length(index);
        row.data[8*(4+2*k) +: 8] = 8'(position);
        row.data[8*(5+2*k) +: 8] = 8'(length);
        for (int i = 0; i < length; i++)
          row.data[8*(position+i) +: 8] = value_byte(index, i);
        position += length;
      end

      for (int i = 0; i < position; i++)
        row.keep[i] = 1'b1;
      return 1;
    endfunction

  endclass

  // ==========================================================================
  // Cache contents
  // ==========================================================================

  // Valid bits, tags and LRU bit of every lane's cache, for lookups made one
  // at a time on an idle block, so that every fill is written before the
  // next lookup. Under traffic a fill can be delayed or dropped, and the
  // prediction then no longer holds.
  class dmu_cache_model;

    bit       valid        [LANES][CACHE_SETS][2];
    bit [5:0] tag          [LANES][CACHE_SETS][2];
    bit       least_recent [LANES][CACHE_SETS];

    function new();
      clear();
      for (int k = 0; k < LANES; k++)
        for (int s = 0; s < CACHE_SETS; s++)
          least_recent[k][s] = 1'b0;
    endfunction

    // A load clears the valid bits and leaves the LRU bits.
    function void clear();
      for (int k = 0; k < LANES; k++)
        for (int s = 0; s < CACHE_SETS; s++)
          for (int w = 0; w < 2; w++)
            valid[k][s][w] = 1'b0;
    endfunction

    // Returns 1 for a hit. A miss fills an invalid way, way 0 first, or else
    // the LRU way, and the other way becomes the LRU one.
    function bit lookup(int lane, int index);
      int set;
      int victim;
      bit [5:0] index_tag;

      set       = index % CACHE_SETS;
      index_tag = 6'((index % ENTRIES) / CACHE_SETS);
      for (int w = 0; w < 2; w++) begin
        if (valid[lane][set][w] && tag[lane][set][w] == index_tag) begin
          least_recent[lane][set] = (w == 0);
          return 1'b1;
        end
      end

      if (!valid[lane][set][0])
        victim = 0;
      else if (!valid[lane][set][1])
        victim = 1;
      else
        victim = least_recent[lane][set] ? 1 : 0;
      valid[lane][set][victim] = 1'b1;
      tag[lane][set][victim]   = index_tag;
      least_recent[lane][set]  = (victim == 0);
      return 1'b0;
    endfunction

  endclass

  // ==========================================================================
  // Register file
  // ==========================================================================

  class dmu_register_model;

    bit [31:0] control;
    bit [31:0] base [LANES];

    function new();
      reset();
    endfunction

    function void reset();
      control = '0;
      for (int k = 0; k < LANES; k++)
        base[k] = '0;
    endfunction

    static function bit is_control_register(bit [7:0] address);
      bit [7:0] word;
      word = {address[7:2], 2'b00};
      return word == ADDRESS_CONTROL || (word >= ADDRESS_BASE0 && word <= ADDRESS_BASE3);
    endfunction

    function bit [31:0] value(bit [7:0] address);
      bit [7:0] word;
      word = {address[7:2], 2'b00};
      if (word == ADDRESS_CONTROL)
        return control;
      if (word >= ADDRESS_BASE0 && word <= ADDRESS_BASE3)
        return base[word[3:2]];
      return '0;
    endfunction

    function void write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [7:0]  word;
      bit [31:0] merged;

      word   = {address[7:2], 2'b00};
      merged = value(address);
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          merged[8*i +: 8] = data[8*i +: 8];

      if (word == ADDRESS_CONTROL)
        control = merged & MASK_CONTROL;
      else if (word >= ADDRESS_BASE0 && word <= ADDRESS_BASE3)
        base[word[3:2]] = merged & MASK_BASE;
    endfunction

    function bases_t bases();
      bases_t result;
      for (int k = 0; k < LANES; k++)
        result[k] = base[k][INDEX_WIDTH-1:0];
      return result;
    endfunction

  endclass

  // ==========================================================================
  // Model self-test
  // ==========================================================================

  // Rows worked by hand from the row format. Each expected row is listed as
  // its first bytes, with every later byte zero and tkeep covering exactly
  // the listed bytes up to the end of the variable part.
  function automatic int check_hand_row(dmu_model model, bit [63:0] codes, bases_t bases,
                                        int row_number, bit last, byte unsigned expected[],
                                        int kept_bytes, string name);
    row_t row;
    int   errors;
    bit [7:0] expected_byte;

    errors = 0;
    if (!model.expected_row(codes, bases, row_number, last, row)) begin
      $display("MODEL SELF-TEST %s: entry reported unknown", name);
      return 1;
    end

    for (int i = 0; i < ROW_BYTES; i++) begin
      expected_byte = (i < expected.size()) ? 8'(expected[i]) : 8'h00;
      if (row.data[8*i +: 8] != expected_byte) begin
        $display("MODEL SELF-TEST %s: byte %0d is %02h, worked value %02h",
                 name, i, row.data[8*i +: 8], expected_byte);
        errors++;
      end
      if (row.keep[i] != (i < kept_bytes)) begin
        $display("MODEL SELF-TEST %s: keep bit %0d is %0b", name, i, row.keep[i]);
        errors++;
      end
    end

    if (row.last != last) begin
      $display("MODEL SELF-TEST %s: last is %0b", name, row.last);
      errors++;
    end
    return errors;
  endfunction

  function automatic int self_test();
    dmu_model   model;
    bases_t     bases;
    bit [127:0] word;
    int         errors;

    model  = new();
    errors = 0;

    // Index 0x005: bank 1, offset word 0, field 1, offset 0x0010, length 3.
    // The spare user bit 10 is set and must be ignored.
    word = '0;
    word[63:32] = 32'h0003_0010;
    model.apply_beat(12'h401, word);

    // Bank 1 heap word 1 holds bytes 0x10 to 0x1F.
    word = '0;
    word[23:0] = 24'hA3_A2_A1;
    model.apply_beat(12'h805, word);

    // Index 0x00A: bank 2, word 0, field 2, offset 0x1FFE, length field 15
    // (taken as 12), random bits in the ignored positions.
    word = '0;
    word[95:64] = 32'hABCF_FFFE;
    model.apply_beat(12'h002, word);

    // Bank 2 heap word 511 ends with B0 B1, word 0 starts with B2 to BB.
    word = '0;
    word[127:112] = 16'hB1_B0;
    model.apply_beat(12'hFFE, word);
    word = '0;
    word[79:0] = 80'hBB_BA_B9_B8_B7_B6_B5_B4_B3_B2;
    model.apply_beat(12'h802, word);

    // Index 0x7F3: bank 3, word 0x7F, field 0, offset 0x0100, length 0.
    word = '0;
    word[31:0] = 32'h0000_0100;
    model.apply_beat(12'h1FF, word);

    // Index 0xFFC: bank 0, word 0xFF, field 3, offset 0x0005, length 1.
    word = '0;
    word[127:96] = 32'h0001_0005;
    model.apply_beat(12'h3FC, word);

    // Bank 0 heap word 0, byte 5 is C5.
    word = '0;
    word[47:40] = 8'hC5;
    model.apply_beat(12'h800, word);

    // Row 7 of a query, columns reading 0x005, 0x00A, 0x7F3, 0xFFC
    bases[0] = 12'h000;
    bases[1] = 12'h000;
    bases[2] = 12'h7F1;
    bases[3] = 12'hFFD;
    errors += check_hand_row(model, {16'h0FFF, 16'h0002, 16'hF00A, 16'h0005}, bases, 7, 1'b1,
                             '{8'h07, 8'h00, 8'h00, 8'h00,
                               8'h10, 8'h03, 8'h13, 8'h0C, 8'h1F, 8'h00, 8'h1F, 8'h01,
                               8'h00, 8'h00, 8'h00, 8'h00,
                               8'hA1, 8'hA2, 8'hA3,
                               8'hB0, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB7,
                               8'hB8, 8'hB9, 8'hBA, 8'hBB,
                               8'hC5},
                             32, "mixed lengths");

    // Row 0x12345678, every column reading 0x005
    bases[0] = 12'h000;
    bases[1] = 12'h001;
    bases[2] = 12'h002;
    bases[3] = 12'hFFF;
    errors += check_hand_row(model, {16'h0006, 16'h1003, 16'h2004, 16'h3005}, bases,
                             32'h1234_5678, 1'b0,
                             '{8'h78, 8'h56, 8'h34, 8'h12,
                               8'h10, 8'h03, 8'h13, 8'h03, 8'h16, 8'h03, 8'h19, 8'h03,
                               8'h00, 8'h00, 8'h00, 8'h00,
                               8'hA1, 8'hA2, 8'hA3, 8'hA1, 8'hA2, 8'hA3,
                               8'hA1, 8'hA2, 8'hA3, 8'hA1, 8'hA2, 8'hA3},
                             28, "equal values");

    // Row 1, every column reading 0x00A, so the row is full
    bases[0] = 12'h00A;
    bases[1] = 12'h00B;
    bases[2] = 12'h009;
    bases[3] = 12'h000;
    errors += check_hand_row(model, {16'h000A, 16'h0001, 16'h0FFF, 16'h0000}, bases, 1, 1'b0,
                             '{8'h01, 8'h00, 8'h00, 8'h00,
                               8'h10, 8'h0C, 8'h1C, 8'h0C, 8'h28, 8'h0C, 8'h34, 8'h0C,
                               8'h00, 8'h00, 8'h00, 8'h00,
                               8'hB0, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB7,
                               8'hB8, 8'hB9, 8'hBA, 8'hBB,
                               8'hB0, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB7,
                               8'hB8, 8'hB9, 8'hBA, 8'hBB,
                               8'hB0, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB7,
                               8'hB8, 8'hB9, 8'hBA, 8'hBB,
                               8'hB0, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB7,
                               8'hB8, 8'hB9, 8'hBA, 8'hBB},
                             64, "full row");

    // An entry whose offset word was never written is unknown
    if (model.entry_known(32'h010)) begin
      $display("MODEL SELF-TEST: entry 0x010 reported known");
      errors++;
    end
    return errors;
  endfunction

endpackage
