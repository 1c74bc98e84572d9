`timescale 1ns/1ps

module lpm_engine_tb;
  import lpm_model::*;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_key;
  logic [15:0]  req_tag;
  logic         res_valid;
  logic [15:0]  res_tag;
  logic [15:0]  res_next_hop;
  logic [2:0]   res_level;
  logic [1:0]   res_ecc;
  logic [559:0] bus_in;
  logic [559:0] bus_out;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         test_mode;
  logic         test_frame;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lpm_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_key        (req_key),
    .req_tag        (req_tag),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_next_hop   (res_next_hop),
    .res_level      (res_level),
    .res_ecc        (res_ecc),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .test_frame     (test_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  real   period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  real   core_drive_ns;
  real   ring_drive_ns;
  real   watchdog_ns;
  int    seed;
  bit    core_clock_on;
  bit    ring_clock_on;
  real   ring_delay_ns;                  // added once to a low phase of ring_clk
  real   ring_offset_ns;                 // sum of those delays, modulo a core period

  // BOUNDS IN RING_CLK CYCLES
  // Longest busy answers after the clear ends, after ring_rst_n rises and after a command's last slot, and the
  // latest header after core_rst_n falls that may still be taken
  localparam int BUSY_AFTER_CLEAR = 6;
  localparam int BUSY_AFTER_RING_RELEASE = 10;
  localparam int BUSY_AFTER_SLOT = 8;
  localparam int TAKEN_AFTER_CORE_RESET = 2;
  localparam int CLEAR_EDGES = 2054;      // first core_clk edge after core_rst_n rises with req_ready high

  // ERRORS
  class error_log;
    int    count;
    string first;

    function new();
      count = 0;
      first = "";
    endfunction

    function void fail(string message);
      if (count == 0) first = message;
      count++;
      if (count <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction
  endclass

  error_log errors;

  function automatic void fail(string message);
    errors.fail(message);
  endfunction

  // LOOKUP SOURCE
  int           offer_mode;            // 0 idle, 1 every cycle, 2 half the cycles
  bit           bus_toggle;
  bit           bus_by_frame;          // in test mode bus_in changes once a frame, after the last group pulse
  logic [63:0]  directed_keys [$];
  logic [63:0]  target_base [$];
  int           target_bits [$];
  logic [15:0]  next_tag;
  bit           hot_lookups;
  logic [63:0]  hot_base;

  // LOOKUP SCOREBOARD
  typedef struct packed {
    longint      accepted;
    logic [63:0] key;
    logic [15:0] tag;
    logic [15:0] next_hop;
    logic [2:0]  level;
    logic [1:0]  ecc;
  } expect_t;

  expect_t      expected [$];
  longint       core_edge;
  bit           core_in_reset;
  int           reset_edges;
  bit           clearing;
  longint       clear_from;
  bit           bist_running;
  longint       bist_from;
  bit           have_last_slot;
  longint       last_slot_edge;
  int           slot_count;
  bit           accepted_now;
  bit           fields_known;
  logic [36:0]  last_fields;
  logic [559:0] bus_seen_1;
  logic [559:0] bus_seen_2;
  int           bus_count;
  int           max_latency;
  longint       results_total;
  longint       accepted_total;

  // COMMANDS IN FLIGHT
  lpm_reference model;
  command_t     pending [$];
  bit           head_planned;
  outcome_t     head_outcome;
  int           head_slots_seen;
  int           commands_taken;

  // STEADY WINDOW
  bit           steady;
  bit           steady_done;
  bit           steady_full_offer;
  longint       steady_edges;
  longint       steady_results;
  real          steady_from_ns;
  real          steady_to_ns;
  bit           window_bits [64];
  int           window_sum;
  int           window_index;
  longint       window_fill;
  int           window_min;

  // RING MASTER
  localparam int KIND_NORMAL = 0;
  localparam int KIND_IGNORED = 1;
  localparam int KIND_UNCERTAIN = 2;

  int           frames_completed;
  logic [7:0]   tx_bytes [$];
  bit           tx_active;
  int           tx_index;
  bit           tx_repeat;
  int           tx_attempts;
  int           ring_idle;
  int           ring_gap;                // idle bytes between frames beyond the one that ends a frame
  int           ring_edges_high;
  bit           in_frame_previous;
  int           in_position;
  logic [7:0]   in_header;
  int           in_kind;
  int           in_count;
  logic [7:0]   out_bytes [64];
  bit           out_frames [64];
  bit           status_taken;
  int           reply_length;
  logic [7:0]   reply [33];
  bit           context_valid;
  bit           context_frame;
  logic [7:0]   context_data;
  int           context_position;
  int           context_kind;
  logic [7:0]   last_status;
  logic [7:0]   last_out [64];
  int           busy_answers;
  longint       ring_edge;
  longint       header_edge;
  real          header_ns;
  real          status_ns;
  bit           header_down;
  longint       header_after_fall;
  bit           answer_log;
  longint       answer_edges [$];
  logic [7:0]   answer_status [$];
  bit           reply_match;
  bit           other_valid;
  bit           other_match;
  logic [7:0]   other_reply [33];

  // CORE RESET SEEN FROM THE RING
  bit           core_down_window;        // core_rst_n has fallen and the clear has not ended
  real          core_fall_ns;
  longint       core_fall_ring_edge;
  longint       previous_ring_edge;      // ring edges up to the last core edge
  longint       clear_end_ring_edge;
  longint       ring_release_edge;
  longint       slot_ring_edge;
  bit           command_end_known;       // last command ended at its last slot, or an answer 01 came since
  logic [31:0]  status_at_fall;
  logic [7:0]   readback_at_fall [33];
  int           taken_after_fall;

  // TEST MODE
  real          frame_origin;
  bit           scan_watch;
  bit           frame_every;
  real          bus_change_times [$];
  real          ring_change_times [$];
  real          result_change_times [$];
  bit           ring_reset_seen;
  logic [559:0] capture_previous;
  bit           capture_have_previous;
  bit           chains_seen;             // scan_out has moved, so the chains of a netlist are in place
  real          lookup_change_times [$];

  // LOOKUPS IN TEST MODE
  typedef struct packed {
    longint      accepted;
    logic [15:0] tag;
    logic [15:0] next_hop;
    logic [2:0]  level;
    logic [1:0]  ecc;
  } frame_expect_t;

  bit            frame_lookups;          // requests driven once a frame
  bit            frame_offer;            // those requests are valid three times in four
  bit            frame_steady;           // or valid at every frame
  bit            frame_check;            // results checked frame by frame
  longint        frame_index;
  frame_expect_t frame_expected [$];
  bit            frame_fields_known;
  logic [36:0]   frame_fields;

  // CLOCKS
  // A stopped clock stays low and starts again on its own grid
  task automatic core_clock();
    forever begin
      #(period_ns / 2.0) core_clk = core_clock_on;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  endtask

  // The ring clock is offset by a fraction of a core period, so no ring edge meets a core edge.
  task automatic ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = ring_clock_on;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      #(ring_period_ns / 2.0 + ring_delay_ns);
      ring_delay_ns = 0.0;
    end
  endtask

  // Moves the ring edges against the core edges by stretching one ring cycle
  task automatic ring_phase(real offset_ns);
    ring_delay_ns = offset_ns - ring_offset_ns;
    if (ring_delay_ns < 0.0) ring_delay_ns += period_ns;
    ring_offset_ns = offset_ns;
    repeat (2) @(posedge ring_clk);
  endtask

  // COMMAND TRACKING
  function automatic void advance_commands();
    while (pending.size() > 0 && pending[0].opcode != OP_BIST) begin
      if (!head_planned) begin
        head_outcome = model.plan(pending[0]);
        head_planned = 1;
        head_slots_seen = 0;
      end
      if (head_outcome.slots != 0) break;
      model.apply(head_outcome);
      void'(pending.pop_front());
      head_planned = 0;
    end
  endfunction

  function automatic void drop_commands(string why);
    if (pending.size() != 0) $display("NOTE at %0.3f ns: %0d taken commands dropped by %s", $realtime, pending.size(), why);
    pending.delete();
    head_planned = 0;
  endfunction

  // CORE MONITOR
  function automatic void window_step(bit result);
    if (!steady) return;
    if (offer_mode != 1) steady_full_offer = 0;
    steady_edges++;
    steady_results += result;
    window_sum += int'(result) - int'(window_bits[window_index]);
    window_bits[window_index] = result;
    window_index = (window_index + 1) % 64;
    window_fill++;
    if (window_fill >= 64 && window_sum < window_min) window_min = window_sum;
  endfunction

  function automatic void core_monitor();
    logic [36:0] fields;
    expect_t entry;
    int latency;
    logic [15:0] hop;
    logic [2:0] level;
    logic [1:0] ecc;
    longint ring_edges_before;

    accepted_now = 0;
    ring_edges_before = previous_ring_edge;
    previous_ring_edge = ring_edge;
    if (test_mode) begin
      core_in_reset = 0;
      bus_count = 0;
      fields_known = 0;
      return;
    end

    // bus pass-through
    if (bus_count >= 2 && bus_out !== bus_seen_2) fail("bus_out differs from bus_in two cycles earlier");
    bus_seen_2 = bus_seen_1;
    bus_seen_1 = bus_in;
    bus_count++;

    fields = {res_tag, res_next_hop, res_level, res_ecc};

    // core reset
    if (!core_rst_n) begin
      if (req_ready || res_valid) fail("req_ready or res_valid high while core_rst_n is low");
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_edges = 0;
        expected.delete();
        drop_commands("core reset");
        model.reset();
        commands_taken = 0;
        bist_running = 0;
        have_last_slot = 0;
        clearing = 1;
      end
      reset_edges++;
      if (reset_edges >= 2) begin
        if (fields != '0) fail("result fields not zero in core reset");
        fields_known = 1;
      end
      last_fields = fields;
      window_step(1'b0);
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      clear_from = core_edge;
    end

    // results
    if (res_valid) begin
      results_total++;
      if (expected.size() == 0) begin
        fail("result without a request");
      end else begin
        entry = expected.pop_front();
        latency = int'(core_edge - entry.accepted);
        if (latency > max_latency) max_latency = latency;
        if (latency != 10) fail($sformatf("latency %0d cycles for tag %h", latency, entry.tag));
        if (fields != {entry.tag, entry.next_hop, entry.level, entry.ecc})
          fail($sformatf("key %h: result tag %h hop %h level %0d ecc %b, expected tag %h hop %h level %0d ecc %b",
                         entry.key, res_tag, res_next_hop, res_level, res_ecc,
                         entry.tag, entry.next_hop, entry.level, entry.ecc));
      end
    end else begin
      if (expected.size() != 0 && core_edge - expected[0].accepted >= 10) begin
        fail($sformatf("no result 10 cycles after the request with tag %h", expected[0].tag));
        void'(expected.pop_front());
      end
      if (fields_known && fields != last_fields && !(clearing && core_edge - clear_from < 3))
        fail("result fields changed while res_valid is low");
    end
    if (clearing && core_edge - clear_from >= 3 && fields != '0) fail("result fields not zero after core reset");
    last_fields = fields;
    fields_known = 1;
    window_step(res_valid);

    // ready, slots, clear and BIST
    if (!req_ready) begin
      if (!clearing && !bist_running) begin
        advance_commands();
        if (pending.size() != 0 && pending[0].opcode == OP_BIST) begin
          bist_running = 1;
          bist_from = core_edge;
        end else if (pending.size() != 0) begin
          if (have_last_slot && core_edge - last_slot_edge < 32)
            fail($sformatf("slots %0d cycles apart", core_edge - last_slot_edge));
          have_last_slot = 1;
          last_slot_edge = core_edge;
          slot_count++;
          head_slots_seen++;
          if (head_slots_seen == head_outcome.slots) begin
            model.apply(head_outcome);
            void'(pending.pop_front());
            head_planned = 0;
            slot_ring_edge = ring_edge;
            command_end_known = 1;
          end
        end else begin
          fail("req_ready low outside reset, clear, BIST and command slots");
        end
      end
    end else begin
      // The first edge after core_rst_n rose is edge 1, and req_ready rose after the edge before this one
      if (clearing) begin
        clearing = 0;
        core_down_window = 0;
        clear_end_ring_edge = ring_edges_before;
        if (core_edge - clear_from + 1 != CLEAR_EDGES)
          fail($sformatf("req_ready first high at core edge %0d after core_rst_n rose, expected %0d",
                         core_edge - clear_from + 1, CLEAR_EDGES));
      end
      if (bist_running) begin
        bist_running = 0;
        if (core_edge - bist_from < 20480 || core_edge - bist_from > 21500)
          fail($sformatf("BIST held req_ready low for %0d cycles", core_edge - bist_from));
        model.finish_bist();
        void'(pending.pop_front());
        head_planned = 0;
      end
      if (req_valid) begin
        accepted_now = 1;
        accepted_total++;
        {hop, level, ecc} = model.lookup(req_key);
        entry.accepted = core_edge;
        entry.key = req_key;
        entry.tag = req_tag;
        entry.next_hop = hop;
        entry.level = level;
        entry.ecc = ecc;
        expected.push_back(entry);
      end
    end
  endfunction

  // LOOKUP DRIVER
  // Key that reads the word the oldest taken command changes, so lookups next to its slot see the change
  function automatic logic [63:0] hot_key(command_t command);
    logic [63:0] key;
    int level;
    key = {$urandom, $urandom};
    case (command.opcode)
      OP_INSERT, OP_DELETE: begin
        level = int'(command.level);
        if (level < 2 || level > 7) return key;
        key = (command.prefix & (~64'b0 << (64 - 8 * level))) | (key & ~(~64'b0 << (64 - 8 * level)));
        key[63 - 8 * level -: 8] = command.prefix[63 - 8 * level -: 8] ^ 8'h01;
      end
      OP_WRITE, OP_WRITE_RAW: begin
        if (command.table_number == 0) begin
          key[63:56] = command.address[7:0];
        end else if (command.table_number >= 8 && command.table_number <= 14) begin
          level = int'(command.table_number) - 7;
          key = (hot_base & (~64'b0 << (64 - 8 * level))) | (key & ~(~64'b0 << (64 - 8 * level)));
          key[63 - 8 * level -: 7] = command.address[6:0];
        end
      end
      default: ;
    endcase
    return key;
  endfunction

  function automatic logic [63:0] next_key();
    logic [63:0] key;
    logic [63:0] base;
    logic [63:0] mask;
    int bits;
    int index;
    key = {$urandom, $urandom};
    if (directed_keys.size() != 0) return directed_keys.pop_front();
    if (hot_lookups && pending.size() != 0 && $urandom_range(3) != 0) return hot_key(pending[0]);
    if (target_base.size() == 0 || $urandom_range(9) == 0) return key;
    index = $urandom_range(target_base.size() - 1);
    base = target_base[index];
    bits = target_bits[index];
    if (bits == 0) return key;
    mask = ~64'b0 << (64 - bits);
    key = (base & mask) | (key & ~mask);
    if (bits <= 56 && $urandom_range(1) == 1) key[63 - bits -: 8] = base[63 - bits -: 8] ^ 8'h01;
    return key;
  endfunction

  function automatic void random_bus();
    for (int i = 0; i < 17; i++) bus_in[32 * i +: 32] = $urandom;
    bus_in[559:544] = 16'($urandom);
  endfunction

  function automatic void core_drive();
    if (test_mode && frame_lookups) begin
    end else if (offer_mode == 0) begin
      req_valid = 1'b0;
    end else if (!(req_valid && !accepted_now)) begin
      if (offer_mode == 1 || $urandom_range(1) == 1) begin
        req_valid = 1'b1;
        req_key = next_key();
        req_tag = next_tag;
        next_tag++;
      end else begin
        req_valid = 1'b0;
      end
    end
    if (bus_toggle && !(test_mode && bus_by_frame)) random_bus();
  endfunction

  task automatic core_process();
    forever begin
      @(posedge core_clk);
      core_edge++;
      core_monitor();
      #(core_drive_ns);
      core_drive();
    end
  endtask

  // RING MONITOR
  function automatic logic known_opcode(logic [3:0] opcode);
    return opcode >= OP_WRITE && opcode <= OP_BIST;
  endfunction

  function automatic command_t decode_frame();
    command_t command;
    command = '0;
    command.opcode = tx_bytes[0][7:4];
    case (command.opcode)
      OP_WRITE, OP_WRITE_RAW: begin
        command.table_number = tx_bytes[2];
        command.address = {tx_bytes[3], tx_bytes[4]};
        for (int i = 0; i < 32; i++) command.data[8 * (31 - i) +: 8] = tx_bytes[5 + i];
      end
      OP_INSERT, OP_DELETE: begin
        command.level = tx_bytes[2];
        for (int i = 0; i < 8; i++) command.prefix[8 * (7 - i) +: 8] = tx_bytes[3 + i];
        if (command.opcode == OP_INSERT) command.pointer = tx_bytes[11];
      end
      OP_READ: begin
        command.table_number = tx_bytes[2];
        command.address = {tx_bytes[3], tx_bytes[4]};
      end
      default: ;
    endcase
    return command;
  endfunction

  // Status byte 0x01 seen: a command of exact length is queued for the core, a reply is predicted.
  // A command taken after core_rst_n fell is lost. A reply given before the fall must hold the registers from
  // before it, and one given after the fall those from before or after it, each whole.
  function automatic void ring_status_seen();
    logic [3:0] opcode;
    logic [31:0] status;
    bit down;
    opcode = in_header[7:4];
    if (in_kind == KIND_IGNORED || in_header[3:0] != 0) return;
    if (!(ring_out_frame && ring_out_data == 8'h01)) return;
    status_taken = 1;
    command_end_known = 1;
    down = header_down || core_fall_ns > header_ns;
    if (header_down) begin
      if (header_after_fall > taken_after_fall) taken_after_fall = int'(header_after_fall);
      if (header_after_fall > TAKEN_AFTER_CORE_RESET)
        fail($sformatf("frame with header %h answered 01 at ring edge %0d after core_rst_n fell", in_header, header_after_fall));
    end
    case (opcode)
      OP_STATUS, OP_READBACK: begin
        advance_commands();
        if (pending.size() != 0 && !down) fail("STATUS or READBACK answered while a command is still running");
        if (opcode == OP_STATUS) begin
          status = model.status_register();
          reply_length = 4;
          for (int i = 0; i < 4; i++) reply[i] = status[8 * (3 - i) +: 8];
          for (int i = 0; i < 4; i++) other_reply[i] = status_at_fall[8 * (3 - i) +: 8];
        end else begin
          reply_length = 33;
          for (int i = 0; i < 33; i++) reply[i] = model.readback_byte(i);
          for (int i = 0; i < 33; i++) other_reply[i] = readback_at_fall[i];
        end
        other_valid = 0;
        if (core_fall_ns > status_ns) reply = other_reply;
        else other_valid = down;
        reply_match = 1;
        other_match = other_valid;
      end
      default: begin
        if (tx_bytes.size() == frame_length(opcode)) begin
          if (core_down_window) begin
            $display("NOTE at %0.3f ns: frame with header %h taken after core_rst_n fell is lost", $realtime, in_header);
          end else begin
            pending.push_back(decode_frame());
            commands_taken++;
            command_end_known = 0;
          end
        end
      end
    endcase
  endfunction

  // Idle at the header: no command or BIST in flight, no core reset or clear, and the busy times after the clear,
  // the release of ring_rst_n and the last slot have passed
  function automatic bit idle_at_header();
    advance_commands();
    return core_rst_n && !core_in_reset && !clearing && !header_down && !core_down_window && !bist_running
           && pending.size() == 0 && command_end_known
           && header_edge - clear_end_ring_edge > BUSY_AFTER_CLEAR
           && header_edge - ring_release_edge > BUSY_AFTER_RING_RELEASE
           && header_edge - slot_ring_edge > BUSY_AFTER_SLOT;
  endfunction

  function automatic void ring_check_output();
    logic [3:0] hop;
    logic [3:0] opcode;
    logic [7:0] wanted;
    if (!context_frame) begin
      if (ring_out_frame) fail("ring_out_frame high one cycle after ring_in_frame was low");
      if (ring_out_data != context_data) fail("ring byte between frames not passed on");
      return;
    end
    if (context_kind == KIND_UNCERTAIN) return;
    if (context_kind == KIND_IGNORED) begin
      if (ring_out_frame) fail("ring_out_frame passed on for a frame that began before the ring node was ready");
      if (ring_out_data != context_data) fail("ring byte changed in a frame that began before the ring node was ready");
      return;
    end
    hop = in_header[3:0];
    opcode = in_header[7:4];
    if (!ring_out_frame) fail($sformatf("ring_out_frame low at byte %0d of a frame", context_position));
    wanted = context_data;
    if (context_position == 0) begin
      wanted = (hop != 0) ? {opcode, hop - 4'd1} : {opcode, 4'hF};
    end else if (context_position == 1 && hop == 0) begin
      if (known_opcode(opcode) && ring_out_data != 8'h01 && ring_out_data != 8'h02)
        fail($sformatf("status byte %h for opcode %h", ring_out_data, opcode));
      if (!known_opcode(opcode) && ring_out_data != 8'h03 && ring_out_data != 8'h02)
        fail($sformatf("status byte %h for unknown opcode %h", ring_out_data, opcode));
      if (ring_out_data == 8'h02 && idle_at_header())
        fail($sformatf("frame with header %h answered busy while idle, %0d ring cycles after the clear, %0d after ring_rst_n rose, %0d after the last slot",
                       in_header, header_edge - clear_end_ring_edge, header_edge - ring_release_edge, header_edge - slot_ring_edge));
      return;
    end else if (context_position >= 2 && hop == 0 && status_taken && (opcode == OP_STATUS || opcode == OP_READBACK)
                 && context_position - 2 < reply_length) begin
      if (!reply_match && !other_match) return;
      reply_match &= ring_out_data == reply[context_position - 2];
      other_match &= ring_out_data == other_reply[context_position - 2];
      if (!reply_match && !other_match)
        fail($sformatf("ring byte %0d of a frame with header %h is %h, expected %h%s", context_position, in_header,
                       ring_out_data, reply[context_position - 2],
                       other_valid ? $sformatf(" or %h", other_reply[context_position - 2]) : ""));
      return;
    end
    if (ring_out_data != wanted)
      fail($sformatf("ring byte %0d of a frame with header %h is %h, expected %h", context_position, in_header, ring_out_data, wanted));
  endfunction

  function automatic void ring_frame_done();
    logic [3:0] opcode;
    bit retry;
    opcode = in_header[7:4];
    last_status = (in_count >= 2 && out_frames[1]) ? out_bytes[1] : 8'h00;
    for (int i = 0; i < 64; i++) last_out[i] = out_bytes[i];
    if (answer_log && in_header[3:0] == 0) begin
      answer_edges.push_back(header_edge);
      answer_status.push_back(last_status);
    end
    if (!tx_active) return;
    retry = tx_repeat && in_header[3:0] == 0 && (last_status == 8'h02 || last_status == 8'h00);
    if (retry) begin
      busy_answers++;
      tx_attempts++;
      if (tx_attempts >= 1000) begin
        fail($sformatf("frame with header %h answered busy 1000 times", in_header));
        tx_active = 0;
        frames_completed++;
      end else begin
        tx_index = 0;
      end
    end else begin
      tx_active = 0;
      frames_completed++;
    end
  endfunction

  function automatic void ring_monitor();
    logic [7:0] sample_data;
    logic sample_frame;
    sample_data = ring_in_data;
    sample_frame = ring_in_frame;
    ring_edge++;
    if (!ring_rst_n) ring_edges_high = 0;
    else if (ring_reset_seen) ring_edges_high = 1;
    else ring_edges_high++;
    if (ring_reset_seen && sample_frame && in_frame_previous) in_kind = KIND_IGNORED;
    ring_reset_seen = 0;
    if (test_mode) begin
      context_valid = 0;
      in_frame_previous = 0;
      ring_edges_high = 0;
      return;
    end

    // output of the previous sample
    if (context_valid) begin
      if (context_frame && context_position < 64) begin
        out_bytes[context_position] = ring_out_data;
        out_frames[context_position] = ring_out_frame;
      end
      if (!ring_rst_n) begin
        if (ring_out_data != 8'h00 || ring_out_frame) fail("ring outputs not low while ring_rst_n is low");
      end else if (ring_edges_high > 3) begin
        ring_check_output();
      end
      if (context_frame && context_position == 1) ring_status_seen();
    end

    // frame tracking
    if (sample_frame) begin
      if (!in_frame_previous) begin
        in_position = 0;
        in_header = sample_data;
        in_count = 0;
        header_edge = ring_edge;
        header_ns = $realtime;
        header_down = core_down_window;
        header_after_fall = ring_edge - core_fall_ring_edge;
        if (!ring_rst_n || ring_edges_high <= 1) in_kind = KIND_IGNORED;
        else if (ring_edges_high <= 4) in_kind = KIND_UNCERTAIN;
        else in_kind = KIND_NORMAL;
        status_taken = 0;
        reply_match = 0;
        other_match = 0;
        for (int i = 0; i < 64; i++) begin
          out_bytes[i] = 8'h00;
          out_frames[i] = 1'b0;
        end
      end else begin
        in_position++;
        if (in_position == 1) status_ns = $realtime;
      end
      in_count++;
      if (!ring_rst_n) in_kind = KIND_IGNORED;
    end else if (in_frame_previous) begin
      ring_frame_done();
    end
    in_frame_previous = sample_frame;
    context_valid = 1;
    context_frame = sample_frame;
    context_data = sample_data;
    context_position = sample_frame ? in_position : -1;
    context_kind = in_kind;
  endfunction

  function automatic void ring_drive();
    int length;
    if (test_mode) return;
    if (!tx_active) ring_idle++;
    if (!tx_active && waiting.lengths.size() != 0 && ring_idle > ring_gap) begin
      ring_idle = 0;
      length = waiting.lengths.pop_front();
      tx_repeat = waiting.repeats.pop_front();
      tx_bytes.delete();
      for (int i = 0; i < length; i++) tx_bytes.push_back(waiting.bytes.pop_front());
      tx_active = 1;
      tx_index = 0;
      tx_attempts = 0;
    end
    if (tx_active && tx_index < tx_bytes.size()) begin
      ring_in_frame = 1'b1;
      ring_in_data = tx_bytes[tx_index];
      tx_index++;
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endfunction

  task automatic ring_process();
    forever begin
      @(posedge ring_clk);
      ring_monitor();
      #(ring_drive_ns);
      ring_drive();
    end
  endtask

  // RESET EDGE CHECKS
  task automatic core_reset_watch();
    forever begin
      @(negedge core_rst_n);
      if (!test_mode) begin
        core_down_window = 1;
        core_fall_ns = $realtime;
        core_fall_ring_edge = ring_edge;
        status_at_fall = model.status_register();
        for (int i = 0; i < 33; i++) readback_at_fall[i] = model.readback_byte(i);
      end
      #0.01;
      if (!test_mode && $realtime > 1.0 && (req_ready || res_valid))
        fail("req_ready or res_valid did not fall with core_rst_n");
    end
  endtask

  task automatic ring_release_watch();
    forever begin
      @(posedge ring_rst_n);
      ring_release_edge = ring_edge;
    end
  endtask

  task automatic ring_reset_watch();
    forever begin
      @(negedge ring_rst_n);
      ring_reset_seen = 1;
      #0.01;
      if (!test_mode && $realtime > 1.0 && (ring_out_frame || ring_out_data != 8'h00))
        fail("ring outputs did not fall with ring_rst_n");
    end
  endtask

  // FRAME BUILDER
  class frame_builder;
    logic [7:0] bytes [$];

    function void header(logic [3:0] opcode, logic [3:0] hop);
      bytes.delete();
      bytes.push_back({opcode, hop});
      bytes.push_back(8'h00);
    endfunction

    function void write(logic [3:0] opcode, int table_number, int address, logic [255:0] data, logic [3:0] hop);
      header(opcode, hop);
      bytes.push_back(8'(table_number));
      bytes.push_back(8'(address >> 8));
      bytes.push_back(8'(address));
      for (int i = 31; i >= 0; i--) bytes.push_back(data[8 * i +: 8]);
    endfunction

    function void root(logic [3:0] opcode, int level, logic [63:0] prefix, int pointer, logic [3:0] hop);
      header(opcode, hop);
      bytes.push_back(8'(level));
      for (int i = 7; i >= 0; i--) bytes.push_back(prefix[8 * i +: 8]);
      if (opcode == OP_INSERT) bytes.push_back(8'(pointer));
    endfunction

    function void read(int table_number, int address, logic [3:0] hop);
      header(OP_READ, hop);
      bytes.push_back(8'(table_number));
      bytes.push_back(8'(address >> 8));
      bytes.push_back(8'(address));
    endfunction

    function void reply(logic [3:0] opcode, int count, logic [3:0] hop);
      header(opcode, hop);
      for (int i = 0; i < count; i++) bytes.push_back(8'($urandom));
    endfunction
  endclass

  frame_builder build;

  // FRAMES WAITING FOR THE RING
  class frame_queue;
    logic [7:0] bytes [$];
    int         lengths [$];
    bit         repeats [$];
    int         queued;

    function new();
      queued = 0;
    endfunction

    function void push(frame_builder frame, bit repeat_busy);
      foreach (frame.bytes[i]) bytes.push_back(frame.bytes[i]);
      lengths.push_back(frame.bytes.size());
      repeats.push_back(repeat_busy);
      queued++;
    endfunction
  endclass

  frame_queue waiting;

  // RING SEQUENCES
  task automatic ring_queue(bit repeat_busy);
    waiting.push(build, repeat_busy);
  endtask

  task automatic ring_drain();
    while (frames_completed != waiting.queued) @(posedge ring_clk);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #0.1;
  endtask

  task automatic ring_send(bit repeat_busy);
    ring_queue(repeat_busy);
    ring_drain();
  endtask

  task automatic read_status(output logic [31:0] status);
    build.reply(OP_STATUS, 4, 4'd0);
    ring_send(1);
    if (last_status != 8'h01) fail($sformatf("STATUS answered %h", last_status));
    status = {last_out[2], last_out[3], last_out[4], last_out[5]};
  endtask

  task automatic expect_result(logic [2:0] result, string what);
    logic [31:0] status;
    read_status(status);
    if (status[18:16] != result) fail($sformatf("%s: result %0d, expected %0d", what, status[18:16], result));
    if (status[31:24] != 8'(commands_taken))
      fail($sformatf("%s: command count %0d, expected %0d", what, status[31:24], commands_taken % 256));
  endtask

  task automatic check_count(string what);
    logic [31:0] status;
    read_status(status);
    if (status[31:24] != 8'(commands_taken))
      fail($sformatf("%s: command count %0d, expected %0d", what, status[31:24], commands_taken % 256));
  endtask

  task automatic read_word(int table_number, int address, output logic [1:0] flags, output logic [255:0] word);
    build.read(table_number, address, 4'd0);
    ring_send(1);
    build.reply(OP_READBACK, 33, 4'd0);
    ring_send(1);
    if (last_status != 8'h01) fail($sformatf("READBACK answered %h", last_status));
    flags = last_out[2][1:0];
    for (int i = 0; i < 32; i++) word[8 * (31 - i) +: 8] = last_out[3 + i];
  endtask

  task automatic expect_word(int table_number, int address, logic [1:0] flags, logic [255:0] word, string what);
    logic [1:0] read_flags;
    logic [255:0] read_value;
    read_word(table_number, address, read_flags, read_value);
    if (read_flags != flags || read_value != word)
      fail($sformatf("%s: table %0d address %0d reads flags %b word %h, expected flags %b word %h",
                     what, table_number, address, read_flags, read_value, flags, word));
  endtask

  task automatic write_word(logic [3:0] opcode, int table_number, int address, logic [255:0] data);
    build.write(opcode, table_number, address, data, 4'd0);
    ring_send(1);
  endtask

  task automatic root_command(logic [3:0] opcode, int level, logic [63:0] prefix, int pointer);
    build.root(opcode, level, prefix, pointer, 4'd0);
    ring_send(1);
  endtask

  // Runs a directed lookup a few times and checks the model's answer against the stated one
  task automatic lookup_expect(logic [63:0] key, logic [15:0] hop, bit check_hop, logic [2:0] level,
                               logic [1:0] ecc, string what);
    logic [15:0] model_hop;
    logic [2:0] model_level;
    logic [1:0] model_ecc;
    logic [31:0] status;
    read_status(status);
    {model_hop, model_level, model_ecc} = model.lookup(key);
    if ((check_hop && model_hop != hop) || model_level != level || model_ecc != ecc)
      fail($sformatf("%s: model gives hop %h level %0d ecc %b, expected hop %h level %0d ecc %b",
                     what, model_hop, model_level, model_ecc, hop, level, ecc));
    repeat (3) directed_keys.push_back(key);
    while (directed_keys.size() != 0) @(posedge core_clk);
    repeat (14) @(posedge core_clk);
  endtask

  // TABLE SETUP
  function automatic logic [6:0] chain_pointer(int chain, int level);
    return 7'(16 * (level - 1) + chain + 1);
  endfunction

  function automatic logic [7:0] key_byte(logic [63:0] key, int index);
    return key[63 - 8 * index -: 8];
  endfunction

  function automatic int leaf_address(logic [6:0] pointer, logic [7:0] index);
    return int'({pointer[3:0], index[7:1]});
  endfunction

  function automatic void add_target(logic [63:0] base, int bits);
    target_base.push_back(base);
    target_bits.push_back(bits);
  endfunction

  // A chain holds roots of one base key at every level from /8 to /56 and the leaf word under each
  task automatic program_chain(int chain, logic [63:0] base);
    logic [6:0] pointer;
    build.write(OP_WRITE, 0, key_byte(base, 0), 256'({chain_pointer(chain, 1), 1'b1, 16'($urandom)}), 4'd0);
    ring_queue(1);
    for (int level = 2; level <= 7; level++) begin
      build.root(OP_INSERT, level, base, chain_pointer(chain, level), 4'd0);
      ring_queue(1);
    end
    for (int level = 1; level <= 7; level++) begin
      pointer = chain_pointer(chain, level);
      build.write(OP_WRITE, 8 + pointer[6:4], leaf_address(pointer, key_byte(base, level)), 256'($urandom), 4'd0);
      ring_queue(1);
    end
    ring_drain();
    for (int level = 0; level <= 7; level++) add_target(base, 8 * level);
  endtask

  // Every root level gets one row with all ways taken, each root with its own bank and a leaf word
  logic [63:0]  full_keys [2:7][WAYS];
  logic [6:0]   full_pointers [2:7][WAYS];
  logic [5:0]   full_rows [2:7];

  task automatic program_full_rows();
    logic [6:0] pointer;
    bit repeated;
    for (int level = 2; level <= 7; level++) begin
      full_rows[level] = 6'($urandom);
      for (int w = 0; w < WAYS; w++) begin
        do begin
          full_keys[level][w] = key_in_row(level, full_rows[level]);
          repeated = 0;
          for (int v = 0; v < w; v++)
            repeated |= root_tag(level_prefix(full_keys[level][v], level)) == root_tag(level_prefix(full_keys[level][w], level));
        end while (repeated);
        pointer = 7'(16 * ((level + 2 * w) % 7) + 8 + w);
        full_pointers[level][w] = pointer;
        build.root(OP_INSERT, level, full_keys[level][w], pointer, 4'd0);
        ring_queue(1);
        build.write(OP_WRITE, 8 + pointer[6:4], leaf_address(pointer, key_byte(full_keys[level][w], level)),
                    256'($urandom), 4'd0);
        ring_queue(1);
        add_target(full_keys[level][w], 8 * level);
      end
    end
    ring_drain();
  endtask

  task automatic program_leaf0(logic [7:0] first_byte);
    build.write(OP_WRITE, 0, first_byte, 256'($urandom_range(16'hFFFF)), 4'd0);
    ring_queue(1);
    add_target({first_byte, 56'b0}, 8);
  endtask

  function automatic logic [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  // Key whose prefix of the level lands in the given row
  function automatic logic [63:0] key_in_row(int level, logic [5:0] row);
    logic [63:0] prefix;
    logic [5:0] fold;
    int k;
    k = 8 * level;
    prefix = random_key() >> (64 - k);
    fold = root_row(prefix, level) ^ prefix[5:0];
    prefix[5:0] = row ^ fold;
    return (prefix << (64 - k)) | (random_key() & ~(~64'b0 << (64 - k)));
  endfunction

  // Seven keys whose direct word, six root rows and leaf word hold random data. Way 0 of each /56 row holds
  // its key, so every key hits at level 7 in a bank of its own. A DELETE of a random prefix and a READ of a
  // row come last.
  task automatic program_random_rows(output logic [63:0] keys [7]);
    logic [255:0] word;
    logic [6:0] pointer;
    for (int k = 0; k < 7; k++) begin
      keys[k] = random_key();
      pointer = 7'(16 * k + $urandom_range(15));
      build.write(OP_WRITE, 8 + k, leaf_address(pointer, key_byte(keys[k], 7)), 256'($urandom), 4'd0);
      ring_queue(1);
      build.write(OP_WRITE, 0, key_byte(keys[k], 0), 256'($urandom) & ~(~256'b0 << DIRECT_DATA), 4'd0);
      ring_queue(1);
      for (int level = 2; level <= 7; level++) begin
        for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
        word &= ~(~256'b0 << ROOT_DATA);
        if (level == 7) word[WAY_BITS - 1:0] = {root_tag(level_prefix(keys[k], 7)), pointer, 1'b1};
        build.write(OP_WRITE, level - 1, root_row(level_prefix(keys[k], level), level), word, 4'd0);
        ring_queue(1);
      end
    end
    build.root(OP_DELETE, 7, random_key(), 0, 4'd0);
    ring_queue(1);
    build.read(1, root_row(level_prefix(keys[0], 2), 2), 4'd0);
    ring_queue(1);
    ring_drain();
  endtask

  // RESETS
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    test_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!(req_ready && core_rst_n) && cycles < 30000);
    if (cycles >= 30000) fail("req_ready never rose");
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Power-up with ring_clk stopped until microseconds after the clear, lookups offered every cycle. The ring_reset
  // run is given +verilator+rand+reset+2, so on RTL every register and SRAM word of the design starts from a random
  // two-state value drawn from the run's seed. That is one start a run, without X or metastability, and the bench
  // sets its own variables before use. The netlist runs of sign-off add three random starts and one of all ones.
  task automatic power_up_ring_late();
    logic [31:0] status;
    ring_clock_on = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    offer_mode = 1;
    core_cycles(8);
    #0.3 core_rst_n = 1'b1;
    wait_ready();
    core_cycles(3000);
    ring_clock_on = 1;
    repeat (4) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    read_status(status);
    if (status != 32'h0) fail($sformatf("status register %h after power-up with ring_clk late", status));
    build.reply(OP_READBACK, 33, 4'd0);
    ring_send(1);
  endtask

  // BUSY ANSWERS
  // STATUS frames cut after the status byte, so a header comes every third ring edge, each answer logged with
  // the ring edge of its header
  task automatic status_train(int count);
    answer_edges.delete();
    answer_status.delete();
    answer_log = 1;
    for (int i = 0; i < count; i++) begin
      build.reply(OP_STATUS, 0, 4'd0);
      ring_queue(0);
    end
    ring_drain();
    answer_log = 0;
    if (answer_status.size() != count || answer_status[count - 1] != 8'h01)
      fail($sformatf("a train of %0d STATUS frames ended busy", count));
  endtask

  // Ring edges from the given one to the last header of the train answered busy
  function automatic int busy_after(longint from_edge);
    int longest;
    longest = 0;
    foreach (answer_status[i])
      if (answer_status[i] == 8'h02 && answer_edges[i] - from_edge > longest) longest = int'(answer_edges[i] - from_edge);
    return longest;
  endfunction

  function automatic void busy_figure(string name, int figure, int bound);
    $display("FIGURE %s %0d", name, figure);
    if (figure > bound) fail($sformatf("%s is %0d ring cycles, above %0d", name, figure, bound));
  endfunction

  // A STATUS or WRITE frame whose header reaches the ring at the given ring edge after core_rst_n falls, with the
  // fall lead ns ahead of a ring edge, then STATUS frames across the end of the clear, starting phase ring edges late
  task automatic core_reset_probe(bit write, int edges, real lead, int phase, real offset, inout int busy_longest);
    ring_phase(offset);
    if (write) build.write(OP_WRITE, 0, 8'h3C, 256'h99, 4'd0);
    else build.reply(OP_STATUS, 4, 4'd0);
    ring_step();
    fork
      #(ring_period_ns - 0.1 - lead) core_rst_n = 1'b0;
      begin
        repeat (edges - 1) ring_step();
        ring_queue(0);
      end
    join
    ring_drain();
    core_cycles(2);
    #0.3 core_rst_n = 1'b1;
    core_cycles(CLEAR_EDGES - 40);
    repeat (phase) ring_step();
    status_train(8);
    if (answer_edges[0] > clear_end_ring_edge) fail("STATUS frames began after the clear ended");
    if (busy_after(clear_end_ring_edge) > busy_longest) busy_longest = busy_after(clear_end_ring_edge);
  endtask

  // Ring reset, then STATUS frames from the fourth ring edge after its release, starting phase ring edges late
  task automatic ring_release_probe(real release_ns, int phase, real offset, inout int busy_longest);
    longint release_edge;
    ring_phase(offset);
    ring_step();
    #0.2 ring_rst_n = 1'b0;
    repeat (3) ring_step();
    #(release_ns) ring_rst_n = 1'b1;
    release_edge = ring_edge;
    repeat (3 + phase) ring_step();
    status_train(8);
    if (busy_after(release_edge) > busy_longest) busy_longest = busy_after(release_edge);
  endtask

  // The command in build, then STATUS frames from phase ring edges after its last byte
  task automatic slot_probe(int phase, real offset, inout int busy_longest);
    longint first_edge;
    ring_phase(offset);
    first_edge = ring_edge;
    ring_queue(0);
    ring_drain();
    if (last_status != 8'h01) fail($sformatf("command with header %h answered %h", in_header, last_status));
    repeat (phase) ring_step();
    status_train(8);
    if (slot_ring_edge < first_edge) fail("command took no slot");
    if (busy_after(slot_ring_edge) > busy_longest) busy_longest = busy_after(slot_ring_edge);
  endtask

  // Core reset with both clocks running after the given number of answer bytes has passed the ring node
  task automatic answer_reset(logic [3:0] opcode, int bytes);
    logic [31:0] status;
    read_status(status);
    build.reply(opcode, (opcode == OP_STATUS) ? 4 : 33, 4'd0);
    ring_queue(0);
    do ring_step(); while (!(in_frame_previous && in_header == {opcode, 4'd0} && in_position == bytes + 1));
    #(ring_period_ns / 2.0) core_rst_n = 1'b0;
    ring_drain();
    if (last_status != 8'h01) fail($sformatf("answer of opcode %h given as %h", opcode, last_status));
    core_cycles(3);
    #0.3 core_rst_n = 1'b1;
    wait_ready();
  endtask

  // Root row of random data with a corrected error and no zero byte, so every byte of its read-back shows a tear
  function automatic logic [255:0] torn_row();
    logic [255:0] word;
    bit zero_byte;
    do begin
      for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
      word = secded_encode(word & ~(~256'b0 << ROOT_DATA), ROOT_DATA, ROOT_CHECK)
             | (word & (~256'b0 << (ROOT_DATA + ROOT_CHECK + 1)));
      word[5] = ~word[5];
      zero_byte = 0;
      for (int i = 0; i < 32; i++) zero_byte |= word[8 * i +: 8] == 8'h00;
    end while (zero_byte);
    return word;
  endfunction

  // Ring reset with ring_clk stopped stop_ns after the ring edge that takes the last byte of the frame in build,
  // then a core reset pulse of 3 ns 30 cycles after the command's last slot. ring_clk and ring_rst_n come back
  // long after the clear.
  task automatic ring_stopped_core_reset(real stop_ns);
    logic [7:0] header;
    int last;
    int waited;
    logic [31:0] status;
    header = build.bytes[0];
    last = build.bytes.size() - 1;
    ring_queue(0);
    do ring_step(); while (!(in_frame_previous && in_header == header && in_position == last));
    #(stop_ns - 0.1);
    ring_rst_n = 1'b0;
    ring_clock_on = 0;
    waited = 0;
    while (pending.size() != 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    core_cycles(30);
    #0.3 core_rst_n = 1'b0;
    #3.0 core_rst_n = 1'b1;
    wait_ready();
    core_cycles(500);
    ring_clock_on = 1;
    repeat (4) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    read_status(status);
    if (status != 32'h0) fail($sformatf("status register %h after a ring reset with ring_clk stopped and a core reset", status));
  endtask

  // Steady parts add up, and no 64-cycle window spans the gap between two of them
  task automatic steady_start();
    steady = 1;
    window_sum = 0;
    window_index = 0;
    window_fill = 0;
    for (int i = 0; i < 64; i++) window_bits[i] = 0;
    if (!steady_done) steady_from_ns = $realtime;
  endtask

  task automatic steady_stop();
    steady = 0;
    steady_done = 1;
    steady_to_ns = $realtime;
  endtask

  // TEST MODE HELPERS
  function automatic real frame_phase(real t);
    real frame;
    real offset;
    frame = 4.0 * period_ns;
    offset = t - frame_origin;
    return offset - frame * $floor(offset / frame + 1.0e-6);
  endfunction

  function automatic bit near(real a, real b);
    return (a - b < 0.02 && b - a < 0.02);
  endfunction

  function automatic bit phase_allowed(real phase, bit shift);
    real cycles;
    cycles = phase / period_ns;
    if (near(cycles, 1.0)) return 1;
    if (shift && (near(cycles, 1.5) || near(cycles, 2.0) || near(cycles, 2.5))) return 1;
    return 0;
  endfunction

  task automatic bus_watch();
    forever begin
      @(bus_out);
      if (test_mode && scan_watch && (bus_change_times.size() == 0 || bus_change_times[$] != $realtime))
        bus_change_times.push_back($realtime);
    end
  endtask

  task automatic result_watch();
    forever begin
      @(res_valid or res_tag or res_next_hop or res_level or res_ecc or req_ready or scan_out);
      if (test_mode && scan_watch && (result_change_times.size() == 0 || result_change_times[$] != $realtime))
        result_change_times.push_back($realtime);
    end
  endtask

  task automatic lookup_watch();
    forever begin
      @(res_valid or res_tag or res_next_hop or res_level or res_ecc);
      if (test_mode && scan_watch && (lookup_change_times.size() == 0 || lookup_change_times[$] != $realtime))
        lookup_change_times.push_back($realtime);
    end
  endtask

  task automatic chain_watch();
    forever begin
      @(scan_out);
      if (test_mode) chains_seen = 1;
    end
  endtask

  task automatic ring_watch();
    forever begin
      @(ring_out_data or ring_out_frame);
      if (test_mode && scan_watch && (ring_change_times.size() == 0 || ring_change_times[$] != $realtime))
        ring_change_times.push_back($realtime);
    end
  endtask

  // test_frame is sampled high at edge F after low at the edge before
  task automatic mark_frame();
    @(posedge core_clk);
    #(core_drive_ns) test_frame = 1'b1;
    @(posedge core_clk);
    frame_origin = $realtime;
    #(core_drive_ns) test_frame = 1'b0;
  endtask

  task automatic test_pins();
    forever begin
      @(posedge core_clk);
      if (test_mode && near(frame_phase($realtime), 3.0 * period_ns)) begin
        #(0.2 * period_ns);
        scan_in = 16'($urandom);
        if (bus_toggle && bus_by_frame) random_bus();
        ring_in_data = ~ring_in_data;
        ring_in_frame = 1'b0;
        if (frame_lookups) begin
          req_valid = frame_offer && (frame_steady || $urandom_range(3) != 0);
          req_key = random_key();
          req_tag = next_tag;
          next_tag++;
        end
        #(core_drive_ns - 0.2 * period_ns);
        if (frame_every) test_frame = 1'b1;
      end else if (test_mode && near(frame_phase($realtime), 0.0) && frame_every) begin
        #(core_drive_ns) test_frame = 1'b0;
      end
    end
  endtask

  task automatic wait_phase(real cycles);
    do @(posedge core_clk); while (!near(frame_phase($realtime), 3.0 * period_ns));
    #((cycles - 3.0) * period_ns);
  endtask

  task automatic frames(int count);
    repeat (4 * count) @(posedge core_clk);
  endtask

  task automatic check_phases(real from_ns, real to_ns, bit shift, string what);
    int bad;
    bad = 0;
    foreach (bus_change_times[i]) begin
      if (bus_change_times[i] >= from_ns && bus_change_times[i] < to_ns && !phase_allowed(frame_phase(bus_change_times[i]), shift)) begin
        if (bad == 0) fail($sformatf("%s: bus_out changed at %0.3f ns of the frame", what, frame_phase(bus_change_times[i])));
        bad++;
      end
    end
    // The ring node is kept whole in group 1, so its outputs move only at group 1's pulse
    foreach (result_change_times[i]) begin
      if (result_change_times[i] >= from_ns && result_change_times[i] < to_ns && !phase_allowed(frame_phase(result_change_times[i]), shift)) begin
        if (bad == 0) fail($sformatf("%s: result, ready or scan outputs changed at %0.3f ns of the frame", what, frame_phase(result_change_times[i])));
        bad++;
      end
    end
    foreach (ring_change_times[i]) begin
      if (ring_change_times[i] >= from_ns && ring_change_times[i] < to_ns
          && !near(frame_phase(ring_change_times[i]) / period_ns, shift ? 1.5 : 1.0)) begin
        if (bad == 0) fail($sformatf("%s: ring outputs changed at %0.3f ns of the frame", what, frame_phase(ring_change_times[i])));
        bad++;
      end
    end
  endtask

  // Every whole frame in the window has changes of bus_out, exactly one in capture
  task automatic check_pulsing(real from_ns, real to_ns, bit shift, string what);
    real frame;
    real start;
    int changes;
    frame = 4.0 * period_ns;
    start = frame_origin + frame * $ceil((from_ns - frame_origin) / frame - 1.0e-6);
    while (start + frame <= to_ns) begin
      changes = 0;
      foreach (bus_change_times[i]) if (bus_change_times[i] >= start && bus_change_times[i] < start + frame) changes++;
      if (changes == 0 || (!shift && changes != 1)) begin
        fail($sformatf("%s: %0d changes of bus_out in the frame at %0.3f ns", what, changes, start));
        return;
      end
      start += frame;
    end
  endtask

  // scan_en changed after edge F + 3 ns takes effect at F + 7 ns, so the frame from F + 8 ns is closed
  task automatic check_closed_frame(real change_ns, string what);
    real frame;
    real start;
    frame = 4.0 * period_ns;
    start = frame_origin + frame * ($ceil((change_ns - frame_origin) / frame - 1.0e-6) + 1.0);
    foreach (bus_change_times[i])
      if (bus_change_times[i] >= start && bus_change_times[i] < start + frame) begin
        fail($sformatf("%s: bus_out changed at %0.3f ns in the frame after the scan_en change", what, bus_change_times[i]));
        return;
      end
    foreach (ring_change_times[i])
      if (ring_change_times[i] >= start && ring_change_times[i] < start + frame) begin
        fail($sformatf("%s: ring outputs changed at %0.3f ns in the frame after the scan_en change", what, ring_change_times[i]));
        return;
      end
  endtask

  task automatic change_scan_en(logic value, output real change_ns);
    wait_phase(3.2);
    scan_en = value;
    change_ns = $realtime;
  endtask

  // Each capture pulse loads bus_in into the first stage and the first stage into bus_out
  task automatic capture_frames(int count);
    logic [559:0] captured;
    logic [7:0] ring_byte;
    capture_have_previous = 0;
    for (int k = 0; k < count; k++) begin
      do @(posedge core_clk); while (!near(frame_phase($realtime), period_ns));
      captured = bus_in;
      ring_byte = ring_in_data;
      #(0.5 * period_ns);
      if (capture_have_previous && bus_out != capture_previous)
        fail("bus_out after a capture pulse differs from bus_in at the pulse before");
      if (capture_have_previous && (ring_out_data != ring_byte || ring_out_frame))
        fail("ring_out_data after a capture pulse differs from ring_in_data at the pulse");
      capture_previous = captured;
      capture_have_previous = 1;
    end
  endtask

  // Sampled at edge F, where no group pulses: the result of the last pulse and the request for the next
  task automatic frame_step();
    frame_expect_t entry;
    logic [20:0] found;
    logic [36:0] fields;
    logic [15:0] hop;
    logic [2:0] level;
    logic [1:0] ecc;
    frame_index++;
    fields = {res_tag, res_next_hop, res_level, res_ecc};
    if (frame_index <= 10) begin
      // results of requests taken before the check began
    end else if (res_valid) begin
      if (frame_expected.size() == 0) begin
        fail("result without a request in capture");
      end else begin
        entry = frame_expected.pop_front();
        if (frame_index - entry.accepted != 10)
          fail($sformatf("latency %0d frames in capture for tag %h", frame_index - entry.accepted, entry.tag));
        if (fields != {entry.tag, entry.next_hop, entry.level, entry.ecc})
          fail($sformatf("capture result tag %h hop %h level %0d ecc %b, expected tag %h hop %h level %0d ecc %b",
                         res_tag, res_next_hop, res_level, res_ecc, entry.tag, entry.next_hop, entry.level, entry.ecc));
      end
    end else begin
      if (frame_expected.size() != 0 && frame_index - frame_expected[0].accepted >= 10) begin
        fail($sformatf("no result 10 frames after the capture request with tag %h", frame_expected[0].tag));
        void'(frame_expected.pop_front());
      end
      if (frame_fields_known && fields != frame_fields) fail("result fields changed in capture while res_valid is low");
    end
    frame_fields = fields;
    frame_fields_known = 1;
    if (req_valid && req_ready) begin
      found = model.lookup(req_key);
      {hop, level, ecc} = found;
      entry.accepted = frame_index;
      entry.tag = req_tag;
      entry.next_hop = hop;
      entry.level = level;
      entry.ecc = ecc;
      frame_expected.push_back(entry);
      accepted_total++;
      if (max_latency < 10) max_latency = 10;
    end
  endtask

  task automatic frame_monitor();
    forever begin
      @(posedge core_clk);
      if (test_mode && frame_check && near(frame_phase($realtime), 0.0)) frame_step();
    end
  endtask

  // Capture loads the functional inputs, so after the table clear lookups run at one stage a frame
  task automatic capture_lookups(int count);
    int frames_waited;
    frame_lookups = 1;
    frame_offer = 1;
    frames_waited = 0;
    do begin
      frames(1);
      frames_waited++;
    end while (!req_ready && frames_waited < 2200);
    if (!req_ready) fail("req_ready never rose in capture");
    frame_index = 0;
    frame_expected.delete();
    frame_fields_known = 0;
    frame_check = 1;
    frames(count);
    frame_offer = 0;
    frames(11);
    frame_check = 0;
    if (frame_expected.size() != 0) fail($sformatf("%0d capture results missing", frame_expected.size()));
    frame_offer = 1;
    frame_steady = 1;
    frames(12);
  endtask

  // Without chains (scan_out tied low) every register loads its functional input in shift as well, so
  // ring_out follows the byte that test_pins changes every frame and, with lookups running, the result
  // port changes every frame. A netlist shifts chain data instead and is held only to the pulse phases.
  task automatic check_shift_outputs(real from_ns, real to_ns, bit lookups, string what);
    real frame;
    real start;
    bit ring_moved;
    bit result_moved;
    if (chains_seen) return;
    frame = 4.0 * period_ns;
    start = frame_origin + frame * $ceil((from_ns - frame_origin) / frame - 1.0e-6);
    while (start + frame <= to_ns) begin
      ring_moved = 0;
      result_moved = 0;
      foreach (ring_change_times[i]) if (ring_change_times[i] >= start && ring_change_times[i] < start + frame) ring_moved = 1;
      foreach (lookup_change_times[i]) if (lookup_change_times[i] >= start && lookup_change_times[i] < start + frame) result_moved = 1;
      if (!ring_moved) begin
        fail($sformatf("%s: ring outputs did not follow ring_in_data in the frame at %0.3f ns", what, start));
        return;
      end
      if (lookups && !result_moved) begin
        fail($sformatf("%s: result outputs did not move in the frame at %0.3f ns with lookups running", what, start));
        return;
      end
      start += frame;
    end
  endtask

  // Both resets are applied with test_mode low first, which clears the test clock unit from any start
  // state, and then held for four frames of capture pulses.
  task automatic test_mode_entry();
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_frame = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    offer_mode = 2;
    core_cycles(8);
    test_mode = 1'b1;
    core_cycles(16);
    #0.3 core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(4);
    mark_frame();
    frames(2);
    model.reset();
    scan_watch = 1;
  endtask

  // TESTS
  task automatic run_workload();
    power_up();
    offer_mode = 1;
    program_chain(0, random_key());
    program_chain(1, random_key());
    program_full_rows();
    program_leaf0(8'($urandom));
    program_leaf0(8'($urandom));
    ring_drain();
    core_cycles(20);
    steady_start();
    core_cycles(2500);
    steady_stop();
  endtask

  task automatic run_stream();
    logic [63:0] base;
    logic [6:0] pointer;
    int level;
    int kind;
    logic [255:0] word;
    power_up();
    offer_mode = 1;
    base = random_key();
    program_chain(0, base);
    program_full_rows();
    hot_base = base;
    hot_lookups = 1;
    core_cycles(20);
    steady_start();
    for (int i = 0; i < 64; i++) begin
      kind = $urandom_range(10);
      level = $urandom_range(2, 7);
      case (kind)
        0: begin
          level = $urandom_range(1, 7);
          pointer = chain_pointer(0, level);
          build.write(OP_WRITE, 8 + pointer[6:4], leaf_address(pointer, key_byte(base, level)), 256'($urandom), 4'd0);
        end
        1: begin
          word = secded_encode(256'({chain_pointer(0, 1), 1'($urandom), 16'($urandom)}), DIRECT_DATA, DIRECT_CHECK);
          if ($urandom_range(3) == 0) word = word ^ (256'b1 << $urandom_range(29));
          build.write(OP_WRITE_RAW, 0, key_byte(base, 0), word, 4'd0);
        end
        2, 3: build.root(OP_INSERT, level, base, $urandom_range(111), 4'd0);
        4, 5: build.root(OP_DELETE, level, base, 0, 4'd0);
        6: begin
          level = $urandom_range(1, 7);
          pointer = chain_pointer(0, level);
          case ($urandom_range(2))
            0: build.read(0, key_byte(base, 0), 4'd0);
            1: if (level >= 2) build.read(level - 1, root_row(level_prefix(base, level), level), 4'd0);
               else build.read(0, key_byte(base, 0), 4'd0);
            default: build.read(8 + pointer[6:4], leaf_address(pointer, key_byte(base, level)), 4'd0);
          endcase
        end
        7: build.reply(OP_READBACK, 33, 4'd0);
        10: build.root(OP_INSERT, level, full_keys[level][$urandom_range(WAYS - 1)], $urandom_range(111), 4'd0);
        8: build.reply(OP_STATUS, 4, 4'd0);
        default: begin
          if ($urandom_range(1) == 1) build.write(OP_WRITE, 7 + 8 * $urandom_range(1), 0, 256'h1, 4'd0);
          else build.root(OP_INSERT, level, base, $urandom_range(112, 255), 4'd0);
        end
      endcase
      ring_queue(1);
    end
    ring_drain();
    check_count("stream");
    steady_stop();
  endtask

  task automatic run_updates();
    logic [63:0] base;
    logic [63:0] keys [WAYS + 1];
    bit repeated;
    logic [63:0] key;
    logic [6:0] pointer;
    int table_number;
    int address;
    logic [5:0] row;
    logic [5:0] base_row;
    logic [1:0] flags;
    logic [255:0] word;
    logic [31:0] status;
    int count;
    logic [255:0] spare;
    logic [257:0] data;
    int busy_longest;

    power_up();
    offer_mode = 1;
    base = random_key();
    program_chain(0, base);
    hot_base = base;
    hot_lookups = 1;
    steady_start();

    // leaf overwrite
    pointer = chain_pointer(0, 3);
    table_number = 8 + pointer[6:4];
    address = leaf_address(pointer, key_byte(base, 3));
    key = base;
    key[63 - 24 -: 8] = key_byte(base, 3) ^ 8'h01;
    write_word(OP_WRITE, table_number, address, {16'h0005, 16'h0005});
    expect_result(RESULT_DONE, "leaf write");
    lookup_expect(key, 16'h0005, 1, 3'd3, 2'b00, "leaf 0x0005");
    write_word(OP_WRITE, table_number, address, {16'h000A, 16'h000A});
    expect_result(RESULT_DONE, "leaf overwrite");
    lookup_expect(key, 16'h000A, 1, 3'd3, 2'b00, "leaf 0x000A");
    expect_word(table_number, address, 2'b00, secded_encode({16'h000A, 16'h000A}, LEAF_DATA, LEAF_CHECK), "leaf overwrite");

    // full bucket
    base_row = root_row(level_prefix(base, 4), 4);
    row = base_row ^ 6'd21;
    for (int i = 0; i <= WAYS; i++) begin
      do begin
        keys[i] = key_in_row(4, row);
        repeated = 0;
        for (int j = 0; j < i; j++) repeated |= root_tag(level_prefix(keys[j], 4)) == root_tag(level_prefix(keys[i], 4));
      end while (repeated || key_byte(keys[i], 0) == key_byte(base, 0));
    end
    for (int i = 0; i < WAYS; i++) begin
      root_command(OP_INSERT, 4, keys[i], 60 + i);
      expect_result(RESULT_DONE, "insert into free way");
      lookup_expect(keys[i], 16'h0, 0, 3'd4, 2'b00, "inserted root");
    end
    root_command(OP_INSERT, 4, keys[WAYS], 60 + WAYS);
    expect_result(RESULT_FULL, "insert into full bucket");
    lookup_expect(keys[WAYS], 16'h0, 0, 3'd0, 2'b00, "root refused by a full bucket");
    expect_word(3, row, 2'b00, model.root_table[2][row], "full bucket after a refused insert");

    // deletes
    root_command(OP_DELETE, 4, keys[WAYS], 0);
    expect_result(RESULT_MISSING, "delete of a missing root");
    root_command(OP_DELETE, 5, random_key(), 0);
    expect_result(RESULT_MISSING, "delete in an empty row");
    root_command(OP_DELETE, 4, keys[0], 0);
    expect_result(RESULT_DONE, "delete");
    lookup_expect(keys[0], 16'h0, 0, 3'd0, 2'b00, "deleted root");

    // duplicate insert with a free way below it
    root_command(OP_INSERT, 4, keys[1], 70);
    expect_result(RESULT_DONE, "duplicate insert");
    read_word(3, row, flags, word);
    if (word[WAY_BITS + 1 +: 7] != 7'd70 || !word[WAY_BITS]) fail("duplicate insert did not replace the pointer of way 1");
    if (word[WAY_BITS - 1:0] != '0) fail("duplicate insert took the free way 0");
    for (int w = 2; w < WAYS; w++)
      if (word[WAY_BITS * w + 1 +: 7] != 7'(60 + w)) fail($sformatf("duplicate insert changed way %0d", w));
    root_command(OP_INSERT, 4, keys[WAYS], 60 + WAYS);
    expect_result(RESULT_DONE, "insert into the freed way");
    read_word(3, row, flags, word);
    if (word[57:8] != root_tag(level_prefix(keys[WAYS], 4)) || !word[0]) fail("insert did not take the lowest free way");

    // stored pointers of 112 and above read as a miss, and the lowest hitting way wins
    key = key_in_row(5, 6'(row + 1));
    word = '0;
    word[WAY_BITS - 1:0] = {root_tag(level_prefix(key, 5)), 7'd113, 1'b1};
    for (int w = 1; w < WAYS; w++) word[WAY_BITS * w +: WAY_BITS] = {root_tag(level_prefix(key, 5)), 7'(32 + w), 1'b1};
    write_word(OP_WRITE, 4, row + 1, word);
    write_word(OP_WRITE, 8 + 2, leaf_address(7'd33, key_byte(key, 5)), {16'h3333, 16'h3333});
    lookup_expect(key, 16'h3333, 1, 3'd5, 2'b00, "way 0 with pointer 113 and the ways above it hitting");

    // out of range
    root_command(OP_INSERT, 5, random_key(), 112);
    expect_result(RESULT_POINTER, "insert with pointer 112");
    root_command(OP_INSERT, 6, random_key(), 255);
    expect_result(RESULT_POINTER, "insert with pointer 255");
    write_word(OP_WRITE, 7, 0, 256'h1);
    expect_result(RESULT_RANGE, "write to table 7");
    write_word(OP_WRITE, 15, 0, 256'h1);
    expect_result(RESULT_RANGE, "write to table 15");
    write_word(OP_WRITE, 0, 256, 256'h1);
    expect_result(RESULT_RANGE, "write to direct address 256");
    write_word(OP_WRITE, 1, 64, 256'h1);
    expect_result(RESULT_RANGE, "write to root address 64");
    write_word(OP_WRITE_RAW, 8, 2048, 256'h1);
    expect_result(RESULT_RANGE, "raw write to leaf address 2048");
    write_word(OP_WRITE, 8'h28, 0, 256'h1);
    expect_result(RESULT_RANGE, "write to table 40");
    build.read(7, 0, 4'd0);
    ring_send(1);
    expect_result(RESULT_RANGE, "read of table 7");
    build.read(14, 16'hFFFF, 4'd0);
    ring_send(1);
    expect_result(RESULT_RANGE, "read of leaf address 65535");
    root_command(OP_INSERT, 0, random_key(), 5);
    expect_result(RESULT_RANGE, "insert at level 0");
    root_command(OP_INSERT, 8, random_key(), 5);
    expect_result(RESULT_RANGE, "insert at level 8");
    root_command(OP_DELETE, 9, random_key(), 0);
    expect_result(RESULT_RANGE, "delete at level 9");

    // read-back of each table type
    expect_word(0, key_byte(base, 0), 2'b00, 256'(model.direct_table[key_byte(base, 0)]), "direct read");
    expect_word(1, root_row(level_prefix(base, 2), 2), 2'b00, model.root_table[0][root_row(level_prefix(base, 2), 2)], "root read");
    expect_word(table_number, address, 2'b00, 256'(model.leaf_table[table_number - 8][address]), "leaf read");
    expect_word(3, row, 2'b00, model.root_table[2][row], "root row after inserts and deletes");

    // WRITE_RAW stores the unused top of a root row and of a direct word, and READ returns it
    spare = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t <= 6; t++) begin
        if (t == 0) begin
          address = key_byte(base, 0) ^ 8'h33;
          word = 256'(model.direct_table[address]) ^ (spare & (256'b11 << (DIRECT_DATA + DIRECT_CHECK + 1)));
          data = secded_decode(word, DIRECT_DATA, DIRECT_CHECK);
        end else begin
          address = int'(root_row(level_prefix(base, t + 1), t + 1) ^ 6'd9);
          word = model.root_table[t - 1][address] ^ (spare & (~256'b0 << (ROOT_DATA + ROOT_CHECK + 1)));
          data = secded_decode(word, ROOT_DATA, ROOT_CHECK);
        end
        write_word(OP_WRITE_RAW, t, address, word);
        expect_word(t, address, data[257:256], word, "word with its unused bits written");
      end
      spare = ~spare;
    end

    // unknown opcodes and other engines' frames
    read_status(status);
    count = status[31:24];
    for (int op = 0; op < 16; op += 9) begin
      build.reply(4'(op), 3, 4'd0);
      ring_send(1);
      if (last_status != 8'h03) fail($sformatf("unknown opcode %h answered %h", op, last_status));
    end
    build.reply(4'hF, 4, 4'd0);
    ring_send(1);
    if (last_status != 8'h03) fail($sformatf("unknown opcode F answered %h", last_status));
    build.write(OP_WRITE, 0, key_byte(base, 0), 256'h0, 4'd1);
    ring_send(1);
    if (last_status != 8'h00 || last_out[0] != {OP_WRITE, 4'd0}) fail("frame for the next engine was not passed on");
    build.root(OP_DELETE, 2, base, 0, 4'd15);
    ring_send(1);
    build.reply(OP_STATUS, 4, 4'd3);
    ring_send(1);
    build.reply(OP_BIST, 0, 4'd2);
    ring_send(1);
    read_status(status);
    if (status[31:24] != 8'(count)) fail("unknown opcodes or other engines' frames changed the command count");
    lookup_expect(base, 16'h0, 0, 3'd7, 2'b00, "chain root after foreign frames");

    // busy answers after the last slot of a WRITE, an INSERT and a READ, at every phase of the STATUS frames and
    // four offsets of the ring edges against the core edges
    busy_longest = 0;
    for (int trial = 0; trial < 12; trial++) begin
      build.write(OP_WRITE, table_number, address, 256'(trial), 4'd0);
      slot_probe(trial % 3, 0.25 * (trial / 3), busy_longest);
      build.root(OP_INSERT, 6, random_key(), 40 + trial, 4'd0);
      slot_probe(trial % 3, 0.25 * (trial / 3), busy_longest);
      build.read(1, root_row(level_prefix(base, 2), 2), 4'd0);
      slot_probe(trial % 3, 0.25 * (trial / 3), busy_longest);
    end
    busy_figure("busy_after_slot_ring_cycles", busy_longest, BUSY_AFTER_SLOT);
    steady_stop();
    check_count("final status");
  endtask

  task automatic run_ecc();
    logic [63:0] base;
    logic [63:0] key;
    logic [63:0] other;
    logic [7:0] first;
    logic [255:0] word;
    logic [255:0] row_word;
    logic [255:0] row2_word;
    logic [255:0] row3_word;
    logic [5:0] row;
    logic [5:0] row2;
    logic [5:0] row3;
    logic [6:0] pointer;
    int address;
    logic [7:0] low_byte;

    power_up();
    offer_mode = 1;
    base = random_key();
    program_chain(0, base);
    hot_base = base;
    hot_lookups = 1;
    steady_start();

    // direct word
    first = key_byte(base, 0) ^ 8'h80;
    key = {first, random_key()[55:0]};
    word = secded_encode(256'h1234, DIRECT_DATA, DIRECT_CHECK);
    write_word(OP_WRITE_RAW, 0, first, word ^ (256'b1 << 3));
    expect_result(RESULT_DONE, "raw direct write");
    lookup_expect(key, 16'h1234, 1, 3'd0, 2'b01, "direct single error");
    expect_word(0, first, 2'b01, word ^ (256'b1 << 3), "direct single error");
    write_word(OP_WRITE_RAW, 0, first, word ^ (256'b1 << 3) ^ (256'b1 << 9));
    lookup_expect(key, 16'h1234 ^ 16'h0208, 1, 3'd0, 2'b10, "direct double error");
    expect_word(0, first, 2'b10, word ^ (256'b1 << 3) ^ (256'b1 << 9), "direct double error");
    write_word(OP_WRITE_RAW, 0, first, word ^ (256'b1 << 29));
    lookup_expect(key, 16'h1234, 1, 3'd0, 2'b01, "direct parity error");
    write_word(OP_WRITE_RAW, 0, first, word ^ (256'b1 << 25));
    lookup_expect(key, 16'h1234, 1, 3'd0, 2'b01, "direct check bit error");

    // winning root row
    row = root_row(level_prefix(base, 4), 4);
    row_word = model.root_table[2][row];
    key = base;
    key[63 - 32 -: 8] = key_byte(base, 4) ^ 8'h01;
    write_word(OP_WRITE_RAW, 3, row, row_word ^ (256'b1 << 20));
    expect_result(RESULT_DONE, "raw root write");
    lookup_expect(key, 16'h0, 0, 3'd4, 2'b01, "root single error");
    write_word(OP_WRITE_RAW, 3, row, row_word ^ (256'b1 << 20) ^ (256'b1 << 40));
    lookup_expect(key, 16'h0, 0, 3'd3, 2'b10, "root double error");
    expect_word(3, row, 2'b10, row_word ^ (256'b1 << 20) ^ (256'b1 << 40), "root double error");
    write_word(OP_WRITE_RAW, 3, row, row_word);
    lookup_expect(key, 16'h0, 0, 3'd4, 2'b00, "root restored");

    // rows that do not win
    key = base;
    key[63 - 48 -: 8] = key_byte(base, 6) ^ 8'h01;
    row2 = root_row(level_prefix(base, 2), 2);
    row2_word = model.root_table[0][row2];
    row3 = root_row(level_prefix(base, 3), 3);
    row3_word = model.root_table[1][row3];
    write_word(OP_WRITE_RAW, 1, row2, row2_word ^ (256'b1 << (ROOT_DATA + 1)));
    lookup_expect(key, 16'h0, 0, 3'd6, 2'b01, "single error in a losing row");
    write_word(OP_WRITE_RAW, 2, row3, row3_word ^ (256'b1 << 5) ^ (256'b1 << 70));
    lookup_expect(key, 16'h0, 0, 3'd6, 2'b11, "errors in two losing rows");
    do other = random_key();
    while (key_byte(other, 0) == key_byte(base, 0) || key_byte(other, 0) == first
           || root_row(level_prefix(other, 2), 2) == row2 || root_row(level_prefix(other, 3), 3) == row3
           || root_row(level_prefix(other, 6), 6) == root_row(level_prefix(base, 6), 6));
    write_word(OP_WRITE_RAW, 5, root_row(level_prefix(other, 6), 6), secded_encode(256'h5, ROOT_DATA, ROOT_CHECK) ^ 256'h3);
    lookup_expect(other, 16'h0, 0, 3'd0, 2'b10, "double error in the row of a missing root");

    // updates into damaged rows
    root_command(OP_INSERT, 3, key_in_row(3, row3), 50);
    expect_result(RESULT_UNCORRECTABLE, "insert into a row with a double error");
    expect_word(2, row3, 2'b10, row3_word ^ (256'b1 << 5) ^ (256'b1 << 70), "row after a refused insert");
    root_command(OP_DELETE, 3, base, 0);
    expect_result(RESULT_UNCORRECTABLE, "delete in a row with a double error");
    expect_word(2, row3, 2'b10, row3_word ^ (256'b1 << 5) ^ (256'b1 << 70), "row after a refused delete");
    root_command(OP_INSERT, 2, key_in_row(2, row2), 51);
    expect_result(RESULT_DONE, "insert into a row with a single error");
    expect_word(1, row2, 2'b00, model.root_table[0][row2], "row rewritten clean");
    lookup_expect(key, 16'h0, 0, 3'd6, 2'b10, "losing rows after the rewrite");

    // leaf words
    pointer = chain_pointer(0, 7);
    address = leaf_address(pointer, key_byte(base, 7));
    word = 256'(model.leaf_table[pointer[6:4]][address]);
    key = base;
    key[7:0] = key_byte(base, 7) ^ 8'h01;
    write_word(OP_WRITE_RAW, 2, row3, row3_word);
    write_word(OP_WRITE_RAW, 8 + pointer[6:4], address, word ^ (256'b1 << 2));
    lookup_expect(key, 16'h0, 0, 3'd7, 2'b01, "leaf single error");
    write_word(OP_WRITE_RAW, 8 + pointer[6:4], address, word ^ (256'b1 << 2) ^ (256'b1 << 33));
    lookup_expect(key, 16'h0, 0, 3'd7, 2'b10, "leaf double error");
    expect_word(8 + pointer[6:4], address, 2'b10, word ^ (256'b1 << 2) ^ (256'b1 << 33), "leaf double error");
    write_word(OP_WRITE_RAW, 8 + pointer[6:4], address, word ^ (256'b1 << 38));
    lookup_expect(key, 16'h0, 0, 3'd7, 2'b01, "leaf parity error");

    // leaf words that a level 0 lookup does not use
    first = key_byte(base, 0) ^ 8'h40;
    do begin
      low_byte = 8'($urandom);
      key = {first, low_byte, random_key()[47:0]};
    end while (root_row(level_prefix(key, 6), 6) == root_row(level_prefix(other, 6), 6));
    write_word(OP_WRITE_RAW, 8, leaf_address(7'd0, first), 256'h3);
    write_word(OP_WRITE_RAW, 8, leaf_address(7'd0, low_byte), 256'h3);
    lookup_expect(key, 16'h0, 1, 3'd0, 2'b00, "damaged leaf under no root");
    steady_stop();
    expect_result(RESULT_DONE, "final status");
  endtask

  // Single-bit errors at every position of one row or word of each decoder, with lookups on that word
  task automatic run_ecc_sweep();
    logic [63:0] key;
    logic [255:0] clean;
    logic [257:0] data;
    logic [255:0] word;
    int limit_banks [3] = '{3, 5, 6};
    logic [6:0] pointer;
    logic [7:0] first;
    int address;
    int level;

    power_up();
    offer_mode = 1;
    program_full_rows();
    first = 8'($urandom);
    pointer = full_pointers[2][0];
    // Seven idle bytes let each write finish before the next header, so no frame is answered busy
    ring_gap = 7;
    core_cycles(20);
    steady_start();

    for (level = 2; level <= 7; level++) begin
      target_base.delete();
      target_bits.delete();
      for (int w = 0; w < WAYS; w++) add_target(full_keys[level][w], 8 * level);
      clean = model.root_table[level - 2][full_rows[level]];
      for (int i = 0; i <= ROOT_DATA + ROOT_CHECK; i++) begin
        build.write(OP_WRITE_RAW, level - 1, full_rows[level], clean ^ (256'b1 << i), 4'd0);
        ring_queue(1);
      end

      // pointers near the limit of 112 in every way: banks 3, 5 and 6, then 127 in one way at a time
      data = secded_decode(clean, ROOT_DATA, ROOT_CHECK);
      for (int variant = 0; variant < 2 * WAYS; variant++) begin
        word = data[255:0];
        for (int w = 0; w < WAYS; w++) begin
          if (variant < WAYS) word[WAY_BITS * w + 1 +: 7] = 7'(16 * limit_banks[(w + variant) % 3] + 8 + w);
          else if (variant - WAYS == w) word[WAY_BITS * w + 1 +: 7] = 7'd127;
        end
        build.write(OP_WRITE, level - 1, full_rows[level], word, 4'd0);
        ring_queue(1);
      end
      build.write(OP_WRITE_RAW, level - 1, full_rows[level], clean, 4'd0);
      ring_queue(1);
      ring_drain();
    end

    target_base.delete();
    target_bits.delete();
    add_target({first, 56'b0}, 8);
    for (int valid = 0; valid < 2; valid++) begin
      clean = secded_encode(256'({pointer, 1'(valid), 16'($urandom)}), DIRECT_DATA, DIRECT_CHECK);
      for (int i = 0; i <= DIRECT_DATA + DIRECT_CHECK; i++) begin
        build.write(OP_WRITE_RAW, 0, first, clean ^ (256'b1 << i), 4'd0);
        ring_queue(1);
      end
    end
    build.write(OP_WRITE, 0, first, 256'h0, 4'd0);
    ring_queue(1);
    ring_drain();

    for (int bank = 0; bank < 7; bank++) begin
      target_base.delete();
      target_bits.delete();
      key = '0;
      for (level = 2; level <= 7; level++)
        for (int w = 0; w < WAYS; w++)
          if (full_pointers[level][w][6:4] == 3'(bank)) begin
            key = full_keys[level][w];
            pointer = full_pointers[level][w];
            address = leaf_address(pointer, key_byte(key, level));
            add_target(key, 8 * level + 8);
          end
      clean = 256'(model.leaf_table[bank][address]);
      for (int i = 0; i <= LEAF_DATA + LEAF_CHECK; i++) begin
        build.write(OP_WRITE_RAW, 8 + bank, address, clean ^ (256'b1 << i), 4'd0);
        ring_queue(1);
      end
      ring_drain();
    end
    steady_stop();
    check_count("final status");
  endtask

  task automatic run_core_reset();
    logic [63:0] base;
    logic [6:0] pointer;
    int address;
    logic [31:0] status;
    logic [1:0] flags;
    logic [255:0] word;
    int busy_before;
    int busy_longest;
    logic [5:0] row;

    power_up();
    offer_mode = 1;
    base = random_key();
    program_chain(0, base);
    program_full_rows();
    hot_base = base;
    hot_lookups = 1;
    steady_start();
    core_cycles(200);
    steady_stop();

    // reset right after a completed write, in mid-traffic
    pointer = chain_pointer(0, 5);
    address = leaf_address(pointer, key_byte(base, 5)) ^ 1;
    write_word(OP_WRITE, 8 + pointer[6:4], address, 256'h1234_5678);
    expect_result(RESULT_DONE, "write before core reset");
    core_cycles(3);
    #0.3 core_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    build.reply(OP_STATUS, 4, 4'd0);
    ring_send(0);
    if (last_status != 8'h02) fail($sformatf("STATUS during core reset answered %h", last_status));
    build.write(OP_WRITE, 0, 5, 256'h77, 4'd2);
    ring_send(0);
    if (last_status != 8'h00 || last_out[0] != {OP_WRITE, 4'd1}) fail("frame for another engine not passed on during core reset");
    core_cycles(7);
    busy_before = busy_answers;
    #0.3 core_rst_n = 1'b1;

    // a command and a lookup in the first cycle after the reset
    build.reply(OP_STATUS, 4, 4'd0);
    ring_send(1);
    if (busy_answers == busy_before) fail("STATUS in the first ring cycle after core reset was not refused");
    if (clearing) fail("STATUS taken before the table clear ended");
    status = {last_out[2], last_out[3], last_out[4], last_out[5]};
    if (status != 32'h0) fail($sformatf("status register %h after core reset", status));
    wait_ready();
    lookup_expect(base, 16'h0, 1, 3'd0, 2'b00, "lookup after core reset");
    expect_word(8 + pointer[6:4], address, 2'b00, 256'h0, "word written before core reset");
    write_word(OP_WRITE, 0, key_byte(base, 0), 256'({chain_pointer(0, 1), 1'b1, 16'h4321}));
    read_status(status);
    if (status[31:24] != 8'd2) fail($sformatf("command count %0d after a read and a write", status[31:24]));
    lookup_expect(base, 16'h0, 0, 3'd1, 2'b00, "lookup after the first write");

    // reset while a taken write is still crossing to the core: the write is lost
    build.write(OP_WRITE, 0, 8'h5A, 256'h0077, 4'd0);
    ring_queue(0);
    do ring_step(); while (!(in_frame_previous && in_position == 36));
    @(posedge ring_clk);
    #0.3 core_rst_n = 1'b0;
    ring_drain();
    core_cycles(10);
    #0.3 core_rst_n = 1'b1;
    read_status(status);
    if (status != 32'h0) fail($sformatf("status register %h after a core reset that cut a write", status));
    expect_word(0, 8'h5A, 2'b00, 256'h0, "word of a write cut by core reset");
    wait_ready();

    // core reset with core_clk stopped before its next rising edge, and frames while it stays stopped
    write_word(OP_WRITE, 8 + pointer[6:4], address, 256'h0BAD_F00D);
    read_status(status);
    if (status[31:24] == 8'd0) fail("no command counted before the reset with core_clk stopped");
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b0;
    core_clock_on = 0;
    repeat (TAKEN_AFTER_CORE_RESET) ring_step();
    build.reply(OP_STATUS, 4, 4'd0);
    ring_send(0);
    if (last_status != 8'h02) fail($sformatf("STATUS with core_clk stopped in reset answered %h", last_status));
    build.write(OP_WRITE, 8 + pointer[6:4], address ^ 2, 256'h0BAD_0002, 4'd0);
    ring_send(0);
    if (last_status != 8'h02) fail($sformatf("WRITE with core_clk stopped in reset answered %h", last_status));
    build.reply(OP_READBACK, 33, 4'd0);
    ring_send(0);
    if (last_status != 8'h02) fail($sformatf("READBACK with core_clk stopped in reset answered %h", last_status));
    build.reply(OP_STATUS, 4, 4'd0);
    ring_send(0);
    if (last_status != 8'h02) fail($sformatf("second STATUS with core_clk stopped in reset answered %h", last_status));
    repeat (20) ring_step();
    core_clock_on = 1;
    core_cycles(4);
    #0.3 core_rst_n = 1'b1;
    wait_ready();
    core_cycles(200);
    read_status(status);
    if (status != 32'h0) fail($sformatf("status register %h after a core reset with core_clk stopped", status));
    expect_word(8 + pointer[6:4], address ^ 2, 2'b00, 256'h0, "word of a WRITE sent while core_clk was stopped in reset");

    // Frames whose header comes two or three ring edges after core_rst_n falls, each reset followed by STATUS
    // frames across the end of the clear. Over the sixteen resets both header edges with the shortest lead of the
    // fall, and every phase of the frames, meet every offset of the ring edges against the core edges.
    busy_longest = 0;
    taken_after_fall = 0;
    for (int trial = 0; trial < 16; trial++)
      core_reset_probe(trial % 2, 2 + trial % 2, (trial < 8) ? 0.3 : ((trial / 2) % 2 == 0) ? 1.6 : 4.4, trial % 3,
                       0.25 * ((trial / 2) % 4), busy_longest);
    busy_figure("busy_after_clear_ring_cycles", busy_longest, BUSY_AFTER_CLEAR);
    $display("FIGURE taken_after_core_reset_ring_cycles %0d", taken_after_fall);

    // core reset at each byte of a STATUS answer, with count, result and BIST done set
    for (int bytes = 0; bytes < 4; bytes++) begin
      if (bytes == 2) begin
        build.header(OP_BIST, 4'd0);
        ring_send(1);
      end
      root_command(OP_INSERT, 3, random_key(), 120);
      answer_reset(OP_STATUS, bytes);
    end

    // core reset at each byte of a READBACK answer, every byte of the word read not zero
    for (int bytes = 0; bytes < 33; bytes++) begin
      row = 6'($urandom);
      write_word(OP_WRITE_RAW, 1 + bytes % 6, row, torn_row());
      build.read(1 + bytes % 6, row, 4'd0);
      ring_send(1);
      answer_reset(OP_READBACK, bytes);
    end

    // reset with results in flight and no command
    core_cycles(50);
    #0.3 core_rst_n = 1'b0;
    core_cycles(1);
    #0.5 core_rst_n = 1'b1;
    wait_ready();
    core_cycles(20);
    steady_start();
    core_cycles(100);
    steady_stop();
    check_count("final status");
  endtask

  task automatic run_ring_reset();
    logic [63:0] base;
    logic [6:0] pointer;
    int address;
    logic [31:0] status;
    logic [31:0] count;
    logic [255:0] tail_data;
    logic [63:0] key;
    int busy_longest;

    power_up_ring_late();
    offer_mode = 2;
    base = random_key();
    program_chain(0, base);
    hot_base = base;
    hot_lookups = 1;
    steady_start();
    core_cycles(200);
    steady_stop();

    // reset right after a completed write
    pointer = chain_pointer(0, 6);
    address = leaf_address(pointer, key_byte(base, 6)) ^ 2;
    write_word(OP_WRITE, 8 + pointer[6:4], address, 256'hCAFE_0001);
    read_status(status);
    count = status[31:24];
    @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    build.reply(OP_STATUS, 4, 4'd0);
    ring_send(1);
    status = {last_out[2], last_out[3], last_out[4], last_out[5]};
    if (status[31:24] != count[7:0]) fail("ring reset repeated or invented a command");
    write_word(OP_WRITE, 8 + pointer[6:4], address ^ 1, 256'hCAFE_0002);
    read_status(status);
    if (status[31:24] != count[7:0] + 8'd1) fail("command after ring reset did not run exactly once");
    expect_word(8 + pointer[6:4], address, 2'b00,
                secded_encode(256'hCAFE_0001, LEAF_DATA, LEAF_CHECK), "word written before ring reset");
    expect_word(8 + pointer[6:4], address ^ 1, 2'b00,
                secded_encode(256'hCAFE_0002, LEAF_DATA, LEAF_CHECK), "word written after ring reset");

    // reset released in the middle of a frame whose tail looks like a BIST frame
    read_status(status);
    count = status[31:24];
    @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b0;
    tail_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    build.write(OP_WRITE_RAW, 0, key_byte(base, 0), tail_data, 4'd0);
    for (int i = 30; i <= 35; i++) build.bytes[i] = {OP_BIST, 4'd0};
    build.bytes[36] = 8'h00;
    ring_queue(0);
    do ring_step(); while (!(in_frame_previous && in_position == 32));
    #0.2 ring_rst_n = 1'b1;
    ring_drain();
    core_cycles(300);
    read_status(status);
    if (status[31:24] != count[7:0] || status[14]) fail("tail of a frame passing at ring reset release was executed");

    // frames cut short or too long
    build.write(OP_WRITE, 8 + pointer[6:4], address, 256'hDEAD, 4'd0);
    for (int i = 0; i < 17; i++) void'(build.bytes.pop_back());
    ring_send(1);
    if (last_status != 8'h01) fail($sformatf("short frame answered %h", last_status));
    build.write(OP_WRITE, 8 + pointer[6:4], address, 256'hBEEF, 4'd0);
    build.bytes.push_back(8'h00);
    ring_send(1);
    build.write(OP_WRITE, 8 + pointer[6:4], address, 256'hBEEF, 4'd0);
    repeat (40) build.bytes.push_back(8'($urandom));
    ring_send(1);
    build.write(OP_WRITE, 8 + pointer[6:4], address, 256'hBEEF, 4'd3);
    repeat (40) build.bytes.push_back(8'($urandom));
    ring_send(1);
    build.root(OP_INSERT, 7, random_key(), 9, 4'd0);
    void'(build.bytes.pop_back());
    ring_send(1);
    read_status(status);
    if (status[31:24] != count[7:0]) fail("a frame of the wrong length was executed");
    expect_word(8 + pointer[6:4], address, 2'b00,
                secded_encode(256'hCAFE_0001, LEAF_DATA, LEAF_CHECK), "word after frames of the wrong length");

    // reset pulse between two ring edges right after a completed write
    write_word(OP_WRITE, 8 + pointer[6:4], address, 256'hCAFE_0003);
    read_status(status);
    count = status[31:24];
    @(posedge ring_clk);
    #2.0 ring_rst_n = 1'b0;
    #3.0 ring_rst_n = 1'b1;
    read_status(status);
    if (status[31:24] != count[7:0]) fail("short ring reset repeated or invented a command");
    write_word(OP_WRITE, 8 + pointer[6:4], address, 256'hCAFE_0004);
    read_status(status);
    if (status[31:24] != count[7:0] + 8'd1) fail("command after a short ring reset did not run exactly once");

    // ring reset inside a core reset
    core_cycles(5);
    #0.3 core_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #0.3 core_rst_n = 1'b1;
    read_status(status);
    if (status != 32'h0) fail($sformatf("status register %h after a ring reset inside a core reset", status));
    write_word(OP_WRITE, 8 + pointer[6:4], address, 256'hCAFE_0006);
    read_status(status);
    if (status[31:24] != 8'd1) fail("first command after a ring reset inside a core reset did not run exactly once");
    wait_ready();

    // ring reset while the core clears its tables
    core_cycles(5);
    #0.3 core_rst_n = 1'b0;
    core_cycles(10);
    #0.3 core_rst_n = 1'b1;
    core_cycles(300);
    @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    read_status(status);
    if (status != 32'h0) fail($sformatf("status register %h after core reset and ring reset", status));
    write_word(OP_WRITE, 8 + pointer[6:4], address, 256'hCAFE_0005);
    read_status(status);
    if (status[31:24] != 8'd1) fail("first command after both resets did not run exactly once");
    wait_ready();

    // ring reset in mid-frame with lookups running
    steady_start();
    build.write(OP_WRITE, 0, 3, 256'h55, 4'd4);
    ring_queue(0);
    do ring_step(); while (!(in_frame_previous && in_position == 10));
    #0.2 ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    ring_drain();
    core_cycles(200);
    steady_stop();

    // ring held in reset with ring_clk stopped while a command crosses, then a core reset
    build.write(OP_WRITE, 8 + pointer[6:4], address, 256'hCAFE_0007, 4'd0);
    ring_stopped_core_reset(4.0);
    expect_word(8 + pointer[6:4], address, 2'b00, 256'h0, "leaf word after a WRITE, a stopped ring reset and a core reset");
    build.write(OP_WRITE, 8 + pointer[6:4], address, 256'hCAFE_0008, 4'd0);
    ring_stopped_core_reset(12.0);
    expect_word(8 + pointer[6:4], address, 2'b00, 256'h0, "leaf word after a WRITE, a later stopped ring reset and a core reset");
    key = random_key();
    build.root(OP_INSERT, 5, key, 33, 4'd0);
    ring_stopped_core_reset(12.0);
    expect_word(4, root_row(level_prefix(key, 5), 5), 2'b00, 256'h0, "root row after an INSERT, a stopped ring reset and a core reset");

    // busy answers after ring_rst_n rises, at two release times, every phase of the STATUS frames and four offsets
    // of the ring edges against the core edges
    busy_longest = 0;
    for (int trial = 0; trial < 24; trial++)
      ring_release_probe((trial < 12) ? 0.3 : 4.3, trial % 3, 0.25 * ((trial / 3) % 4), busy_longest);
    busy_figure("busy_after_ring_release_ring_cycles", busy_longest, BUSY_AFTER_RING_RELEASE);
    expect_result(RESULT_DONE, "final status");
  endtask

  task automatic run_bist();
    logic [63:0] base;
    logic [31:0] status;
    logic [6:0] pointer;

    power_up();
    offer_mode = 1;
    base = random_key();
    program_chain(0, base);
    program_full_rows();
    hot_base = base;
    hot_lookups = 1;
    steady_start();
    core_cycles(300);
    steady_stop();

    build.header(OP_BIST, 4'd0);
    ring_send(1);
    core_cycles(2000);
    build.reply(OP_STATUS, 4, 4'd0);
    ring_send(0);
    if (last_status != 8'h02) fail($sformatf("STATUS during BIST answered %h", last_status));
    if (req_ready) fail("req_ready high while BIST runs");
    read_status(status);
    if (status[13:0] != 14'h0) fail($sformatf("BIST fail bits %h", status[13:0]));
    if (!status[14]) fail("BIST done bit not set");
    if (status[18:16] != RESULT_DONE) fail("BIST result not zero");
    if (status[31:24] != 8'(commands_taken)) fail("BIST not counted once");

    expect_word(0, key_byte(base, 0), 2'b00, 256'h0, "direct word after BIST");
    expect_word(0, 255, 2'b00, 256'h0, "last direct word after BIST");
    expect_word(1, root_row(level_prefix(base, 2), 2), 2'b00, 256'h0, "root row after BIST");
    expect_word(6, 63, 2'b00, 256'h0, "last root row after BIST");
    pointer = chain_pointer(0, 7);
    expect_word(8 + pointer[6:4], leaf_address(pointer, key_byte(base, 7)), 2'b00, 256'h0, "leaf word after BIST");
    expect_word(14, 2047, 2'b00, 256'h0, "last leaf word after BIST");
    lookup_expect(base, 16'h0, 1, 3'd0, 2'b00, "lookup after BIST");

    // ring reset while BIST runs: BIST completes and counts once
    build.header(OP_BIST, 4'd0);
    ring_send(1);
    core_cycles(3000);
    @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    read_status(status);
    if (!status[14] || status[31:24] != 8'(commands_taken)) fail("BIST across a ring reset did not complete once");

    // core reset while BIST runs: BIST is dropped and the engine comes back
    build.header(OP_BIST, 4'd0);
    ring_send(1);
    core_cycles(3000);
    #0.3 core_rst_n = 1'b0;
    core_cycles(10);
    #0.3 core_rst_n = 1'b1;
    read_status(status);
    if (status != 32'h0) fail($sformatf("status register %h after a core reset during BIST", status));
    wait_ready();
    write_word(OP_WRITE, 0, key_byte(base, 0), 256'({chain_pointer(0, 1), 1'b1, 16'h0042}));
    lookup_expect(base, 16'h0, 0, 3'd1, 2'b00, "lookup after BIST cut by core reset");
    expect_result(RESULT_DONE, "final status");
  endtask

  // The macros are disabled in shift, so ten shift frames in March C- element 1 (r0 w1 up, addresses below 64)
  // make every macro miss some of its w1 writes, and element 2 then reads 0 where it expects 1. Without chains
  // the registers load their functional inputs in shift, so BIST goes on and must report all 14 fail bits. A
  // netlist shifts chain data instead, which leaves no state to check, so it is reset and only recovers.
  task automatic run_bist_shift();
    logic [31:0] status;
    real change_ns;
    bit followed;

    power_up();
    offer_mode = 1;
    core_cycles(50);

    // BIST, then test mode in element 1
    // Element 1 starts about 2,070 cycles after req_ready falls and takes two cycles an address, so the shift
    // lands near address 25. Starts from 2,050 to 2,180 cycles all set every fail bit.
    build.header(OP_BIST, 4'd0);
    ring_send(1);
    while (!bist_running) @(posedge core_clk);
    while (core_edge - bist_from < 2110) @(posedge core_clk);
    // Raised while ring_clk is high, so the ring root does not see a rising edge as it moves to the core clock
    @(posedge ring_clk);
    @(posedge core_clk);
    #(core_drive_ns) test_mode = 1'b1;
    mark_frame();

    // shift frames, in which ring_out follows ring_in only where registers load their functional inputs
    change_scan_en(1'b1, change_ns);
    frames(2);
    followed = 1;
    for (int k = 0; k < 8; k++) begin
      wait_phase(3.1);
      if (ring_out_data != ring_in_data || ring_out_frame) followed = 0;
    end
    change_scan_en(1'b0, change_ns);
    frames(3);
    followed &= !chains_seen;
    $display("NOTE at %0.3f ns: registers %s in shift", $realtime, followed ? "took their functional inputs" : "shifted chain data");

    if (followed) begin
      #(core_drive_ns) test_mode = 1'b0;
      wait_ready();
      core_cycles(2);
      // Every macro missed writes, and the model cannot know that
      model.bist_fail = '1;
      read_status(status);
      if (status[13:0] != 14'h3FFF) fail($sformatf("BIST fail bits %h after writes were missed in shift", status[13:0]));
      if (!status[14]) fail("BIST done bit not set after a shift during BIST");
      if (status[31:24] != 8'(commands_taken)) fail("BIST with a shift not counted once");
    end else begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      core_cycles(8);
      #(core_drive_ns) test_mode = 1'b0;
      power_up();
      offer_mode = 1;
    end

    // a clean BIST clears the fail bits
    build.header(OP_BIST, 4'd0);
    ring_send(1);
    read_status(status);
    if (status[13:0] != 14'h0) fail($sformatf("BIST fail bits %h after a clean BIST", status[13:0]));
    if (!status[14]) fail("BIST done bit not set after a clean BIST");
    core_cycles(100);
    expect_result(RESULT_DONE, "final status");
  endtask

  // The shift window for power is its first 100 frames. Random lookups run first, so the registers hold varied
  // data when the chains begin to shift, and the window ends well before a chain of 455 flops has been refilled
  // from scan_in, which the netlist runs hold at zero.
  task automatic run_shift();
    real change_ns;
    real from_ns;
    logic [63:0] fill_keys [7];

    // lookups whose rows and words hold random data
    power_up();
    offer_mode = 1;
    program_random_rows(fill_keys);
    for (int i = 0; i < 400; i++) directed_keys.push_back(fill_keys[$urandom_range(6)] ^ 64'($urandom_range(1)));
    core_cycles(200);

    // Off the clock edge, so the monitor sees the reset pin and the gated outputs fall together
    #(core_drive_ns);
    test_mode_entry();
    directed_keys.delete();
    bus_by_frame = 1;
    frame_lookups = 1;
    frame_offer = 1;
    frame_every = 1;
    change_scan_en(1'b1, change_ns);
    frames(6);
    check_closed_frame(change_ns, "shift entry");
    from_ns = $realtime;
    $display("FIGURE shift_from_ns %0d", int'(from_ns));
    frames(100);
    $display("FIGURE shift_to_ns %0d", int'($realtime));
    frames(400);
    check_phases(from_ns, $realtime, 1, "shift");
    check_pulsing(from_ns, $realtime, 1, "shift");
    check_shift_outputs(from_ns, $realtime, 0, "shift");
    frame_lookups = 0;
    frame_offer = 0;
    bus_by_frame = 0;
    change_scan_en(1'b0, change_ns);
    frames(6);
    check_closed_frame(change_ns, "shift exit");
    from_ns = $realtime;
    capture_frames(8);
    check_phases(from_ns, $realtime, 0, "capture after shift");
    scan_watch = 0;

    // functional use after the scan test
    frame_every = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(4);
    test_mode = 1'b0;
    power_up();
    offer_mode = 1;
    program_leaf0(8'($urandom));
    ring_drain();
    steady_start();
    core_cycles(1100);
    steady_stop();
    expect_result(RESULT_DONE, "status after the scan test");
  endtask

  task automatic run_capture();
    real change_ns;
    real from_ns;
    logic [7:0] held;
    test_mode_entry();
    frame_every = 0;
    from_ns = $realtime;
    capture_frames(20);
    check_phases(from_ns, $realtime, 0, "capture");
    check_pulsing(from_ns, $realtime, 0, "capture");

    // the ring reset pin passes straight through between two pulses
    held = 8'h00;
    for (int k = 0; k < 3 && held == 8'h00; k++) begin
      do @(posedge core_clk); while (!near(frame_phase($realtime), 2.0 * period_ns));
      #0.2;
      held = ring_out_data;
    end
    ring_rst_n = 1'b0;
    #0.01;
    if (ring_out_data != 8'h00) fail("ring outputs did not fall with ring_rst_n in test mode");
    #0.3 ring_rst_n = 1'b1;
    #0.01;
    if (held == 8'h00 || ring_out_data != held) fail("ring outputs did not come back with ring_rst_n in test mode");

    // test_frame held high for nine cycles restarts the count once, at the first edge that samples it high
    do @(posedge core_clk); while (!near(frame_phase($realtime), period_ns));
    #(core_drive_ns) test_frame = 1'b1;
    @(posedge core_clk);
    frame_origin = $realtime;
    from_ns = $realtime;
    repeat (8) @(posedge core_clk);
    #(core_drive_ns) test_frame = 1'b0;
    frames(4);
    check_phases(from_ns, $realtime, 0, "test_frame held high");
    check_pulsing(from_ns, $realtime, 0, "test_frame held high");

    // lookups in capture once the table clear is over, then shift and capture with lookups offered
    capture_lookups(40);

    change_scan_en(1'b1, change_ns);
    frames(6);
    check_closed_frame(change_ns, "capture to shift");
    from_ns = $realtime;
    frames(10);
    check_phases(from_ns, $realtime, 1, "shift");
    check_pulsing(from_ns, $realtime, 1, "shift");
    check_shift_outputs(from_ns, $realtime, 1, "shift");

    change_scan_en(1'b0, change_ns);
    frames(6);
    check_closed_frame(change_ns, "shift to capture");
    from_ns = $realtime;
    capture_frames(10);
    check_phases(from_ns, $realtime, 0, "capture after shift");
    check_pulsing(from_ns, $realtime, 0, "capture after shift");

    change_scan_en(1'b1, change_ns);
    frames(6);
    check_closed_frame(change_ns, "second shift");
    from_ns = $realtime;
    frames(10);
    check_phases(from_ns, $realtime, 1, "second shift");
    check_pulsing(from_ns, $realtime, 1, "second shift");
    check_shift_outputs(from_ns, $realtime, 1, "second shift");
    frame_lookups = 0;
    frame_steady = 0;
  endtask

  // END OF RUN
  task automatic finish_run();
    real throughput;
    offer_mode = 0;
    scan_watch = 0;
    core_cycles(14);
    if (!test_mode) begin
      if (expected.size() != 0) fail($sformatf("%0d results missing at the end", expected.size()));
      advance_commands();
      if (pending.size() != 0) fail($sformatf("%0d taken commands never executed", pending.size()));
    end
    if (frames_completed != waiting.queued) fail("ring frames left unsent");
    if (accepted_total != 0) $display("FIGURE latency_cycles %0d", max_latency);
    if (steady_done && steady_full_offer && window_min < 62)
      fail($sformatf("only %0d lookups completed in a 64-cycle window with a lookup offered every cycle", window_min));
    // Results and cycles of one window, rounded down, so one result a cycle gives exactly 1,000 at 1.0 GHz
    if (steady_done) begin
      throughput = $floor(real'(steady_results) * 1000.0 / (real'(steady_edges) * period_ns));
      if (steady_edges >= 1000) $display("FIGURE throughput_mlps %0d", int'(throughput));
      if (test_name == "workload" && throughput < 1000.0)
        fail($sformatf("throughput %0d M lookups/s, under 1,000", int'(throughput)));
      if (steady_full_offer) $display("FIGURE window_lookups %0d", window_min);
      if (test_name == "workload") begin
        $display("FIGURE steady_from_ns %0d", int'(steady_from_ns));
        $display("FIGURE steady_to_ns %0d", int'(steady_to_ns));
      end
    end
    $display("lookups %0d, results %0d, slots %0d, busy answers %0d, errors %0d",
             accepted_total, results_total, slot_count, busy_answers, errors.count);
    if (errors.count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", errors.first);
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %s", errors.first);
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_period_ns = 8.0;
    ring_phase_ns = 2.37 + 0.11 * (seed % 7);
    core_drive_ns = 0.25 * period_ns;
    ring_drive_ns = 1.0;
    watchdog_ns = (test_name == "ecc_sweep") ? 1000000.0
                  : (test_name == "bist" || test_name == "bist_shift" || test_name == "ring_reset") ? 150000.0
                  : (test_name == "core_reset") ? 400000.0 : 80000.0;

    errors = new();
    core_clock_on = 1;
    ring_clock_on = 1;
    ring_delay_ns = 0.0;
    ring_offset_ns = 0.0;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_key = '0;
    req_tag = '0;
    bus_in = '0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    test_mode = 1'b0;
    test_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    offer_mode = 0;
    bus_toggle = 1;
    bus_by_frame = 0;
    next_tag = '0;
    hot_lookups = 0;
    hot_base = '0;
    core_edge = 0;
    core_in_reset = 0;
    reset_edges = 0;
    clearing = 0;
    clear_from = 0;
    bist_running = 0;
    bist_from = 0;
    have_last_slot = 0;
    last_slot_edge = 0;
    slot_count = 0;
    accepted_now = 0;
    fields_known = 0;
    last_fields = '0;
    bus_seen_1 = '0;
    bus_seen_2 = '0;
    bus_count = 0;
    max_latency = 0;
    results_total = 0;
    accepted_total = 0;
    head_planned = 0;
    head_outcome = '0;
    head_slots_seen = 0;
    commands_taken = 0;
    steady = 0;
    steady_done = 0;
    steady_full_offer = 1;
    steady_edges = 0;
    steady_results = 0;
    steady_from_ns = 0.0;
    steady_to_ns = 0.0;
    window_sum = 0;
    window_index = 0;
    window_fill = 0;
    window_min = 64;
    frames_completed = 0;
    tx_active = 0;
    tx_index = 0;
    tx_repeat = 0;
    tx_attempts = 0;
    ring_idle = 0;
    ring_gap = 0;
    ring_edges_high = 0;
    in_frame_previous = 0;
    in_position = -1;
    in_header = '0;
    in_kind = KIND_IGNORED;
    in_count = 0;
    status_taken = 0;
    reply_length = 0;
    context_valid = 0;
    context_frame = 0;
    context_data = '0;
    context_position = -1;
    context_kind = KIND_IGNORED;
    last_status = '0;
    busy_answers = 0;
    ring_edge = 0;
    header_edge = 0;
    header_ns = 0.0;
    status_ns = 0.0;
    header_down = 0;
    header_after_fall = 0;
    answer_log = 0;
    reply_match = 0;
    other_valid = 0;
    other_match = 0;
    core_down_window = 0;
    core_fall_ns = 0.0;
    core_fall_ring_edge = 0;
    previous_ring_edge = 0;
    clear_end_ring_edge = 0;
    ring_release_edge = 0;
    slot_ring_edge = 0;
    command_end_known = 1;
    status_at_fall = '0;
    taken_after_fall = 0;
    frame_origin = 0.0;
    scan_watch = 0;
    ring_reset_seen = 0;
    frame_every = 0;
    capture_previous = '0;
    capture_have_previous = 0;
    chains_seen = 0;
    frame_lookups = 0;
    frame_offer = 0;
    frame_steady = 0;
    frame_check = 0;
    frame_index = 0;
    frame_fields_known = 0;
    frame_fields = '0;
    for (int i = 0; i < 64; i++) begin
      window_bits[i] = 0;
      out_bytes[i] = '0;
      out_frames[i] = 0;
      last_out[i] = '0;
    end
    for (int i = 0; i < 33; i++) begin
      reply[i] = '0;
      other_reply[i] = '0;
      readback_at_fall[i] = '0;
    end
    model = new();
    build = new();
    waiting = new();

    fork
      core_clock();
      ring_clock();
      core_process();
      ring_process();
      core_reset_watch();
      ring_reset_watch();
      ring_release_watch();
      bus_watch();
      ring_watch();
      result_watch();
      lookup_watch();
      chain_watch();
      frame_monitor();
      test_pins();
      watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "stream": run_stream();
      "updates": run_updates();
      "ecc": run_ecc();
      "ecc_sweep": run_ecc_sweep();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "bist": run_bist();
      "bist_shift": run_bist_shift();
      "shift": run_shift();
      "capture": run_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
