// Control ring node: byte forwarding, frame decode and the ring side of the command handshake.
module lpm_ring_node (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  output logic [3:0]   command_opcode,
  output logic [3:0]   command_table,
  output logic [10:0]  command_address,
  output logic [255:0] command_data,
  output logic [2:0]   command_level,
  output logic [63:0]  command_prefix,
  output logic [6:0]   command_pointer,
  output logic         command_request,
  output logic         ring_down,
  input  logic         command_ack,
  input  logic         core_down,
  input  logic         ring_reset_echo,
  input  logic [31:0]  status_word,
  input  logic [1:0]   readback_flags,
  input  logic [255:0] readback_word
);

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_WRITE_RAW = 4'h2;
  localparam logic [3:0] OP_INSERT = 4'h3;
  localparam logic [3:0] OP_DELETE = 4'h4;
  localparam logic [3:0] OP_READ = 4'h5;
  localparam logic [3:0] OP_READBACK = 4'h6;
  localparam logic [3:0] OP_STATUS = 4'h7;
  localparam logic [3:0] OP_BIST = 4'h8;

  localparam logic [1:0] ANSWER_TAKEN = 2'd1;
  localparam logic [1:0] ANSWER_BUSY = 2'd2;
  localparam logic [1:0] ANSWER_UNKNOWN = 2'd3;

  typedef enum logic [1:0] {
    RECOVER,
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;

  // HANDSHAKE SYNCHRONIZERS
  logic ack_seen;
  logic core_down_seen;
  logic echo_seen;

  lpm_sync u_ack_sync (
    .clk      (clk),
    .data_in  (command_ack),
    .data_out (ack_seen)
  );

  lpm_sync u_core_down_sync (
    .clk      (clk),
    .data_in  (core_down),
    .data_out (core_down_seen)
  );

  lpm_sync u_echo_sync (
    .clk      (clk),
    .data_in  (ring_reset_echo),
    .data_out (echo_seen)
  );

  // FRAME POSITION
  // After reset nothing is parsed until ring_in_frame has been low once, so
  // the tail of a frame that was passing is not taken for a header.
  logic armed;
  logic [5:0] position;
  logic header;
  logic frame_end;

  assign header = armed && ring_in_frame && position == 6'd0;
  assign frame_end = !ring_in_frame && position != 6'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      position <= 6'd0;
    end else begin
      if (!ring_in_frame)
        armed <= 1'b1;

      if (!ring_in_frame)
        position <= 6'd0;
      else if (position != 6'd63)
        position <= position + 6'd1;
    end
  end

  // HEADER DECODE
  logic [3:0] hop;
  logic [3:0] opcode;
  logic known;
  logic copy_settled;
  logic [1:0] answer_next;

  assign hop = ring_in_data[3:0];
  assign opcode = ring_in_data[7:4];
  assign known = opcode >= OP_WRITE && opcode <= OP_BIST;

  always_comb begin
    if (state != IDLE || core_down_seen || !copy_settled)
      answer_next = ANSWER_BUSY;
    else if (!known)
      answer_next = ANSWER_UNKNOWN;
    else
      answer_next = ANSWER_TAKEN;
  end

  logic selected;
  logic accepted;
  logic [1:0] answer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      selected <= 1'b0;
      accepted <= 1'b0;
      answer <= 2'd0;
    end else if (header) begin
      selected <= hop == 4'd0;
      accepted <= hop == 4'd0 && answer_next == ANSWER_TAKEN;
      answer <= answer_next;
    end else if (!ring_in_frame) begin
      selected <= 1'b0;
      accepted <= 1'b0;
    end
  end

  // FRAME LENGTH
  logic [5:0] length;
  logic to_core;

  always_comb begin
    case (command_opcode)
      OP_WRITE:     length = 6'd37;
      OP_WRITE_RAW: length = 6'd37;
      OP_INSERT:    length = 6'd12;
      OP_DELETE:    length = 6'd11;
      OP_READ:      length = 6'd5;
      OP_READBACK:  length = 6'd35;
      OP_STATUS:    length = 6'd6;
      default:      length = 6'd2;
    endcase
  end

  assign to_core = command_opcode != OP_READBACK && command_opcode != OP_STATUS;

  logic launch;

  assign launch = frame_end && accepted && to_core && position == length && state == IDLE;

  // HELD COMMAND
  // Loaded only while the handshake is idle, so the core never sees these
  // change while command_request is high. They have no reset for the same
  // reason: a ring reset must not alter a command that the core is copying.
  logic table_field;
  logic address_high;
  logic address_low;
  logic level_field;
  logic prefix_field;
  logic pointer_field;
  logic data_field;
  logic table_command;
  logic root_command;

  assign table_command = command_opcode == OP_WRITE || command_opcode == OP_WRITE_RAW
                         || command_opcode == OP_READ;
  assign root_command = command_opcode == OP_INSERT || command_opcode == OP_DELETE;

  assign table_field = accepted && table_command && position == 6'd2;
  assign address_high = accepted && table_command && position == 6'd3;
  assign address_low = accepted && table_command && position == 6'd4;
  assign data_field = accepted && command_opcode != OP_READ && table_command
                      && position >= 6'd5 && position <= 6'd36;
  assign level_field = accepted && root_command && position == 6'd2;
  assign prefix_field = accepted && root_command && position >= 6'd3 && position <= 6'd10;
  assign pointer_field = accepted && command_opcode == OP_INSERT && position == 6'd11;

  always_ff @(posedge clk) begin
    if (header && hop == 4'd0 && answer_next == ANSWER_TAKEN)
      command_opcode <= opcode;

    // Fields too wide for the core's registers are passed on as values
    // that fail the same range check.
    if (table_field)
      command_table <= ring_in_data[7:4] != 4'd0 ? 4'd15 : ring_in_data[3:0];
    else if (address_high && ring_in_data[7:3] != 5'd0)
      command_table <= 4'd15;

    if (address_high)
      command_address[10:8] <= ring_in_data[2:0];
    if (address_low)
      command_address[7:0] <= ring_in_data;

    if (level_field)
      command_level <= ring_in_data[7:3] != 5'd0 ? 3'd0 : ring_in_data[2:0];
    if (prefix_field)
      command_prefix <= {command_prefix[55:0], ring_in_data};
    if (pointer_field)
      command_pointer <= ring_in_data[7] ? 7'd127 : ring_in_data[6:0];
  end

  logic clock_data;

  lpm_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_field),
    .scan_enable (scan_enable),
    .gated_clk   (clock_data)
  );

  always_ff @(posedge clock_data)
    command_data <= {command_data[247:0], ring_in_data};

  // HANDSHAKE
  // After a ring reset the node stays busy until the core has answered it:
  // ring_down holds until ring_reset_echo or core_down is seen high, and
  // the node waits for both to fall and for command_ack to be low. The two
  // levels that cross to the core take their reset value with the reset
  // itself, because ring_clk may be stopped while ring_rst_n is low.
  logic answered;
  logic answering;
  logic recovered;
  logic request_register;
  logic ring_down_register;

  assign answering = accepted && !to_core && ring_in_frame && position != 6'd0;
  assign recovered = state == RECOVER && answered && !echo_seen && !core_down_seen
                     && !ack_seen && !answering;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= RECOVER;
      answered <= 1'b0;
      request_register <= 1'b0;
      ring_down_register <= 1'b1;
    end else begin
      if (echo_seen || core_down_seen)
        answered <= 1'b1;
      ring_down_register <= !answered;

      case (state)
        RECOVER: begin
          if (recovered)
            state <= IDLE;
        end

        IDLE: begin
          if (core_down_seen) begin
            state <= RECOVER;
          end else if (launch) begin
            request_register <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (core_down_seen) begin
            request_register <= 1'b0;
            state <= RECOVER;
          end else if (ack_seen) begin
            request_register <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (core_down_seen)
            state <= RECOVER;
          else if (!ack_seen)
            state <= IDLE;
        end

      endcase
    end
  end

  assign command_request = request_register && reset_n;
  assign ring_down = ring_down_register || !reset_n;

  // STATUS AND READ-BACK COPY
  // STATUS and READBACK are answered from a ring copy that changes only
  // here, so an answer is one value of the core registers even when a core
  // reset clears them under it. The copy is taken when the core is known to
  // be idle: at the acknowledge and on leaving recovery. A core reset that
  // lands on the load can tear it, but core_down is then seen within three
  // ring cycles, so the node answers busy until three cycles have passed
  // without it and loads the copy again after the clear.
  logic copy_load;
  logic [1:0] copy_age;
  logic clock_copy;
  logic [31:0] status_copy;
  logic [1:0] flags_copy;
  logic [255:0] readback_copy;

  assign copy_load = recovered || (state == REQUEST && !core_down_seen && ack_seen);
  assign copy_settled = copy_age == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n || copy_load)
      copy_age <= 2'd0;
    else if (!copy_settled)
      copy_age <= copy_age + 2'd1;
  end

  lpm_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (copy_load),
    .scan_enable (scan_enable),
    .gated_clk   (clock_copy)
  );

  always_ff @(posedge clock_copy) begin
    status_copy <= status_word;
    flags_copy <= readback_flags;
    readback_copy <= readback_word;
  end

  // BYTE REWRITE
  logic [4:0] readback_byte;
  logic [1:0] status_byte;
  logic [7:0] data_next;

  assign readback_byte = 5'(6'd34 - position);
  assign status_byte = 2'(6'd5 - position);

  always_comb begin
    data_next = ring_in_data;
    if (header) begin
      data_next = {opcode, hop == 4'd0 ? 4'hF : hop - 4'd1};
    end else if (!ring_in_frame) begin
      data_next = ring_in_data;
    end else if (selected && position == 6'd1) begin
      data_next = {6'd0, answer};
    end else if (accepted && command_opcode == OP_READBACK && position == 6'd2) begin
      data_next = {6'd0, flags_copy};
    end else if (accepted && command_opcode == OP_READBACK && position >= 6'd3 && position <= 6'd34) begin
      data_next = readback_copy[8*readback_byte +: 8];
    end else if (accepted && command_opcode == OP_STATUS && position >= 6'd2 && position <= 6'd5) begin
      data_next = status_copy[8*status_byte +: 8];
    end
  end

  logic [7:0] out_data;
  logic out_frame;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_data <= data_next;
      out_frame <= ring_in_frame && armed;
    end
  end

  // The outputs fall with the reset pin, not at the next ring edge.
  assign ring_out_data = out_data & {8{reset_n}};
  assign ring_out_frame = out_frame && reset_n;

endmodule
