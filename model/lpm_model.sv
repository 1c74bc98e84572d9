package lpm_model;

  // WORD FORMATS
  localparam int WAYS = 4;
  localparam int WAY_BITS = 58;
  localparam int DIRECT_DATA = 24;
  localparam int DIRECT_CHECK = 5;
  localparam int ROOT_DATA = WAY_BITS * WAYS;
  localparam int ROOT_CHECK = (WAYS == 2) ? 7 : 8;
  localparam int LEAF_DATA = 32;
  localparam int LEAF_CHECK = 6;
  localparam int POINTERS = 112;

  // OPCODES
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_WRITE_RAW = 4'h2;
  localparam logic [3:0] OP_INSERT = 4'h3;
  localparam logic [3:0] OP_DELETE = 4'h4;
  localparam logic [3:0] OP_READ = 4'h5;
  localparam logic [3:0] OP_READBACK = 4'h6;
  localparam logic [3:0] OP_STATUS = 4'h7;
  localparam logic [3:0] OP_BIST = 4'h8;

  // COMMAND RESULTS
  localparam logic [2:0] RESULT_DONE = 3'd0;
  localparam logic [2:0] RESULT_FULL = 3'd1;
  localparam logic [2:0] RESULT_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] RESULT_RANGE = 3'd3;
  localparam logic [2:0] RESULT_POINTER = 3'd4;
  localparam logic [2:0] RESULT_MISSING = 3'd5;

  typedef struct packed {
    logic [3:0]   opcode;
    logic [7:0]   table_number;
    logic [15:0]  address;
    logic [255:0] data;
    logic [7:0]   level;
    logic [63:0]  prefix;
    logic [7:0]   pointer;
  } command_t;

  // Outcome of a command against the table state at its read slot
  typedef struct packed {
    logic [2:0]   result;
    int           slots;
    bit           writes;
    bit           reads;
    int           table_number;
    int           address;
    logic [255:0] word;
  } outcome_t;

  // SEC-DED
  // Data bit i sits at the i-th codeword position that is not a power of two.
  function automatic logic [255:0] secded_encode(logic [255:0] data, int data_bits, int check_bits);
    /* verilator no_inline_task */
    logic [255:0] word;
    logic [8:0] check;
    logic parity;
    int position;
    word = '0;
    check = '0;
    parity = 1'b0;
    position = 3;
    for (int i = 0; i < data_bits; i++) begin
      if ((position & (position - 1)) == 0) position++;
      word[i] = data[i];
      if (data[i]) begin
        check ^= 9'(position);
        parity ^= 1'b1;
      end
      position++;
    end
    for (int t = 0; t < check_bits; t++) begin
      word[data_bits + t] = check[t];
      parity ^= check[t];
    end
    word[data_bits + check_bits] = parity;
    return word;
  endfunction

  // Returns the corrected data bits; flags bit 0 corrected, bit 1 uncorrectable
  function automatic logic [257:0] secded_decode(logic [255:0] word, int data_bits, int check_bits);
    /* verilator no_inline_task */
    logic [255:0] data;
    logic [1:0] flags;
    logic [8:0] syndrome;
    logic parity;
    int position;
    data = '0;
    syndrome = '0;
    parity = 1'b0;
    position = 3;
    for (int i = 0; i < data_bits; i++) begin
      if ((position & (position - 1)) == 0) position++;
      data[i] = word[i];
      if (word[i]) begin
        syndrome ^= 9'(position);
        parity ^= 1'b1;
      end
      position++;
    end
    for (int t = 0; t <= check_bits; t++) parity ^= word[data_bits + t];
    for (int t = 0; t < check_bits; t++) syndrome[t] ^= word[data_bits + t];
    flags = 2'b00;
    if (syndrome == 0) begin
      if (parity) flags = 2'b01;
    end else if (!parity) begin
      flags = 2'b10;
    end else if (int'(syndrome) > data_bits + check_bits) begin
      flags = 2'b10;
    end else begin
      flags = 2'b01;
      position = 3;
      for (int i = 0; i < data_bits; i++) begin
        if ((position & (position - 1)) == 0) position++;
        if (position == int'(syndrome)) data[i] = ~data[i];
        position++;
      end
    end
    return {flags, data};
  endfunction

  // TABLE TYPES
  function automatic int data_bits_of(int table_number);
    if (table_number == 0) return DIRECT_DATA;
    if (table_number <= 6) return ROOT_DATA;
    return LEAF_DATA;
  endfunction

  function automatic int check_bits_of(int table_number);
    if (table_number == 0) return DIRECT_CHECK;
    if (table_number <= 6) return ROOT_CHECK;
    return LEAF_CHECK;
  endfunction

  function automatic int word_bits_of(int table_number);
    if (table_number == 0) return 32;
    if (table_number <= 6) return 256;
    return 39;
  endfunction

  function automatic int depth_of(int table_number);
    if (table_number == 0) return 256;
    if (table_number >= 1 && table_number <= 6) return 64;
    if (table_number >= 8 && table_number <= 14) return 2048;
    return 0;
  endfunction

  function automatic int frame_length(logic [3:0] opcode);
    case (opcode)
      OP_WRITE, OP_WRITE_RAW: return 37;
      OP_INSERT: return 12;
      OP_DELETE: return 11;
      OP_READ: return 5;
      OP_READBACK: return 35;
      OP_STATUS: return 6;
      OP_BIST: return 2;
      default: return 0;
    endcase
  endfunction

  // ROOT HASH
  function automatic logic [63:0] level_prefix(logic [63:0] key, int level);
    if (level == 0) return '0;
    return key >> (64 - 8 * level);
  endfunction

  function automatic logic [5:0] rotate_left6(logic [5:0] value, int amount);
    logic [11:0] doubled;
    doubled = {value, value} << amount;
    return doubled[11:6];
  endfunction

  function automatic logic [5:0] root_row(logic [63:0] prefix, int level);
    /* verilator no_inline_task */
    logic [63:0] upper;
    logic [5:0] fold;
    int width;
    upper = prefix >> 6;
    width = 8 * level - 6;
    fold = '0;
    for (int j = 0; 6 * j < width; j++) fold ^= rotate_left6(6'(upper >> (6 * j)), (j + level) % 6);
    return prefix[5:0] ^ fold;
  endfunction

  function automatic logic [49:0] root_tag(logic [63:0] prefix);
    return 50'(prefix >> 6);
  endfunction

  // REFERENCE TABLES
  class lpm_reference;
    logic [31:0]  direct_table [256];
    logic [255:0] root_table [6][64];
    logic [38:0]  leaf_table [7][2048];
    logic [257:0] direct_decoded [256];   // flags and corrected data, kept with each write
    logic [257:0] root_decoded [6][64];

    logic [13:0]  bist_fail;
    logic         bist_done;
    logic [2:0]   last_result;
    logic [7:0]   command_count;
    logic [1:0]   readback_flags;
    logic [255:0] readback_word;

    function new();
      reset();
    endfunction

    function void clear_tables();
      for (int a = 0; a < 256; a++) begin
        direct_table[a] = '0;
        direct_decoded[a] = '0;
      end
      for (int t = 0; t < 6; t++)
        for (int a = 0; a < 64; a++) begin
          root_table[t][a] = '0;
          root_decoded[t][a] = '0;
        end
      for (int t = 0; t < 7; t++)
        for (int a = 0; a < 2048; a++) leaf_table[t][a] = '0;
    endfunction

    function void reset();
      clear_tables();
      bist_fail = '0;
      bist_done = 1'b0;
      last_result = '0;
      command_count = '0;
      readback_flags = '0;
      readback_word = '0;
    endfunction

    function logic [255:0] table_read(int table_number, int address);
      if (table_number == 0) return 256'(direct_table[address]);
      if (table_number <= 6) return root_table[table_number - 1][address];
      return 256'(leaf_table[table_number - 8][address]);
    endfunction

    function void table_write(int table_number, int address, logic [255:0] word);
      if (table_number == 0) begin
        direct_table[address] = word[31:0];
        direct_decoded[address] = secded_decode(256'(word[31:0]), DIRECT_DATA, DIRECT_CHECK);
      end else if (table_number <= 6) begin
        root_table[table_number - 1][address] = word;
        root_decoded[table_number - 1][address] = secded_decode(word, ROOT_DATA, ROOT_CHECK);
      end else begin
        leaf_table[table_number - 8][address] = word[38:0];
      end
    endfunction

    // LOOKUP
    function logic [20:0] lookup(logic [63:0] key);
      logic [257:0] decoded;
      logic [255:0] data;
      logic [1:0] ecc;
      logic [15:0] next_hop;
      logic [15:0] direct_leaf;
      logic [2:0] level;
      logic [6:0] pointer;
      logic hit;
      logic [63:0] prefix;
      logic [49:0] tag;
      logic [57:0] way;
      logic [7:0] byte_index;
      logic [38:0] leaf_word;

      decoded = direct_decoded[key[63:56]];
      ecc = decoded[257:256];
      data = decoded[255:0];
      if (decoded[257]) data = 256'(direct_table[key[63:56]][23:0]);
      direct_leaf = data[15:0];
      level = 3'd0;
      pointer = '0;
      if (data[16] && data[23:17] < 7'(POINTERS)) begin
        level = 3'd1;
        pointer = data[23:17];
      end

      for (int l = 2; l <= 7; l++) begin
        prefix = level_prefix(key, l);
        tag = root_tag(prefix);
        decoded = root_decoded[l - 2][root_row(prefix, l)];
        ecc |= decoded[257:256];
        hit = 1'b0;
        if (!decoded[257]) begin
          for (int w = 0; w < WAYS; w++) begin
            way = decoded[WAY_BITS * w +: WAY_BITS];
            if (!hit && way[0] && way[57:8] == tag && way[7:1] < 7'(POINTERS)) begin
              hit = 1'b1;
              level = 3'(l);
              pointer = way[7:1];
            end
          end
        end
      end

      if (level == 0) begin
        next_hop = direct_leaf;
      end else begin
        byte_index = 8'(key >> (56 - 8 * int'(level)));
        leaf_word = leaf_table[pointer[6:4]][{pointer[3:0], byte_index[7:1]}];
        decoded = secded_decode(256'(leaf_word), LEAF_DATA, LEAF_CHECK);
        ecc |= decoded[257:256];
        data = decoded[257] ? 256'(leaf_word) : decoded[255:0];
        next_hop = (byte_index[0]) ? data[31:16] : data[15:0];
      end
      return {next_hop, level, ecc};
    endfunction

    // COMMANDS
    // Decides what a WRITE, WRITE_RAW, INSERT, DELETE or READ does to the present tables
    function outcome_t plan(command_t command);
      outcome_t outcome;
      logic [257:0] decoded;
      logic [255:0] data;
      logic [63:0] prefix;
      logic [49:0] tag;
      logic [57:0] way;
      int level;
      int chosen;
      outcome = '0;

      case (command.opcode)
        OP_WRITE, OP_WRITE_RAW, OP_READ: begin
          if (depth_of(int'(command.table_number)) <= int'(command.address)) begin
            outcome.result = RESULT_RANGE;
            return outcome;
          end
          outcome.table_number = int'(command.table_number);
          outcome.address = int'(command.address);
          outcome.slots = 1;
          if (command.opcode == OP_READ) begin
            outcome.reads = 1;
            outcome.word = table_read(outcome.table_number, outcome.address);
          end else begin
            outcome.writes = 1;
            if (command.opcode == OP_WRITE)
              outcome.word = secded_encode(command.data, data_bits_of(outcome.table_number),
                                           check_bits_of(outcome.table_number));
            else
              outcome.word = command.data & ~({256{1'b1}} << word_bits_of(outcome.table_number));
          end
        end

        OP_INSERT, OP_DELETE: begin
          level = int'(command.level);
          if (level < 2 || level > 7) begin
            outcome.result = RESULT_RANGE;
            return outcome;
          end
          if (command.opcode == OP_INSERT && command.pointer >= 8'(POINTERS)) begin
            outcome.result = RESULT_POINTER;
            return outcome;
          end
          prefix = level_prefix(command.prefix, level);
          tag = root_tag(prefix);
          outcome.table_number = level - 1;
          outcome.address = int'(root_row(prefix, level));
          outcome.slots = 1;
          decoded = root_decoded[level - 2][outcome.address];
          if (decoded[257]) begin
            outcome.result = RESULT_UNCORRECTABLE;
            return outcome;
          end
          data = decoded[255:0];

          chosen = -1;
          for (int w = 0; w < WAYS; w++) begin
            way = data[WAY_BITS * w +: WAY_BITS];
            if (chosen < 0 && way[0] && way[57:8] == tag) chosen = w;
          end
          if (command.opcode == OP_INSERT) begin
            if (chosen >= 0) begin
              data[WAY_BITS * chosen + 1 +: 7] = command.pointer[6:0];
            end else begin
              for (int w = 0; w < WAYS; w++)
                if (chosen < 0 && !data[WAY_BITS * w]) chosen = w;
              if (chosen < 0) begin
                outcome.result = RESULT_FULL;
                return outcome;
              end
              data[WAY_BITS * chosen +: WAY_BITS] = {tag, command.pointer[6:0], 1'b1};
            end
          end else begin
            if (chosen < 0) begin
              outcome.result = RESULT_MISSING;
              return outcome;
            end
            data[WAY_BITS * chosen +: WAY_BITS] = '0;
          end
          outcome.slots = 2;
          outcome.writes = 1;
          outcome.word = secded_encode(data, ROOT_DATA, ROOT_CHECK);
        end

        default: outcome.result = RESULT_DONE;
      endcase
      return outcome;
    endfunction

    // Applies a planned command at its last slot
    function void apply(outcome_t outcome);
      logic [257:0] decoded;
      if (outcome.writes) table_write(outcome.table_number, outcome.address, outcome.word);
      if (outcome.reads) begin
        decoded = secded_decode(outcome.word, data_bits_of(outcome.table_number), check_bits_of(outcome.table_number));
        readback_flags = decoded[257:256];
        readback_word = outcome.word;
      end
      last_result = outcome.result;
      command_count++;
    endfunction

    function void finish_bist();
      clear_tables();
      bist_fail = '0;
      bist_done = 1'b1;
      last_result = RESULT_DONE;
      command_count++;
    endfunction

    function logic [31:0] status_register();
      return {command_count, 5'b0, last_result, 1'b0, bist_done, bist_fail};
    endfunction

    // Bytes of a READBACK reply after the status byte
    function logic [7:0] readback_byte(int index);
      if (index == 0) return {6'b0, readback_flags};
      return readback_word[8 * (32 - index) +: 8];
    endfunction
  endclass

endpackage
