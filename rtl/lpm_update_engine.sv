// Command execution, lookup slot scheduling and the status register.
module lpm_update_engine #(
  parameter int WAYS = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,

  output logic         lookup_enable,
  output logic         slot_request,
  output logic         slot_write,
  output logic [3:0]   slot_table,
  output logic [10:0]  slot_address,
  output logic [255:0] slot_data,
  input  logic         read_valid,
  input  logic [255:0] read_raw,
  input  logic [255:0] read_data,
  input  logic [1:0]   read_flags,

  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [13:0]  bist_fail,

  input  logic [3:0]   command_opcode,
  input  logic [3:0]   command_table,
  input  logic [10:0]  command_address,
  input  logic [255:0] command_data,
  input  logic [2:0]   command_level,
  input  logic [63:0]  command_prefix,
  input  logic [6:0]   command_pointer,
  input  logic         command_request,
  input  logic         ring_down,
  output logic         command_ack,
  output logic         core_down,
  output logic         ring_reset_echo,
  output logic [31:0]  status_word,
  output logic [1:0]   readback_flags,
  output logic [255:0] readback_word
);

  localparam int ROW_BITS = lpm_pkg::WAY_BITS * WAYS;
  localparam int ROOT_CODE = ROW_BITS + lpm_pkg::check_bits(ROW_BITS) + 1;
  localparam int DIRECT_CODE = lpm_pkg::DIRECT_DATA + lpm_pkg::check_bits(lpm_pkg::DIRECT_DATA) + 1;
  localparam int LEAF_CODE = lpm_pkg::LEAF_DATA + lpm_pkg::check_bits(lpm_pkg::LEAF_DATA) + 1;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_WRITE_RAW = 4'h2;
  localparam logic [3:0] OP_INSERT = 4'h3;
  localparam logic [3:0] OP_DELETE = 4'h4;
  localparam logic [3:0] OP_READ = 4'h5;

  localparam logic [2:0] RESULT_DONE = 3'd0;
  localparam logic [2:0] RESULT_FULL = 3'd1;
  localparam logic [2:0] RESULT_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] RESULT_RANGE = 3'd3;
  localparam logic [2:0] RESULT_POINTER = 3'd4;
  localparam logic [2:0] RESULT_MISSING = 3'd5;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    CHECK,
    ENCODE,
    ISSUE,
    REQUEST,
    SLOT,
    WAIT_READ,
    MATCH,
    MODIFY,
    DRAIN,
    LAUNCH,
    TESTING,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // HANDSHAKE SYNCHRONIZERS
  logic request_seen;
  logic ring_down_seen;

  lpm_sync u_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (request_seen)
  );

  lpm_sync u_ring_down_sync (
    .clk      (clk),
    .data_in  (ring_down),
    .data_out (ring_down_seen)
  );

  logic take;

  assign take = state == IDLE && request_seen;

  // COMMAND COPY
  // The held command is stable while command_request is high, and take
  // follows from its synchronizer, so the copy needs no further guard.
  logic clock_command;
  logic [3:0] opcode;
  logic [3:0] table_number;
  logic [10:0] address;
  logic [255:0] data;
  logic [2:0] level;
  logic [63:0] prefix;
  logic [6:0] pointer;

  lpm_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (take),
    .scan_enable (scan_enable),
    .gated_clk   (clock_command)
  );

  always_ff @(posedge clock_command) begin
    opcode <= command_opcode;
    table_number <= command_table;
    address <= command_address;
    data <= command_data;
    level <= command_level;
    prefix <= command_prefix;
    pointer <= command_pointer;
  end

  // RANGE CHECKS
  logic is_direct;
  logic is_root;
  logic is_leaf;
  logic address_in_range;
  logic table_access;

  assign is_direct = table_number == 4'd0;
  assign is_root = table_number >= 4'd1 && table_number <= 4'd6;
  assign is_leaf = table_number >= 4'd8 && table_number != 4'd15;

  always_comb begin
    if (is_direct)
      address_in_range = address[10:8] == 3'd0;
    else if (is_root)
      address_in_range = address[10:6] == 5'd0;
    else
      address_in_range = is_leaf;
  end

  assign table_access = opcode == OP_WRITE || opcode == OP_WRITE_RAW || opcode == OP_READ;

  // ROOT HASH
  logic [7:2][5:0] level_row;
  logic [7:2][lpm_pkg::WAY_TAG_BITS-1:0] level_tag;

  for (genvar l = 2; l <= 7; l++) begin : g_level
    assign level_row[l] = lpm_pkg::root_row(l, prefix);
    assign level_tag[l] = lpm_pkg::root_tag(l, prefix);
  end

  logic level_valid;
  logic [5:0] row;
  logic [lpm_pkg::WAY_TAG_BITS-1:0] tag;

  assign level_valid = level >= 3'd2;
  assign row = level_valid ? level_row[level] : 6'd0;

  always_ff @(posedge clk) begin
    if (state == CHECK && level_valid)
      tag <= level_tag[level];
  end

  // BUCKET UPDATE
  logic [ROW_BITS-1:0] bucket;
  logic bucket_uncorrectable;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] match_first;
  logic [WAYS-1:0] free_first;
  logic [ROW_BITS-1:0] new_row;
  logic [ROW_BITS-1:0] modified_row;

  always_ff @(posedge clk) begin
    if (state == WAIT_READ && read_valid) begin
      bucket <= read_data[ROW_BITS-1:0];
      bucket_uncorrectable <= read_flags[1];
    end
  end

  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      for (int w = 0; w < WAYS; w++) begin
        way_match[w] <= bucket[lpm_pkg::WAY_BITS*w]
                        && bucket[lpm_pkg::WAY_BITS*w+8 +: lpm_pkg::WAY_TAG_BITS] == tag;
        way_free[w] <= !bucket[lpm_pkg::WAY_BITS*w];
      end
    end
  end

  // lowest-numbered way of each kind
  always_comb begin
    match_first = '0;
    free_first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w])
        match_first = WAYS'(1) << w;
      if (way_free[w])
        free_first = WAYS'(1) << w;
    end
  end

  always_comb begin
    modified_row = bucket;
    for (int w = 0; w < WAYS; w++) begin
      if (opcode == OP_DELETE) begin
        if (match_first[w])
          modified_row[lpm_pkg::WAY_BITS*w +: lpm_pkg::WAY_BITS] = '0;
      end else if (way_match != '0) begin
        if (match_first[w])
          modified_row[lpm_pkg::WAY_BITS*w+1 +: 7] = pointer;
      end else if (free_first[w]) begin
        modified_row[lpm_pkg::WAY_BITS*w +: lpm_pkg::WAY_BITS] = {tag, pointer, 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK)
      new_row <= data[ROW_BITS-1:0];
    else if (state == MODIFY)
      new_row <= modified_row;
  end

  // CHECK BITS
  logic [ROOT_CODE-1:0] root_codeword;
  logic [DIRECT_CODE-1:0] direct_codeword;
  logic [LEAF_CODE-1:0] leaf_codeword;

  lpm_secded_encode #(
    .D (ROW_BITS)
  ) u_encode_root (
    .data     (new_row),
    .codeword (root_codeword)
  );

  lpm_secded_encode #(
    .D (lpm_pkg::DIRECT_DATA)
  ) u_encode_direct (
    .data     (data[lpm_pkg::DIRECT_DATA-1:0]),
    .codeword (direct_codeword)
  );

  lpm_secded_encode #(
    .D (lpm_pkg::LEAF_DATA)
  ) u_encode_leaf (
    .data     (data[lpm_pkg::LEAF_DATA-1:0]),
    .codeword (leaf_codeword)
  );

  // SLOT DATA
  logic clock_slot_data;
  logic [255:0] word;

  always_comb begin
    if (opcode == OP_WRITE_RAW)
      word = data;
    else if (opcode == OP_WRITE && is_direct)
      word = 256'(direct_codeword);
    else if (opcode == OP_WRITE && is_leaf)
      word = 256'(leaf_codeword);
    else
      word = 256'(root_codeword);
  end

  lpm_clock_gate u_gate_slot_data (
    .clk         (clk),
    .enable      (state == ENCODE),
    .scan_enable (scan_enable),
    .gated_clk   (clock_slot_data)
  );

  always_ff @(posedge clock_slot_data)
    slot_data <= word;

  // SLOT SPACING
  // A slot request waits until 32 cycles have passed since the one before,
  // which keeps two slots at most in any window of 64 cycles.
  logic [4:0] spacing;
  logic spacing_done;

  assign spacing_done = spacing == 5'd31;

  always_ff @(posedge clk) begin
    if (!reset_n)
      spacing <= 5'd31;
    else if (state == ISSUE && spacing_done)
      spacing <= 5'd0;
    else if (!spacing_done)
      spacing <= spacing + 5'd1;
  end

  // BIST DRAIN
  // Requests taken until lookup_enable falls are still in the pipeline and
  // need the macros for ten more cycles.
  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (state == DRAIN)
      drain <= drain + 4'd1;
    else
      drain <= 4'd0;
  end

  // SEQUENCER
  // The ring forwards only WRITE, WRITE_RAW, INSERT, DELETE, READ and BIST,
  // so whatever is not one of the first five is BIST.
  logic [2:0] outcome;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= CLEAR;
      outcome <= RESULT_DONE;
      slot_request <= 1'b0;
      slot_write <= 1'b0;
      slot_table <= 4'd0;
      slot_address <= 11'd0;
      bist_start <= 1'b0;
    end else begin
      slot_request <= 1'b0;
      bist_start <= 1'b0;

      case (state)
        CLEAR: begin
          if (!bist_busy)
            state <= IDLE;
        end

        IDLE: begin
          outcome <= RESULT_DONE;
          if (take)
            state <= CHECK;
        end

        CHECK: begin
          slot_write <= opcode != OP_READ && table_access;
          if (table_access) begin
            slot_table <= table_number;
            slot_address <= address;
          end else begin
            slot_table <= {1'b0, level - 3'd1};
            slot_address <= {5'd0, row};
          end

          if (table_access) begin
            if (!address_in_range) begin
              outcome <= RESULT_RANGE;
              state <= FINISH;
            end else if (opcode == OP_READ) begin
              state <= ISSUE;
            end else begin
              state <= ENCODE;
            end
          end else if (opcode == OP_INSERT || opcode == OP_DELETE) begin
            if (!level_valid) begin
              outcome <= RESULT_RANGE;
              state <= FINISH;
            end else if (opcode == OP_INSERT && !lpm_pkg::pointer_valid(pointer)) begin
              outcome <= RESULT_POINTER;
              state <= FINISH;
            end else begin
              state <= ISSUE;
            end
          end else begin
            state <= DRAIN;
          end
        end

        ENCODE: begin
          slot_write <= 1'b1;
          state <= ISSUE;
        end

        ISSUE: begin
          if (spacing_done) begin
            slot_request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          state <= SLOT;
        end

        SLOT: begin
          if (slot_write)
            state <= FINISH;
          else
            state <= WAIT_READ;
        end

        WAIT_READ: begin
          if (read_valid) begin
            if (opcode == OP_READ)
              state <= FINISH;
            else
              state <= MATCH;
          end
        end

        MATCH: begin
          state <= MODIFY;
        end

        MODIFY: begin
          if (bucket_uncorrectable) begin
            outcome <= RESULT_UNCORRECTABLE;
            state <= FINISH;
          end else if (way_match == '0 && opcode == OP_DELETE) begin
            outcome <= RESULT_MISSING;
            state <= FINISH;
          end else if (way_match == '0 && way_free == '0) begin
            outcome <= RESULT_FULL;
            state <= FINISH;
          end else begin
            state <= ENCODE;
          end
        end

        DRAIN: begin
          if (drain == 4'd15)
            state <= LAUNCH;
        end

        LAUNCH: begin
          bist_start <= 1'b1;
          state <= TESTING;
        end

        TESTING: begin
          if (bist_done)
            state <= FINISH;
        end

        FINISH: begin
          state <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          if (!request_seen)
            state <= IDLE;
        end
      endcase
    end
  end

  // LOOKUP ENABLE AND HANDSHAKE
  // The levels that cross to the ring take their reset value with the reset
  // itself, not at the next core_clk edge, because core_clk may be stopped
  // while core_rst_n is low. Each register already holds that value when
  // reset_n rises, so the gating adds no glitch at the release.
  logic core_down_register;
  logic ack_register;
  logic echo_register;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_enable <= 1'b0;
      core_down_register <= 1'b1;
      ack_register <= 1'b0;
      echo_register <= 1'b0;
    end else begin
      if (state == CLEAR && !bist_busy) begin
        lookup_enable <= 1'b1;
        core_down_register <= 1'b0;
      end else if (state == DRAIN) begin
        lookup_enable <= 1'b0;
      end else if (state == TESTING && bist_done) begin
        lookup_enable <= 1'b1;
      end

      if (state == FINISH)
        ack_register <= 1'b1;
      else if (state == ACKNOWLEDGE && !request_seen)
        ack_register <= 1'b0;

      if (ring_down_seen)
        echo_register <= 1'b1;
      else if (state == IDLE)
        echo_register <= 1'b0;
    end
  end

  assign core_down = core_down_register || !reset_n;
  assign command_ack = ack_register && reset_n;
  assign ring_reset_echo = echo_register && reset_n;

  // STATUS
  logic [13:0] fail;
  logic bist_complete;
  logic [2:0] result;
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail <= '0;
      bist_complete <= 1'b0;
      result <= RESULT_DONE;
      count <= 8'd0;
    end else begin
      if (state == TESTING && bist_done) begin
        fail <= bist_fail;
        bist_complete <= 1'b1;
      end
      if (state == FINISH) begin
        result <= outcome;
        count <= count + 8'd1;
      end
    end
  end

  assign status_word = {count, 5'd0, result, 1'b0, bist_complete, fail};

  // READ-BACK
  logic clock_readback;
  logic readback_load;

  assign readback_load = state == WAIT_READ && read_valid && opcode == OP_READ;

  lpm_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (readback_load || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (clock_readback)
  );

  always_ff @(posedge clock_readback) begin
    if (!reset_n) begin
      readback_word <= '0;
      readback_flags <= 2'd0;
    end else begin
      readback_word <= read_raw;
      readback_flags <= read_flags;
    end
  end

endmodule
