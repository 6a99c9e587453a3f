// Mamore-SOVA top-level testbench

`timescale 1ns/1ps

`ifndef SOVA_CASE_DIR
`define SOVA_CASE_DIR "tests/cases/s16"
`endif

module sova_tb;

  // Packet format
  localparam logic [6:0] MARKER = 7'h5A;

  localparam int OP_CAPTURE = 1;
  localparam int OP_PASS = 2;
  localparam int OP_KERNEL_WRITE = 3;
  localparam int OP_KERNEL_READ = 4;
  localparam int OP_CONFIG_WRITE = 5;
  localparam int OP_CONFIG_READ = 6;
  localparam int OP_STATUS_READ = 7;

  localparam int ST_RESET = 0;
  localparam int ST_CAPTURE_DONE = 1;
  localparam int ST_PASS_DONE = 2;
  localparam int ST_KERNEL_DATA = 3;
  localparam int ST_CONFIG_DATA = 4;
  localparam int ST_STATUS = 5;
  localparam int ST_ERROR = 15;

  localparam int ERR_BUSY = 1;
  localparam int ERR_NO_CAPTURE = 2;
  localparam int ERR_NO_DECISIONS = 3;
  localparam int ERR_BAD_COMMAND = 4;
  localparam int ERR_BAD_HEADER = 5;
  localparam int ERR_TRUNCATED = 6;

  // STATUS flags
  localparam int CAPTURING = 1;
  localparam int CAPTURED = 2;
  localparam int OVERFLOW = 4;
  localparam int DECISIONS = 8;
  localparam int WAITING = 16;
  localparam int RUNNING = 32;
  localparam int DRAINING = 64;

  // Configuration
  localparam int FIT_CTRL = 0;
  localparam int SO_CTRL = 1;
  localparam int FIT_CTRL_RESET = 2;
  localparam int SO_CTRL_RESET = 9;

  // Sizes
  localparam int SAMPLE_BEATS = 9216;
  localparam int SO_BEATS = 2304;
  localparam int PASS_LIMIT = 39200;
  localparam int FIT_SAMPLES = 2048;
  localparam int RESET_EDGES = 3;

  // Edges from a command's last word to the drain's last beat, and from that
  // beat to a KERNEL_READ header, at which the command meets the pass in the
  // kernel store. They are aimed from the design's latency, not the interface.
  localparam int SET_READ_EDGE = 0;
  localparam int WRITE_BACK_EDGE = 2066;

  // Expected soft-output streams
  localparam int VECTOR_PASS1 = 1;
  localparam int VECTOR_PASS2 = 2;
  localparam int VECTOR_PASS1B = 3;
  localparam int VECTOR_STRESS1 = 4;
  localparam int VECTOR_STRESS2 = 5;

  // Sample source modes
  localparam int SAMPLES_QUIET = 0;
  localparam int SAMPLES_JUNK = 1;
  localparam int SAMPLES_SECTOR = 2;

  // Clock
  real period_ns;
  logic clk = 1'b0;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 1.176;
    return value;
  endfunction

  initial begin
    period_ns = clock_period();
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic rst_n;
  logic smp_valid;
  logic [31:0] smp_data;
  logic so_valid;
  logic so_first;
  logic [63:0] so_data;
  logic so_ready;
  logic cmd_valid;
  logic [31:0] cmd_data;
  logic cmd_ready;
  logic sts_valid;
  logic [31:0] sts_data;
  logic sts_ready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  sova dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .so_valid  (so_valid),
    .so_first  (so_first),
    .so_data   (so_data),
    .so_ready  (so_ready),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready),
    .sts_valid (sts_valid),
    .sts_data  (sts_data),
    .sts_ready (sts_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string test_name;
  int selected = 0;
  int seed;
  longint cycle;
  longint watchdog;
  bit failed;
  logic [31:0] random_state;

  // Vectors
  logic [31:0] sample_beats [0:SAMPLE_BEATS-1];
  logic [31:0] stress_beats [0:SAMPLE_BEATS-1];
  logic [63:0] pass1_beats [0:SO_BEATS-1];
  logic [63:0] pass1b_beats [0:SO_BEATS-1];
  logic [63:0] pass2_beats [0:SO_BEATS-1];
  logic [63:0] stress1_beats [0:SO_BEATS-1];
  logic [63:0] stress2_beats [0:SO_BEATS-1];
  logic [31:0] packet_words [0:19];

  int zone;
  int stress1_zone;
  int stress2_zone;
  logic [251:0] original_set;
  logic [251:0] stress1_set;
  logic [251:0] stress2_set;
  logic [319:0] kernel_write_packet;
  logic [319:0] stress1_write_packet;
  logic [319:0] stress2_write_packet;
  logic [319:0] pass1_done_packet;
  logic [319:0] pass1b_done_packet;
  logic [319:0] pass2_done_packet;
  logic [319:0] stress1_done_packet;
  logic [319:0] stress2_done_packet;
  logic [319:0] pass2_kernel_packet;
  logic [319:0] config_pass1b_packet;
  logic [319:0] config_pass2_so_packet;
  logic [319:0] config_pass2_fit_packet;
  logic [319:0] config_stress1_packet;
  logic [319:0] config_stress2_so_packet;
  logic [319:0] config_stress2_fit_packet;
  int so_ctrl_pass1b;
  int so_ctrl_stress2;
  int fit_ctrl_stress2;

  // Port values before the coming edge
  logic seen_rst_n;
  logic seen_cmd_valid;
  logic seen_cmd_ready;
  logic [31:0] seen_cmd_data;
  logic seen_sts_valid;
  logic seen_sts_ready;
  logic [31:0] seen_sts_data;
  logic seen_so_valid;
  logic seen_so_ready;
  logic seen_so_first;
  logic [63:0] seen_so_data;
  bit seen_response_on_link;

  // Reset tracking
  bit reset_seen;
  int edges_since_reset;
  int resets_applied;

  // Command driver
  logic [31:0] command_words [$];
  int command_gap_percent;
  bit cmd_moved;
  bit cmd_moved_in_reset;
  longint command_header_edge;
  longint command_move_edge;
  int command_headers_taken;
  bit command_wait_armed;
  string command_what;
  int command_limit;
  int command_waited;

  // Status collector
  logic [319:0] status_words;
  int status_length;
  int status_received;
  bit status_in_packet;
  bit status_reset_due;
  bit status_header_offered;
  longint status_header_cycle;
  longint status_packet_cycle;
  int status_words_moved;
  logic [319:0] packet_queue [$];
  longint packet_cycle_queue [$];
  longint last_packet_cycle;
  int response_limit;
  bit expect_armed;
  bit expect_other;
  string expect_what;
  logic [319:0] expect_first;
  logic [319:0] expect_second;
  int expect_limit;
  int expect_waited;
  bit quiet_armed;
  string quiet_what;

  // Soft-output checker
  int so_plan [$];
  int so_vector;
  int so_index;
  bit so_active;
  int drains_done;
  longint drain_done_cycle;
  longint drain_first_cycle;

  // Sample source
  int samples_mode;
  bit samples_stress;
  int samples_after;
  int samples_next;
  int samples_gap_percent;
  bit samples_start_on_capture;

  // Ready drivers
  bit so_ready_manual;
  int so_ready_percent;
  int so_long_stall_per_10k;
  longint so_stall_until;
  bit sts_ready_manual;
  int sts_ready_percent;
  int sts_long_stall_per_10k;
  longint sts_stall_until;

  // Kernel store as last written
  logic [251:0] zone_sets [0:63];

  // Report and stop
  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s, cycle %0d: %s", test_name, cycle, message);
    $finish;
    forever @(posedge clk);
  endtask

  task automatic say(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  // Draw random numbers from the run's own generator
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [251:0] random_set();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32*i +: 32] = random32();
    return bits[251:0];
  endfunction

  // Build packets
  function automatic logic [31:0] make_header(input int kind, input int length, input int fields);
    logic [31:0] word;
    word = {1'b1, MARKER, 4'(kind), 4'(length), 7'd0, 8'(fields), 1'b0};
    word[0] = ^word[31:1];
    return word;
  endfunction

  function automatic logic [31:0] make_payload(input logic [31:0] value);
    return {1'b0, value[30:0]};
  endfunction

  function automatic logic [319:0] set_packet(input logic [31:0] header, input logic [251:0] set, input logic [26:0] extra);
    logic [278:0] bits;
    logic [319:0] packet;
    bits = {extra, set};
    packet = '0;
    packet[31:0] = header;
    for (int w = 0; w < 9; w++)
      packet[32*(w+1) +: 32] = {1'b0, bits[31*w +: 31]};
    return packet;
  endfunction

  function automatic logic [251:0] packet_set(input logic [319:0] packet);
    logic [278:0] bits;
    for (int w = 0; w < 9; w++)
      bits[31*w +: 31] = packet[32*(w+1) +: 31];
    return bits[251:0];
  endfunction

  function automatic int packet_length(input logic [319:0] packet);
    return int'(packet[19:16]);
  endfunction

  function automatic logic [319:0] one_word(input logic [31:0] header);
    logic [319:0] packet;
    packet = '0;
    packet[31:0] = header;
    return packet;
  endfunction

  function automatic logic [319:0] two_words(input logic [31:0] header, input logic [31:0] payload);
    logic [319:0] packet;
    packet = '0;
    packet[31:0] = header;
    packet[63:32] = payload;
    return packet;
  endfunction

  function automatic logic [319:0] reset_packet();
    return one_word(make_header(ST_RESET, 0, 0));
  endfunction

  function automatic logic [319:0] capture_done_packet();
    return one_word(make_header(ST_CAPTURE_DONE, 0, 0));
  endfunction

  function automatic logic [319:0] error_packet(input int code, input int opcode);
    return one_word(make_header(ST_ERROR, 0, (opcode << 4) | code));
  endfunction

  function automatic logic [319:0] status_packet(input int flags);
    return two_words(make_header(ST_STATUS, 1, 0), 32'(flags));
  endfunction

  function automatic logic [319:0] config_packet(input int register, input int value);
    return two_words(make_header(ST_CONFIG_DATA, 1, register), make_payload(32'(value)));
  endfunction

  function automatic logic [319:0] kernel_data_packet(input int zone_number, input logic [251:0] set);
    return set_packet(make_header(ST_KERNEL_DATA, 9, zone_number), set, 27'd0);
  endfunction

  function automatic logic [31:0] pass_header(input int zone_number, input bit fit, input bit write_back);
    return make_header(OP_PASS, 0, (int'(write_back) << 7) | (int'(fit) << 6) | zone_number);
  endfunction

  function automatic bit is_response(input logic [31:0] header);
    return header[23:20] == 4'(ST_KERNEL_DATA) || header[23:20] == 4'(ST_CONFIG_DATA)
           || header[23:20] == 4'(ST_STATUS) || header[23:20] == 4'(ST_ERROR);
  endfunction

  function automatic bit same_packet(input logic [319:0] packet, input logic [319:0] expected);
    for (int w = 0; w <= packet_length(expected); w++)
      if (packet[32*w +: 32] !== expected[32*w +: 32])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string packet_text(input logic [319:0] packet);
    string text;
    text = $sformatf("%08h", packet[31:0]);
    for (int w = 1; w <= packet_length(packet); w++)
      text = {text, $sformatf(" %08h", packet[32*w +: 32])};
    return text;
  endfunction

  function automatic logic [63:0] expected_beat(input int vector, input int index);
    case (vector)
      VECTOR_PASS1: return pass1_beats[index];
      VECTOR_PASS1B: return pass1b_beats[index];
      VECTOR_PASS2: return pass2_beats[index];
      VECTOR_STRESS1: return stress1_beats[index];
      default: return stress2_beats[index];
    endcase
  endfunction

  function automatic string vector_name(input int vector);
    case (vector)
      VECTOR_PASS1: return "pass1_so";
      VECTOR_PASS1B: return "pass1b_so";
      VECTOR_PASS2: return "pass2_so";
      VECTOR_STRESS1: return "stress1_so";
      default: return "stress2_so";
    endcase
  endfunction

  // Record the ports that the coming edge samples
  task automatic sample_ports();
    seen_rst_n = rst_n;
    seen_cmd_valid = cmd_valid;
    seen_cmd_ready = cmd_ready;
    seen_cmd_data = cmd_data;
    seen_sts_valid = sts_valid;
    seen_sts_ready = sts_ready;
    seen_sts_data = sts_data;
    seen_so_valid = so_valid;
    seen_so_ready = so_ready;
    seen_so_first = so_first;
    seen_so_data = so_data;
    seen_response_on_link = reset_seen && ((status_in_packet && is_response(status_words[31:0])) || (sts_valid === 1'b1 && !status_in_packet && is_response(sts_data)));
    if (reset_seen && rst_n && sts_valid && !status_in_packet && !status_header_offered) begin
      status_header_offered = 1'b1;
      status_header_cycle = cycle;
    end
  endtask

  // Collect one status word
  task automatic status_word(input logic [31:0] word);
    int kind;
    int length;
    status_words_moved++;
    if (!status_in_packet) begin
      status_header_offered = 1'b0;
      if (!word[31])
        fail($sformatf("status word %08h with bit 31 clear where a header was due", word));
      if (word[30:24] != MARKER)
        fail($sformatf("status header %08h has marker %02h", word, word[30:24]));
      if (^word)
        fail($sformatf("status header %08h has odd parity", word));
      if (word[15:9] != 0)
        fail($sformatf("status header %08h has reserved bits set", word));
      kind = int'(word[23:20]);
      length = int'(word[19:16]);
      case (kind)
        ST_RESET, ST_CAPTURE_DONE, ST_ERROR: if (length != 0) fail($sformatf("status header %08h: wrong length", word));
        ST_PASS_DONE: if (length != 2) fail($sformatf("status header %08h: wrong length", word));
        ST_KERNEL_DATA: if (length != 9) fail($sformatf("status header %08h: wrong length", word));
        ST_CONFIG_DATA, ST_STATUS: if (length != 1) fail($sformatf("status header %08h: wrong length", word));
        default: fail($sformatf("status header %08h has unknown type %0d", word, kind));
      endcase
      if (status_reset_due && kind != ST_RESET)
        fail($sformatf("first status packet after reset is %08h, not RESET", word));
      if (!status_reset_due && kind == ST_RESET)
        fail("RESET status packet without a reset");
      if (kind == ST_RESET)
        status_reset_due = 1'b0;
      status_words = '0;
      status_words[31:0] = word;
      status_received = 1;
      status_length = length;
      status_packet_cycle = status_header_cycle;
    end else begin
      if (word[31])
        fail($sformatf("status header %08h inside a packet after %0d of %0d words", word, status_received, status_length + 1));
      status_words[32*status_received +: 32] = word;
      status_received++;
    end
    status_in_packet = status_received <= status_length;
    if (!status_in_packet) begin
      packet_queue.push_back(status_words);
      packet_cycle_queue.push_back(status_packet_cycle);
    end
  endtask

  task automatic status_reset();
    status_in_packet = 1'b0;
    status_reset_due = 1'b1;
    status_header_offered = 1'b0;
  endtask

  // Check one soft-output beat
  task automatic soft_output_beat(input logic [63:0] data, input logic first);
    logic [63:0] expected;
    if (first) begin
      if (so_active)
        fail($sformatf("so_first on beat %0d of a drain", so_index));
      if (so_plan.size() == 0)
        fail("so_first with no pass started");
      so_vector = so_plan.pop_front();
      so_index = 0;
      so_active = 1'b1;
      drain_first_cycle = cycle;
    end else if (!so_active) begin
      fail("soft-output beat without so_first outside a drain");
    end
    expected = expected_beat(so_vector, so_index);
    if (data !== expected)
      fail($sformatf("so_data beat %0d is %016h, %s has %016h", so_index, data, vector_name(so_vector), expected));
    so_index++;
    if (so_index == SO_BEATS) begin
      so_active = 1'b0;
      drains_done++;
      drain_done_cycle = cycle;
    end
  endtask

  task automatic soft_output_reset();
    so_active = 1'b0;
    so_plan.delete();
  endtask

  // Judge the edge that has just passed
  task automatic check_edge();
    cmd_moved = seen_cmd_valid && seen_cmd_ready;
    cmd_moved_in_reset = cmd_moved && !seen_rst_n;
    if (cmd_moved) begin
      command_move_edge = cycle;
      if (command_words.size() == 0 || command_words[0] != seen_cmd_data)
        fail("command driver lost its word");
      void'(command_words.pop_front());
      if (seen_cmd_data[31]) begin
        command_header_edge = cycle;
        command_headers_taken++;
        if (samples_start_on_capture && seen_rst_n && seen_cmd_data == make_header(OP_CAPTURE, 0, 0)) begin
          samples_start_on_capture = 1'b0;
          samples_mode = SAMPLES_SECTOR;
          samples_next = 0;
        end
      end
    end

    if (reset_seen && seen_sts_valid && seen_sts_ready)
      status_word(seen_sts_data);
    if (reset_seen && seen_so_valid && seen_so_ready)
      soft_output_beat(seen_so_data, seen_so_first);

    if (!seen_rst_n) begin
      reset_seen = 1'b1;
      edges_since_reset = 0;
      status_reset();
      soft_output_reset();
    end else if (edges_since_reset < 1000) begin
      edges_since_reset++;
    end

    if (reset_seen) begin
      if (!seen_rst_n) begin
        if (so_valid !== 1'b0 || sts_valid !== 1'b0 || cmd_ready !== 1'b0)
          fail($sformatf("valid or ready high after a reset edge (so_valid %b, sts_valid %b, cmd_ready %b)", so_valid, sts_valid, cmd_ready));
        if (so_first !== 1'b0 || so_data !== '0 || sts_data !== '0)
          fail("so_first, so_data or sts_data not 0 after a reset edge");
      end
      if (edges_since_reset < 3 && cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready high %0d edges after rst_n returned high", edges_since_reset));
      if (seen_rst_n && seen_sts_valid && !seen_sts_ready && (sts_valid !== 1'b1 || sts_data !== seen_sts_data))
        fail($sformatf("sts_ word %08h withdrawn or changed before it moved", seen_sts_data));
      if (seen_rst_n && seen_so_valid && !seen_so_ready && (so_valid !== 1'b1 || so_data !== seen_so_data || so_first !== seen_so_first))
        fail("so_ beat withdrawn or changed before it moved");
      if (seen_rst_n && sts_valid !== 1'b1 && sts_data !== seen_sts_data)
        fail($sformatf("sts_data changed from %08h to %08h with sts_valid low", seen_sts_data, sts_data));
      if (seen_rst_n && so_valid !== 1'b1 && so_data !== seen_so_data)
        fail("so_data changed with so_valid low");
      if (cmd_moved && cmd_ready !== 1'b0)
        fail("cmd_ready high in the cycle after a word moved");
      if (cmd_moved && seen_rst_n && seen_response_on_link)
        fail($sformatf("command word %08h taken while a response was on the status link", seen_cmd_data));
    end
  endtask

  // Drive the inputs for the coming edge
  task automatic drive_samples();
    case (samples_mode)
      SAMPLES_SECTOR: begin
        if (samples_gap_percent != 0 && chance(samples_gap_percent)) begin
          smp_valid = 1'b0;
          smp_data = random32();
        end else begin
          smp_valid = 1'b1;
          smp_data = samples_stress ? stress_beats[samples_next] : sample_beats[samples_next];
          samples_next++;
          if (samples_next == SAMPLE_BEATS)
            samples_mode = samples_after;
        end
      end
      SAMPLES_JUNK: begin
        smp_valid = 1'b1;
        smp_data = random32();
      end
      default: begin
        smp_valid = 1'b0;
        smp_data = random32();
      end
    endcase
  endtask

  task automatic drive_command();
    if (cmd_valid && !cmd_moved)
      return;
    if (command_words.size() != 0 && !(command_gap_percent != 0 && chance(command_gap_percent))) begin
      cmd_valid = 1'b1;
      cmd_data = command_words[0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = random32();
    end
  endtask

  task automatic drive_readies();
    if (!so_ready_manual) begin
      if (so_long_stall_per_10k != 0 && cycle >= so_stall_until && int'(random32() % 10000) < so_long_stall_per_10k)
        so_stall_until = cycle + random_range(100, 3000);
      so_ready = cycle >= so_stall_until && chance(so_ready_percent);
    end
    if (!sts_ready_manual) begin
      if (sts_long_stall_per_10k != 0 && cycle >= sts_stall_until && int'(random32() % 10000) < sts_long_stall_per_10k)
        sts_stall_until = cycle + random_range(100, 1000);
      sts_ready = cycle >= sts_stall_until && chance(sts_ready_percent);
    end
  endtask

  // Sample, judge and drive once a cycle
  // The ports are sampled a quarter period before the rising edge, after the
  // test has set its inputs at the falling edge and while every output is settled.
  event cycle_done;

  initial begin
    forever begin
      #(clock_period() / 4.0);
      sample_ports();
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_edge();
      judge_packets();
      if (command_wait_armed && command_words.size() != 0) begin
        command_waited = cmd_moved ? 0 : command_waited + 1;
        if (command_waited > command_limit)
          fail($sformatf("%s: word %08h not taken within %0d cycles", command_what, command_words[0], command_limit));
      end
      drive_samples();
      drive_command();
      drive_readies();
      if (cycle >= watchdog)
        fail($sformatf("watchdog at %0d cycles", watchdog));
      -> cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      tick();
  endtask

  // Commands
  task automatic queue_word(input logic [31:0] word);
    command_words.push_back(word);
    if (!cmd_valid) begin
      cmd_valid = 1'b1;
      cmd_data = command_words[0];
    end
  endtask

  task automatic queue_packet(input logic [319:0] packet);
    for (int w = 0; w <= packet_length(packet); w++)
      command_words.push_back(packet[32*w +: 32]);
    if (!cmd_valid) begin
      cmd_valid = 1'b1;
      cmd_data = command_words[0];
    end
  endtask

  task automatic wait_command_sent(input int limit, input string what);
    command_what = what;
    command_limit = limit;
    command_waited = 0;
    command_wait_armed = 1'b1;
    while (command_words.size() != 0)
      tick();
    command_wait_armed = 1'b0;
  endtask

  task automatic send_packet(input logic [319:0] packet, input string what);
    queue_packet(packet);
    wait_command_sent(response_limit, what);
  endtask

  task automatic send_word(input logic [31:0] word, input string what);
    queue_word(word);
    wait_command_sent(response_limit, what);
  endtask

  // Status packets, judged by the monitor
  task automatic judge_packets();
    logic [319:0] packet;
    if (quiet_armed && packet_queue.size() != 0)
      fail($sformatf("%s: unexpected status packet %s", quiet_what, packet_text(packet_queue[0])));
    if (!expect_armed)
      return;
    if (packet_queue.size() == 0) begin
      if (expect_waited >= expect_limit)
        fail($sformatf("no status packet for %s within %0d cycles", expect_what, expect_limit));
      expect_waited++;
      return;
    end
    packet = packet_queue.pop_front();
    last_packet_cycle = packet_cycle_queue.pop_front();
    expect_armed = 1'b0;
    if (expect_other && same_packet(packet, expect_second))
      return;
    if (!same_packet(packet, expect_first))
      fail($sformatf("%s: got %s, expected %s", expect_what, packet_text(packet), packet_text(expect_first)));
  endtask

  task automatic expect_packet(input string what, input logic [319:0] expected, input int limit);
    expect_what = what;
    expect_first = expected;
    expect_other = 1'b0;
    expect_limit = limit;
    expect_waited = 0;
    expect_armed = 1'b1;
    while (expect_armed)
      tick();
  endtask

  task automatic expect_either(input string what, input logic [319:0] first, input logic [319:0] second, input int limit);
    expect_second = second;
    expect_what = what;
    expect_first = first;
    expect_other = 1'b1;
    expect_limit = limit;
    expect_waited = 0;
    expect_armed = 1'b1;
    while (expect_armed)
      tick();
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    quiet_what = what;
    quiet_armed = 1'b1;
    wait_cycles(cycles);
    tick();
    quiet_armed = 1'b0;
  endtask

  task automatic expect_reset_packet();
    expect_packet("RESET status", reset_packet(), 100);
  endtask

  task automatic expect_error(input int code, input int opcode, input string what);
    expect_packet(what, error_packet(code, opcode), response_limit);
  endtask

  task automatic status_read(input int flags, input string what);
    send_word(make_header(OP_STATUS_READ, 0, 0), "STATUS_READ");
    expect_packet(what, status_packet(flags), response_limit);
  endtask

  task automatic status_read_either(input int flags, input int other_flags, input string what);
    send_word(make_header(OP_STATUS_READ, 0, 0), "STATUS_READ");
    expect_either(what, status_packet(flags), status_packet(other_flags), response_limit);
  endtask

  task automatic config_write(input int register, input int value);
    send_packet(two_words(make_header(OP_CONFIG_WRITE, 1, register), make_payload(32'(value))), "CONFIG_WRITE");
  endtask

  task automatic config_read(input int register, input int value);
    send_word(make_header(OP_CONFIG_READ, 0, register), "CONFIG_READ");
    expect_packet($sformatf("CONFIG_DATA of register %0d", register), config_packet(register, value), response_limit);
  endtask

  task automatic kernel_write(input int zone_number, input logic [251:0] set);
    send_packet(set_packet(make_header(OP_KERNEL_WRITE, 9, zone_number), set, 27'(random32())), "KERNEL_WRITE");
    zone_sets[zone_number] = set;
  endtask

  task automatic kernel_read(input int zone_number, input logic [251:0] set);
    send_word(make_header(OP_KERNEL_READ, 0, zone_number), "KERNEL_READ");
    expect_packet($sformatf("KERNEL_DATA of zone %0d", zone_number), kernel_data_packet(zone_number, set), response_limit);
  endtask

  task automatic refused(input logic [31:0] header, input int code, input string what);
    send_word(header, what);
    expect_error(code, int'(header[23:20]), $sformatf("%s refused", what));
  endtask

  // Passes
  task automatic start_pass(input int zone_number, input bit fit, input bit write_back, input int vector);
    so_plan.push_back(vector);
    send_word(pass_header(zone_number, fit, write_back), "PASS");
  endtask

  task automatic expect_pass_done(input logic [319:0] expected, input string what);
    expect_packet(what, expected, 45000);
  endtask

  task automatic wait_drains(input int count, input int limit);
    int waited;
    waited = 0;
    while (drains_done < count) begin
      if (waited == limit)
        fail($sformatf("drain %0d not complete within %0d cycles", count, limit));
      tick();
      waited++;
    end
  endtask

  task automatic wait_beat(input int index);
    while (!(so_active && so_index >= index))
      tick();
  endtask

  // Captures
  task automatic start_capture(input int gap_percent);
    samples_gap_percent = gap_percent;
    samples_start_on_capture = 1'b1;
    samples_mode = SAMPLES_JUNK;
    drive_samples();
    send_word(make_header(OP_CAPTURE, 0, 0), "CAPTURE");
    if (samples_start_on_capture)
      fail("capture header not seen by the sample source");
  endtask

  task automatic finish_capture();
    quiet_what = "status packet while the sector streams";
    quiet_armed = 1'b1;
    while (samples_mode == SAMPLES_SECTOR)
      tick();
    quiet_armed = 1'b0;
    expect_packet("CAPTURE_DONE", capture_done_packet(), response_limit);
  endtask

  task automatic capture_sector(input int gap_percent);
    start_capture(gap_percent);
    finish_capture();
  endtask

  // Reset
  task automatic apply_reset(input int edges);
    rst_n = 1'b0;
    repeat (edges) tick();
    rst_n = 1'b1;
    resets_applied++;
  endtask

  task automatic begin_run(input longint limit);
    watchdog = limit;
    say($sformatf("vectors from %s, zone %0d", `SOVA_CASE_DIR, zone));
    apply_reset(RESET_EDGES);
    expect_reset_packet();
  endtask

  task automatic finish_run();
    if (so_plan.size() != 0 || so_active)
      fail("a drain is still open at the end of the run");
    expect_quiet(20, "end of the run");
    if (failed)
      return;
    $display("%s: %0d cycles, %0d resets, %0d drains checked", test_name, cycle, resets_applied, drains_done);
    $display("BENCH PASS");
    $finish;
  endtask

  // Read the vectors
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_beats(input string name, output logic [63:0] beats [0:SO_BEATS-1]);
    string path;
    path = {`SOVA_CASE_DIR, "/", name};
    require_file(path);
    beats[SO_BEATS-1] = 64'hDEAD_0BAD_DEAD_0BAD;
    $readmemh(path, beats);
    if (beats[SO_BEATS-1] == 64'hDEAD_0BAD_DEAD_0BAD)
      fail($sformatf("%s holds fewer than %0d beats", path, SO_BEATS));
  endtask

  task automatic load_samples(input string name, output logic [31:0] beats [0:SAMPLE_BEATS-1]);
    string path;
    path = {`SOVA_CASE_DIR, "/", name};
    require_file(path);
    beats[SAMPLE_BEATS-1] = 32'hDEAD_0BAD;
    $readmemh(path, beats);
    if (beats[SAMPLE_BEATS-1] == 32'hDEAD_0BAD)
      fail($sformatf("%s holds fewer than %0d beats", path, SAMPLE_BEATS));
  endtask

  // Read a file of packets and return the one that starts at a word
  task automatic load_packet(input string name, input int first, output logic [319:0] packet);
    string path;
    int length;
    path = {`SOVA_CASE_DIR, "/", name};
    require_file(path);
    for (int w = 0; w < 20; w++)
      packet_words[w] = 32'hDEAD_0BAD;
    $readmemh(path, packet_words);
    length = int'(packet_words[first][19:16]);
    if (!packet_words[first][31] || packet_words[first + length] == 32'hDEAD_0BAD)
      fail($sformatf("%s has no whole packet at word %0d", path, first));
    packet = '0;
    for (int w = 0; w <= length; w++)
      packet[32*w +: 32] = packet_words[first + w];
  endtask

  task automatic load_vectors();
    load_samples("samples.hex", sample_beats);
    load_samples("stress_samples.hex", stress_beats);
    load_beats("pass1_so.hex", pass1_beats);
    load_beats("pass1b_so.hex", pass1b_beats);
    load_beats("pass2_so.hex", pass2_beats);
    load_beats("stress1_so.hex", stress1_beats);
    load_beats("stress2_so.hex", stress2_beats);
    load_packet("kernel_write.hex", 0, kernel_write_packet);
    load_packet("stress_kernel_write.hex", 0, stress1_write_packet);
    load_packet("stress_kernel_write.hex", 10, stress2_write_packet);
    load_packet("pass1_done.hex", 0, pass1_done_packet);
    load_packet("pass1b_done.hex", 0, pass1b_done_packet);
    load_packet("pass2_done.hex", 0, pass2_done_packet);
    load_packet("stress1_done.hex", 0, stress1_done_packet);
    load_packet("stress2_done.hex", 0, stress2_done_packet);
    load_packet("pass2_kernel.hex", 0, pass2_kernel_packet);
    load_packet("config.hex", 0, config_pass1b_packet);
    load_packet("config.hex", 2, config_pass2_so_packet);
    load_packet("config.hex", 4, config_pass2_fit_packet);
    load_packet("stress_config.hex", 0, config_stress1_packet);
    load_packet("stress_config.hex", 2, config_stress2_so_packet);
    load_packet("stress_config.hex", 4, config_stress2_fit_packet);

    zone = int'(kernel_write_packet[6:1]);
    stress1_zone = int'(stress1_write_packet[6:1]);
    stress2_zone = int'(stress2_write_packet[6:1]);
    original_set = packet_set(kernel_write_packet);
    stress1_set = packet_set(stress1_write_packet);
    stress2_set = packet_set(stress2_write_packet);
    so_ctrl_pass1b = int'(config_pass1b_packet[37:32]);
    so_ctrl_stress2 = int'(config_stress2_so_packet[37:32]);
    fit_ctrl_stress2 = int'(config_stress2_fit_packet[34:32]);

    // Hold the vectors to the packet formats of the interface
    if (kernel_write_packet[31:0] != make_header(OP_KERNEL_WRITE, 9, zone)
        || stress1_write_packet[31:0] != make_header(OP_KERNEL_WRITE, 9, stress1_zone)
        || stress2_write_packet[31:0] != make_header(OP_KERNEL_WRITE, 9, stress2_zone))
      fail("a KERNEL_WRITE vector has a wrong header");
    if (pass1_done_packet[31:0] != make_header(ST_PASS_DONE, 2, zone)
        || pass1b_done_packet[31:0] != make_header(ST_PASS_DONE, 2, zone)
        || pass2_done_packet[31:0] != make_header(ST_PASS_DONE, 2, 64 | zone)
        || stress1_done_packet[31:0] != make_header(ST_PASS_DONE, 2, stress1_zone)
        || stress2_done_packet[31:0] != make_header(ST_PASS_DONE, 2, 64 | stress2_zone))
      fail("a PASS_DONE vector has a wrong header");
    if (pass2_kernel_packet[31:0] != make_header(ST_KERNEL_DATA, 9, zone))
      fail("a KERNEL_DATA vector has a wrong header");
    if (config_pass1b_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL)
        || config_pass2_so_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL)
        || config_pass2_fit_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, FIT_CTRL)
        || config_stress1_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL)
        || config_stress2_so_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL)
        || config_stress2_fit_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, FIT_CTRL))
      fail("a CONFIG_WRITE vector has a wrong header");
    if (config_pass2_so_packet[63:32] != 32'(SO_CTRL_RESET) || config_pass2_fit_packet[63:32] != 32'(FIT_CTRL_RESET))
      fail("pass 2 does not run at the reset configuration");
  endtask

  task automatic kernel_write_original();
    send_packet(kernel_write_packet, "KERNEL_WRITE of the zone");
    zone_sets[zone] = original_set;
  endtask

  // Cut a status packet with a reset at one of its words
  task automatic cut_status_packet(input int word_index, input bit ready_at_reset, input int limit);
    int moved_before;
    int waited;
    moved_before = status_words_moved;
    waited = 0;
    sts_ready_manual = 1'b1;
    while (status_words_moved - moved_before < word_index || sts_valid !== 1'b1) begin
      if (waited == limit)
        fail($sformatf("status word %0d never offered", word_index));
      sts_ready = sts_valid && (status_words_moved - moved_before < word_index);
      tick();
      waited++;
    end
    rst_n = 1'b0;
    sts_ready = ready_at_reset;
    repeat (RESET_EDGES) tick();
    rst_n = 1'b1;
    resets_applied++;
    sts_ready_manual = 1'b0;
    sts_ready = 1'b1;
  endtask

  task automatic hold_status_link();
    sts_ready_manual = 1'b1;
    sts_ready = 1'b0;
  endtask

  // Sustained workload
  task automatic run_workload();
    longint header_edge;
    longint pass_cycles;
    begin_run(110000);

    say("capture");
    capture_sector(0);
    status_read(CAPTURED, "STATUS after capture");

    say("kernel write and read back");
    kernel_write_original();
    kernel_read(zone, original_set);

    say("pass 1 without fit");
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    expect_pass_done(pass1_done_packet, "PASS_DONE of pass 1");
    check_drain_end(1, "pass 1");
    status_read(CAPTURED | DECISIONS, "STATUS after pass 1");

    say("pass 2 with fit and write-back");
    send_packet(config_pass2_so_packet, "CONFIG_WRITE of SO_CTRL");
    send_packet(config_pass2_fit_packet, "CONFIG_WRITE of FIT_CTRL");
    start_pass(zone, 1'b1, 1'b1, VECTOR_PASS2);
    header_edge = command_header_edge;
    expect_pass_done(pass2_done_packet, "PASS_DONE of pass 2");
    pass_cycles = last_packet_cycle - header_edge;
    check_drain_end(2, "pass 2");
    $display("FIGURE pass_cycles %0d", pass_cycles);
    if (pass_cycles > PASS_LIMIT)
      fail($sformatf("pass 2 took %0d cycles, over %0d", pass_cycles, PASS_LIMIT));

    say("kernel read after write-back");
    send_word(make_header(OP_KERNEL_READ, 0, zone), "KERNEL_READ");
    expect_packet("KERNEL_DATA after write-back", pass2_kernel_packet, response_limit);
    status_read(CAPTURED | DECISIONS, "STATUS after pass 2");
  endtask

  // The drain runs behind the detector and ends with the pass
  task automatic check_drain_end(input int count, input string what);
    wait_drains(count, 200);
    if (last_packet_cycle - drain_first_cycle < 30000)
      fail($sformatf("%s: first beat only %0d cycles before PASS_DONE", what, last_packet_cycle - drain_first_cycle));
  endtask

  // Random stalls on both outgoing links
  task automatic run_backpressure();
    int steps;
    longint header_edge;
    longint drain_end;
    int taken;
    begin_run(170000);
    response_limit = 3000;
    sts_ready_percent = 70;
    sts_long_stall_per_10k = 2;
    so_ready_percent = 60;
    so_long_stall_per_10k = 3;
    command_gap_percent = 30;

    kernel_write_original();
    kernel_read(zone, original_set);
    say("capture with gaps");
    capture_sector(15);
    status_read(CAPTURED, "STATUS after capture");

    say("pass 1 with status traffic");
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    header_edge = command_header_edge;
    steps = 10;
    for (int step = 1; step <= steps; step++) begin
      wait_until_cycle(header_edge + 3400 * step);
      case (step % 3)
        0: status_read(CAPTURED | RUNNING | DRAINING, "STATUS during pass 1");
        1: config_read(SO_CTRL, SO_CTRL_RESET);
        default: kernel_read(zone, original_set);
      endcase
    end

    say("end of drain 1 stalled");
    wait_beat(2200);
    if (so_stall_until < cycle + 9000)
      so_stall_until = cycle + 9000;
    expect_pass_done(pass1_done_packet, "PASS_DONE of pass 1");
    status_read(CAPTURED | DECISIONS | DRAINING, "STATUS with drain 1 open");

    say("pass 2 waits for drain 1");
    start_pass(zone, 1'b1, 1'b1, VECTOR_PASS2);
    status_read(CAPTURED | DECISIONS | WAITING | DRAINING, "STATUS with pass 2 waiting");

    say("three STATUS_READ against a stalled status link");
    hold_status_link();
    command_gap_percent = 0;
    taken = command_headers_taken;
    steps = 3;
    repeat (steps) queue_word(make_header(OP_STATUS_READ, 0, 0));
    wait_cycles(300);
    if (command_headers_taken - taken != 1)
      fail($sformatf("parser took %0d of three STATUS_READ with the status link stalled, expected 1", command_headers_taken - taken));
    if (drains_done != 0)
      fail("drain 1 ended before the status check; the stall was too short");
    sts_ready_manual = 1'b0;
    command_gap_percent = 30;
    wait_command_sent(3000, "STATUS_READ after the status stall");
    repeat (steps)
      expect_packet("STATUS after the status stall", status_packet(CAPTURED | DECISIONS | WAITING | DRAINING), response_limit);

    wait_drains(1, 20000);
    drain_end = drain_done_cycle;
    say("20,000-cycle stall in pass 2");
    wait_until_cycle(drain_end + 8000);
    so_stall_until = cycle + 20000;
    wait_until_cycle(drain_end + 30000);

    say("end of drain 2 stalled, PASS_DONE cut by a reset at word 1");
    wait_beat(2250);
    so_ready_manual = 1'b1;
    so_ready = 1'b0;
    hold_status_link();
    while (!status_header_offered)
      tick();
    if (status_header_cycle - drain_end > PASS_LIMIT)
      fail($sformatf("pass 2 took %0d cycles from the end of drain 1", status_header_cycle - drain_end));
    if (sts_data !== pass2_done_packet[31:0])
      fail($sformatf("status header %08h offered where PASS_DONE %08h was due", sts_data, pass2_done_packet[31:0]));
    cut_pass_done(2, 1, 1'b0);
    if (drains_done != 1)
      fail("drain 2 ended during its stall");
    queue_word(make_header(OP_STATUS_READ, 0, 0));
    expect_reset_packet();
    expect_packet("STATUS after the cut PASS_DONE", status_packet(0), response_limit);
    expect_quiet(200, "after the reset in the stalled drain");
    send_word(make_header(OP_KERNEL_READ, 0, zone), "KERNEL_READ");
    expect_packet("KERNEL_DATA after write-back and reset", pass2_kernel_packet, response_limit);
  endtask

  // Every command in every phase
  task automatic run_commands();
    int other;
    int spare;
    logic [251:0] set_x;
    logic [251:0] set_y;
    logic [251:0] set_z;
    longint header_edge;
    begin_run(120000);
    other = (zone + 1) % 64;
    spare = (zone + 2) % 64;
    set_x = random_set();
    set_y = random_set();
    set_z = random_set();
    kernel_write_original();

    say("idle with nothing captured");
    status_read(0, "STATUS at idle");
    config_read(FIT_CTRL, FIT_CTRL_RESET);
    config_read(SO_CTRL, SO_CTRL_RESET);
    config_write(FIT_CTRL, FIT_CTRL_RESET);
    kernel_write(other, set_x);
    kernel_read(other, set_x);
    refused(pass_header(zone, 1'b0, 1'b0), ERR_NO_CAPTURE, "PASS with no capture");
    refused(pass_header(zone, 1'b1, 1'b1), ERR_NO_CAPTURE, "PASS with fit and no capture");

    say("commands during a capture");
    start_capture(5);
    while (samples_next < 1000)
      tick();
    status_read(CAPTURING, "STATUS during capture");
    refused(pass_header(zone, 1'b0, 1'b0), ERR_NO_CAPTURE, "PASS during capture");
    refused(pass_header(zone, 1'b1, 1'b0), ERR_NO_CAPTURE, "PASS with fit during capture");
    config_write(SO_CTRL, SO_CTRL_RESET);
    config_read(SO_CTRL, SO_CTRL_RESET);
    kernel_write(spare, set_y);
    kernel_read(spare, set_y);
    kernel_read(other, set_x);
    while (samples_next < 3000)
      tick();
    say("capture restarted");
    start_capture(5);
    finish_capture();
    status_read(CAPTURED, "STATUS after capture");

    say("pass A, SO_CTRL written as it starts");
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    header_edge = command_header_edge;
    send_packet(config_pass1b_packet, "CONFIG_WRITE of SO_CTRL during pass A");
    status_read_either(CAPTURED | RUNNING | DRAINING, CAPTURED | WAITING, "STATUS as pass A starts");
    refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE as pass A starts");
    refused(pass_header(zone, 1'b0, 1'b0), ERR_BUSY, "PASS as pass A starts");
    kernel_read(other, set_x);

    wait_until_cycle(header_edge + 8000);
    say("commands while pass A detects");
    status_read(CAPTURED | RUNNING | DRAINING, "STATUS while pass A detects");
    refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE while pass A detects");
    refused(pass_header(zone, 1'b1, 1'b1), ERR_BUSY, "PASS while pass A detects");
    config_read(SO_CTRL, so_ctrl_pass1b);
    config_write(FIT_CTRL, FIT_CTRL_RESET);
    kernel_write(zone, original_set);
    kernel_read(zone, original_set);
    kernel_write(other, set_z);
    kernel_read(other, set_z);

    say("commands in the stalled drain of pass A");
    wait_beat(2000);
    so_ready_manual = 1'b1;
    so_ready = 1'b0;
    expect_pass_done(pass1_done_packet, "PASS_DONE of pass A");
    status_read(CAPTURED | DECISIONS | DRAINING, "STATUS with drain A stalled");
    config_read(FIT_CTRL, FIT_CTRL_RESET);
    config_read(SO_CTRL, so_ctrl_pass1b);
    kernel_read(zone, original_set);
    kernel_write(spare, set_x);
    kernel_read(spare, set_x);
    send_packet(config_pass2_so_packet, "CONFIG_WRITE of SO_CTRL for pass B");
    send_packet(config_pass2_fit_packet, "CONFIG_WRITE of FIT_CTRL for pass B");

    say("pass B, with fit and write-back, waits for drain A");
    start_pass(zone, 1'b1, 1'b1, VECTOR_PASS2);
    status_read(CAPTURED | DECISIONS | WAITING | DRAINING, "STATUS with pass B waiting");
    refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE with pass B waiting");
    refused(pass_header(zone, 1'b0, 1'b0), ERR_BUSY, "PASS with pass B waiting");
    send_packet(config_pass1b_packet, "CONFIG_WRITE of SO_CTRL with pass B waiting");
    config_read(SO_CTRL, so_ctrl_pass1b);
    kernel_read(other, set_z);
    kernel_write(other, set_x);
    kernel_read(other, set_x);
    kernel_read(zone, original_set);
    if (drains_done != 0)
      fail("drain A ended during its stall");

    say("drain A released");
    so_ready_manual = 1'b0;
    wait_drains(1, 3000);
    header_edge = drain_done_cycle;
    status_read_either(CAPTURED | DECISIONS | RUNNING | DRAINING, CAPTURED | DECISIONS | WAITING, "STATUS as pass B reads its set");

    wait_until_cycle(header_edge + 600);
    say("commands during the fit of pass B");
    status_read(CAPTURED | DECISIONS | RUNNING | DRAINING, "STATUS during the fit");
    refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE during the fit");
    refused(pass_header(zone, 1'b1, 1'b1), ERR_BUSY, "PASS during the fit");
    config_write(FIT_CTRL, 5);
    config_read(FIT_CTRL, 5);
    kernel_read(zone, original_set);
    kernel_write(other, set_y);

    wait_until_cycle(header_edge + 2100);
    say("commands around the table of pass B");
    status_read(CAPTURED | DECISIONS | RUNNING | DRAINING, "STATUS around the table");
    config_read(SO_CTRL, so_ctrl_pass1b);

    wait_until_cycle(header_edge + 6000);
    say("commands while pass B detects");
    send_word(make_header(OP_KERNEL_READ, 0, zone), "KERNEL_READ");
    expect_packet("KERNEL_DATA after write-back", pass2_kernel_packet, response_limit);
    kernel_read(other, set_y);
    status_read(CAPTURED | DECISIONS | RUNNING | DRAINING, "STATUS while pass B detects");
    expect_pass_done(pass2_done_packet, "PASS_DONE of pass B");
    wait_drains(2, 400);

    say("idle after the drain");
    status_read(CAPTURED | DECISIONS, "STATUS after pass B");
    config_read(FIT_CTRL, 5);
    config_read(SO_CTRL, so_ctrl_pass1b);
  endtask

  // Framing and command errors
  function automatic logic [31:0] with_marker(input logic [31:0] header, input logic [6:0] marker);
    logic [31:0] word;
    word = header;
    word[30:24] = marker;
    word[0] = 1'b0;
    word[0] = ^word[31:1];
    return word;
  endfunction

  function automatic logic [31:0] with_reserved(input logic [31:0] header, input logic [6:0] reserved);
    logic [31:0] word;
    word = header;
    word[15:9] = reserved;
    word[0] = 1'b0;
    word[0] = ^word[31:1];
    return word;
  endfunction

  task automatic bad_command(input logic [31:0] header, input int payload_words, input string what);
    queue_word(header);
    repeat (payload_words) queue_word(make_payload(random32()));
    wait_command_sent(response_limit, what);
    expect_error(ERR_BAD_COMMAND, int'(header[23:20]), what);
  endtask

  task automatic run_errors();
    logic [251:0] set_x;
    logic [251:0] set_y;
    logic [319:0] packet;
    begin_run(40000);
    set_x = random_set();
    set_y = random_set();
    kernel_write(zone, set_x);

    say("reset values");
    status_read(0, "STATUS after reset");
    config_read(FIT_CTRL, FIT_CTRL_RESET);
    config_read(SO_CTRL, SO_CTRL_RESET);

    say("payload words while idle");
    queue_word(32'h0123_4567);
    queue_word(32'h7FFF_FFFF);
    queue_word(make_payload(make_header(OP_STATUS_READ, 0, 0)));
    wait_command_sent(400, "payload words");
    expect_quiet(40, "payload words while idle");
    status_read(0, "STATUS after idle payload words");

    say("BAD_HEADER");
    send_word(with_marker(make_header(OP_STATUS_READ, 0, 0), 7'h5B), "header with a wrong marker");
    expect_error(ERR_BAD_HEADER, 0, "wrong marker");
    queue_word(with_marker(make_header(OP_CONFIG_WRITE, 1, SO_CTRL), 7'h25));
    queue_word(make_payload(32'd3));
    wait_command_sent(400, "CONFIG_WRITE with a wrong marker");
    expect_error(ERR_BAD_HEADER, 0, "CONFIG_WRITE with a wrong marker");
    expect_quiet(20, "payload after a bad header");
    config_read(SO_CTRL, SO_CTRL_RESET);
    queue_word(make_header(OP_CONFIG_WRITE, 1, FIT_CTRL) ^ 32'h1);
    queue_word(make_payload(32'd5));
    wait_command_sent(400, "CONFIG_WRITE with odd parity");
    expect_error(ERR_BAD_HEADER, 0, "CONFIG_WRITE with odd parity");
    send_word(make_header(OP_STATUS_READ, 0, 0) ^ 32'h0000_0100, "STATUS_READ with a field bit flipped");
    expect_error(ERR_BAD_HEADER, 0, "field bit flipped");
    config_read(FIT_CTRL, FIT_CTRL_RESET);
    status_read(0, "STATUS after bad headers");

    say("BAD_COMMAND");
    bad_command(make_header(0, 0, 0), 0, "opcode 0");
    bad_command(make_header(8, 2, 0), 2, "opcode 8");
    bad_command(make_header(15, 9, 5), 9, "opcode 15");
    bad_command(make_header(OP_STATUS_READ, 1, 0), 1, "STATUS_READ of length 1");
    bad_command(make_header(OP_CONFIG_WRITE, 0, SO_CTRL), 0, "CONFIG_WRITE of length 0");
    bad_command(make_header(OP_CONFIG_WRITE, 2, SO_CTRL), 2, "CONFIG_WRITE of length 2");
    bad_command(make_header(OP_KERNEL_WRITE, 8, zone), 8, "KERNEL_WRITE of length 8");
    bad_command(make_header(OP_CAPTURE, 1, 0), 1, "CAPTURE of length 1");
    bad_command(make_header(OP_PASS, 1, zone), 1, "PASS of length 1");
    bad_command(make_header(OP_KERNEL_READ, 3, zone), 3, "KERNEL_READ of length 3");
    bad_command(make_header(OP_CONFIG_WRITE, 1, 2), 1, "CONFIG_WRITE of register 2");
    bad_command(make_header(OP_CONFIG_WRITE, 1, 63), 1, "CONFIG_WRITE of register 63");
    bad_command(make_header(OP_CONFIG_READ, 0, 2), 0, "CONFIG_READ of register 2");
    bad_command(make_header(OP_CONFIG_READ, 0, 41), 0, "CONFIG_READ of register 41");
    config_read(FIT_CTRL, FIT_CTRL_RESET);
    config_read(SO_CTRL, SO_CTRL_RESET);
    kernel_read(zone, set_x);
    status_read(0, "STATUS after bad commands");

    say("TRUNCATED");
    packet = set_packet(make_header(OP_KERNEL_WRITE, 9, zone), set_y, 27'd0);
    for (int w = 0; w <= 4; w++)
      queue_word(packet[32*w +: 32]);
    queue_word(make_header(OP_STATUS_READ, 0, 0));
    wait_command_sent(400, "KERNEL_WRITE cut by STATUS_READ");
    expect_error(ERR_TRUNCATED, OP_KERNEL_WRITE, "KERNEL_WRITE cut by a header");
    expect_packet("STATUS after TRUNCATED", status_packet(0), response_limit);
    kernel_read(zone, set_x);
    queue_word(make_header(OP_CONFIG_WRITE, 1, SO_CTRL));
    queue_word(make_header(OP_CONFIG_READ, 0, SO_CTRL));
    wait_command_sent(400, "CONFIG_WRITE cut by CONFIG_READ");
    expect_error(ERR_TRUNCATED, OP_CONFIG_WRITE, "CONFIG_WRITE cut by a header");
    expect_packet("CONFIG_DATA after TRUNCATED", config_packet(SO_CTRL, SO_CTRL_RESET), response_limit);
    for (int w = 0; w <= 8; w++)
      queue_word(packet[32*w +: 32]);
    queue_word(with_marker(make_header(OP_STATUS_READ, 0, 0), 7'h00));
    wait_command_sent(400, "KERNEL_WRITE cut by a bad header");
    expect_error(ERR_TRUNCATED, OP_KERNEL_WRITE, "KERNEL_WRITE cut by a bad header");
    expect_error(ERR_BAD_HEADER, 0, "the bad header that cut it");
    for (int w = 0; w <= 2; w++)
      queue_word(packet[32*w +: 32]);
    kernel_write(zone, set_y);
    expect_error(ERR_TRUNCATED, OP_KERNEL_WRITE, "KERNEL_WRITE cut by a KERNEL_WRITE");
    kernel_read(zone, set_y);

    say("reserved header bits ignored");
    send_word(with_reserved(make_header(OP_CONFIG_READ, 0, SO_CTRL), 7'h55), "CONFIG_READ with reserved bits");
    expect_packet("CONFIG_DATA for a header with reserved bits", config_packet(SO_CTRL, SO_CTRL_RESET), response_limit);

    say("configuration registers");
    config_write(FIT_CTRL, 32'h7FFF_FFFF);
    config_read(FIT_CTRL, 7);
    config_write(FIT_CTRL, 0);
    config_read(FIT_CTRL, 0);
    config_write(FIT_CTRL, 32'h5AA5_A5A3);
    config_read(FIT_CTRL, 3);
    config_write(SO_CTRL, 32'h7FFF_FFFF);
    config_read(SO_CTRL, 32'h3F);
    config_write(SO_CTRL, 32'h25);
    config_read(SO_CTRL, 32'h25);
    config_read(FIT_CTRL, 3);

    say("reset restores the registers, the kernel store keeps its sets");
    apply_reset(RESET_EDGES);
    expect_reset_packet();
    config_read(FIT_CTRL, FIT_CTRL_RESET);
    config_read(SO_CTRL, SO_CTRL_RESET);
    status_read(0, "STATUS after reset");
    kernel_read(zone, set_y);

    say("PASS refusals");
    refused(pass_header(zone, 1'b1, 1'b1), ERR_NO_CAPTURE, "PASS with fit and no capture");
    start_capture(0);
    refused(pass_header(zone, 1'b0, 1'b0), ERR_NO_CAPTURE, "PASS during capture");
    refused(pass_header(zone, 1'b1, 1'b0), ERR_NO_CAPTURE, "PASS with fit during capture");
    finish_capture();
    refused(pass_header(zone, 1'b1, 1'b0), ERR_NO_DECISIONS, "PASS with fit and no decisions");
    refused(pass_header(zone, 1'b1, 1'b1), ERR_NO_DECISIONS, "PASS with fit, write-back and no decisions");
    status_read(CAPTURED, "STATUS after the refusals");
  endtask

  // Capture cases
  task automatic run_capture();
    longint header_edge;
    begin_run(140000);
    kernel_write_original();

    say("beats with no capture armed");
    samples_mode = SAMPLES_JUNK;
    wait_cycles(200);
    samples_mode = SAMPLES_QUIET;
    status_read(0, "STATUS after beats with no capture");

    say("capture with gaps, restarted mid-way");
    start_capture(20);
    while (samples_next < 2500)
      tick();
    start_capture(20);
    finish_capture();
    status_read(CAPTURED, "STATUS after capture");

    say("samples past the end");
    wait_cycles(50);
    samples_mode = SAMPLES_JUNK;
    wait_cycles(100);
    samples_mode = SAMPLES_QUIET;
    status_read(CAPTURED | OVERFLOW, "STATUS after samples past the end");

    say("pass 1 with the front end streaming");
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    header_edge = command_header_edge;
    samples_mode = SAMPLES_JUNK;
    wait_until_cycle(header_edge + 3000);
    refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE during a pass");
    status_read(CAPTURED | OVERFLOW | RUNNING | DRAINING, "STATUS during the pass");
    send_packet(config_pass1b_packet, "CONFIG_WRITE of SO_CTRL during the pass");

    say("drain stalled for 20,000 cycles");
    wait_beat(2000);
    samples_mode = SAMPLES_QUIET;
    so_stall_until = cycle + 20000;
    expect_pass_done(pass1_done_packet, "PASS_DONE of pass 1");
    status_read(CAPTURED | OVERFLOW | DECISIONS | DRAINING, "STATUS with the drain stalled");

    say("capture during the stalled drain, beats straight after it");
    samples_after = SAMPLES_JUNK;
    start_capture(10);
    while (samples_next < 1000)
      tick();
    status_read(CAPTURING | DRAINING, "STATUS during the capture in the drain");
    finish_capture();
    samples_after = SAMPLES_QUIET;
    samples_mode = SAMPLES_QUIET;
    status_read(CAPTURED | OVERFLOW | DRAINING, "STATUS after the capture during the drain");
    if (cycle >= so_stall_until || drains_done != 0)
      fail("the drain stall ended before the capture completed");
    refused(pass_header(zone, 1'b1, 1'b1), ERR_NO_DECISIONS, "PASS with fit after the new capture");
    wait_drains(1, 25000);
    status_read(CAPTURED | OVERFLOW, "STATUS after the drain");

    say("pass 1b on the capture taken during the drain, PASS_DONE cut at word 0");
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1B);
    wait_beat(1000);
    cut_pass_done(2, 0, 1'b1);
    queue_word(make_header(OP_STATUS_READ, 0, 0));
    expect_reset_packet();
    expect_packet("STATUS after the cut PASS_DONE", status_packet(0), response_limit);
  endtask

  // Kernel store cases, on the corner-case capture
  task automatic run_kernel();
    int zones;
    int other;
    int below;
    logic [251:0] set_x;
    logic [251:0] set_y;
    longint drain_end;
    begin_run(130000);

    say("every zone written and read back");
    zones = 64;
    for (int z = 0; z < zones; z++)
      kernel_write(z, random_set());
    for (int z = zones - 1; z >= 0; z--)
      kernel_read(z, zone_sets[z]);
    other = (stress1_zone + 1) % 64;
    below = (stress2_zone + 63) % 64;
    set_x = random_set();
    set_y = random_set();

    say("corner-case capture and its zones");
    send_packet(stress1_write_packet, "KERNEL_WRITE of stress zone 1");
    send_packet(stress2_write_packet, "KERNEL_WRITE of stress zone 2");
    zone_sets[stress1_zone] = stress1_set;
    zone_sets[stress2_zone] = stress2_set;
    kernel_read(stress1_zone, stress1_set);
    kernel_read(stress2_zone, stress2_set);
    samples_stress = 1'b1;
    capture_sector(0);
    samples_stress = 1'b0;
    send_packet(config_stress1_packet, "CONFIG_WRITE before stress pass 1");

    say("KERNEL_WRITE to the zone of a running pass");
    start_pass(stress1_zone, 1'b0, 1'b1, VECTOR_STRESS1);
    kernel_write(stress1_zone, set_x);
    kernel_read(other, zone_sets[other]);
    kernel_read(stress1_zone, set_x);

    say("KERNEL_WRITE to the zone of a waiting pass with fit and write-back");
    wait_beat(2200);
    so_ready_manual = 1'b1;
    so_ready = 1'b0;
    expect_pass_done(stress1_done_packet, "PASS_DONE of stress pass 1");
    kernel_read(stress1_zone, set_x);
    send_packet(config_stress2_so_packet, "CONFIG_WRITE of SO_CTRL before stress pass 2");
    send_packet(config_stress2_fit_packet, "CONFIG_WRITE of FIT_CTRL before stress pass 2");
    start_pass(stress2_zone, 1'b1, 1'b1, VECTOR_STRESS2);
    status_read(CAPTURED | DECISIONS | WAITING | DRAINING, "STATUS with stress pass 2 waiting");
    kernel_read(stress2_zone, stress2_set);
    queue_packet(set_packet(make_header(OP_KERNEL_WRITE, 9, stress2_zone), set_y, 27'(random32())));
    queue_word(make_header(OP_STATUS_READ, 0, 0));
    wait_cycles(2000);
    if (command_words.size() == 0)
      fail("STATUS_READ taken while a KERNEL_WRITE to the zone of the waiting pass was held");

    say("drain 1 released");
    so_ready_manual = 1'b0;
    wait_drains(1, 1000);
    drain_end = drain_done_cycle;
    wait_command_sent(5000, "STATUS_READ behind the held KERNEL_WRITE");

    // Check the write waited for the write-back, which follows the 2,048-sample fit
    if (command_move_edge < drain_end + FIT_SAMPLES)
      fail($sformatf("held KERNEL_WRITE went ahead %0d cycles after drain 1, before the fit could end", command_move_edge - drain_end));
    zone_sets[stress2_zone] = set_y;
    expect_packet("STATUS after the held KERNEL_WRITE", status_packet(CAPTURED | DECISIONS | RUNNING | DRAINING), response_limit);
    expect_pass_done(stress2_done_packet, "PASS_DONE of stress pass 2");
    wait_drains(2, 400);

    say("the write follows the write-back");
    kernel_read(stress2_zone, set_y);
    kernel_read(other, zone_sets[other]);
    kernel_read(below, zone_sets[below]);
    config_read(SO_CTRL, so_ctrl_stress2);
    config_read(FIT_CTRL, fit_ctrl_stress2);
    status_read(CAPTURED | DECISIONS, "STATUS after stress pass 2");

    say("reset in the fit of a third pass");
    start_pass(stress1_zone, 1'b1, 1'b1, VECTOR_STRESS2);
    wait_until_cycle(command_header_edge + 1000);
    reset_now();
    kernel_read(stress1_zone, set_x);
    kernel_read(stress2_zone, set_y);
    config_read(SO_CTRL, SO_CTRL_RESET);
    config_read(FIT_CTRL, FIT_CTRL_RESET);
    refused(pass_header(stress1_zone, 1'b1, 1'b1), ERR_NO_CAPTURE, "PASS after a reset in the fit");
    expect_quiet(200, "after the reset in the fit");
  endtask

  // Hold the last beat of a drain, then release it at a chosen edge
  task automatic hold_last_beat();
    wait_beat(SO_BEATS - 1);
    so_ready_manual = 1'b1;
    so_ready = 1'b0;
  endtask

  task automatic release_last_beat(input longint edge_number, input string what);
    wait_until_cycle(edge_number - 1);
    so_ready = 1'b1;
    wait_drains(drains_done + 1, 10);
    so_ready_manual = 1'b0;
    if (drain_done_cycle != edge_number)
      fail($sformatf("%s: last beat taken at edge %0d, aimed at %0d", what, drain_done_cycle, edge_number));
  endtask

  // Command accesses to the kernel store against the pass's own
  task automatic run_kernel_order();
    int other;
    int fitted_zone;
    logic [251:0] other_set;
    logic [251:0] new_set;
    logic [319:0] write_packet;
    logic [319:0] done_packet;
    longint aim;
    begin_run(100000);
    other = (zone + 1) % 64;
    fitted_zone = (zone + 2) % 64;
    other_set = random_set();
    new_set = random_set();
    kernel_write_original();
    kernel_write(other, other_set);
    kernel_write(fitted_zone, packet_set(pass2_kernel_packet));
    capture_sector(0);

    // Detect with the fitted set, which gives the soft outputs of pass 2
    say($sformatf("pass on the fitted set with a KERNEL_READ of zone %0d straight after its header", other));
    start_pass(fitted_zone, 1'b0, 1'b0, VECTOR_PASS2);
    send_word(make_header(OP_KERNEL_READ, 0, other), "KERNEL_READ after the PASS header");
    expect_packet("KERNEL_DATA after the PASS header", kernel_data_packet(other, other_set), response_limit);

    say("pass 1 waits for the last beat of the pass on the fitted set");
    hold_last_beat();
    done_packet = '0;
    done_packet[31:0] = make_header(ST_PASS_DONE, 2, fitted_zone);
    expect_pass_done(done_packet, "PASS_DONE of the pass on the fitted set");
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    status_read(CAPTURED | DECISIONS | WAITING | DRAINING, "STATUS with pass 1 waiting");

    // Release the beat as the read is taken, so that both reach the store in one cycle
    say($sformatf("KERNEL_READ of zone %0d against the set read of pass 1", other));
    aim = cycle + 2;
    wait_until_cycle(aim - 1);
    queue_word(make_header(OP_KERNEL_READ, 0, other));
    release_last_beat(aim + SET_READ_EDGE, "set read of pass 1");
    wait_command_sent(response_limit, "KERNEL_READ against the set read");
    if (command_header_edge != aim)
      fail($sformatf("KERNEL_READ taken at edge %0d, aimed at %0d", command_header_edge, aim));
    expect_packet("KERNEL_DATA against the set read", kernel_data_packet(other, other_set), response_limit);

    say("pass 2 waits for the last beat of pass 1");
    hold_last_beat();
    expect_pass_done(pass1_done_packet, "PASS_DONE of pass 1");
    send_packet(config_pass2_so_packet, "CONFIG_WRITE of SO_CTRL before pass 2");
    send_packet(config_pass2_fit_packet, "CONFIG_WRITE of FIT_CTRL before pass 2");
    start_pass(zone, 1'b1, 1'b1, VECTOR_PASS2);

    // Send the write but its last word, then release the beat as that word is taken
    say($sformatf("KERNEL_WRITE of zone %0d against the set read of pass 2", other));
    write_packet = set_packet(make_header(OP_KERNEL_WRITE, 9, other), new_set, 27'(random32()));
    for (int w = 0; w < 9; w++)
      queue_word(write_packet[32*w +: 32]);
    wait_command_sent(response_limit, "KERNEL_WRITE before its last word");
    wait_cycles(4);
    aim = cycle + 2;
    wait_until_cycle(aim - 1);
    queue_word(write_packet[32*9 +: 32]);
    release_last_beat(aim + SET_READ_EDGE, "set read of pass 2");
    wait_command_sent(response_limit, "last word of the KERNEL_WRITE");
    if (command_move_edge != aim)
      fail($sformatf("last word of the KERNEL_WRITE taken at edge %0d, aimed at %0d", command_move_edge, aim));
    zone_sets[other] = new_set;

    // Offer a read at the write-back, a fixed time after the pass starts
    say($sformatf("KERNEL_READ of zone %0d against the write-back of pass 2", other));
    aim = drain_done_cycle + WRITE_BACK_EDGE;
    wait_until_cycle(aim - 1);
    send_word(make_header(OP_KERNEL_READ, 0, other), "KERNEL_READ against the write-back");
    if (command_header_edge != aim)
      fail($sformatf("KERNEL_READ taken at edge %0d, aimed at %0d", command_header_edge, aim));
    expect_packet("KERNEL_DATA against the write-back", kernel_data_packet(other, new_set), response_limit);
    wait_beat(8);

    say("both zones after a reset in pass 2");
    reset_now();
    send_word(make_header(OP_KERNEL_READ, 0, zone), "KERNEL_READ");
    expect_packet("KERNEL_DATA after write-back", pass2_kernel_packet, response_limit);
    kernel_read(other, new_set);
  endtask

  // Reset at each word of a command packet
  task automatic reset_in_command(input int opcode, input int word_index, input bit early, input int spare);
    logic [319:0] packet;
    logic [251:0] new_set;
    int length;
    bit header_lost;
    new_set = random_set();
    case (opcode)
      OP_CAPTURE: packet = one_word(make_header(OP_CAPTURE, 0, 0));
      OP_PASS: packet = one_word(pass_header(zone, 1'b0, 1'b0));
      OP_KERNEL_WRITE: packet = set_packet(make_header(OP_KERNEL_WRITE, 9, spare), new_set, 27'(random32()));
      OP_KERNEL_READ: packet = one_word(make_header(OP_KERNEL_READ, 0, spare));
      OP_CONFIG_WRITE: packet = two_words(make_header(OP_CONFIG_WRITE, 1, SO_CTRL), make_payload(32'h2A));
      OP_CONFIG_READ: packet = one_word(make_header(OP_CONFIG_READ, 0, FIT_CTRL));
      default: packet = one_word(make_header(OP_STATUS_READ, 0, 0));
    endcase
    length = packet_length(packet);

    for (int w = 0; w < word_index; w++)
      queue_word(packet[32*w +: 32]);
    wait_command_sent(400, "words before the reset");

    // Cut the packet, whose rest the controller still sends
    rst_n = 1'b0;
    if (!early)
      for (int w = word_index; w <= length; w++)
        queue_word(packet[32*w +: 32]);
    tick();
    header_lost = word_index > 0 || cmd_moved_in_reset;
    if (early)
      for (int w = word_index; w <= length; w++)
        queue_word(packet[32*w +: 32]);
    repeat (RESET_EDGES - 1) tick();
    rst_n = 1'b1;
    resets_applied++;

    queue_word(make_header(OP_STATUS_READ, 0, 0));
    wait_command_sent(400, "words after the reset");
    expect_reset_packet();
    if (!header_lost)
      case (opcode)
        OP_PASS: expect_error(ERR_NO_CAPTURE, OP_PASS, "PASS sent whole after the reset");
        OP_KERNEL_READ: expect_packet("KERNEL_DATA after the reset", kernel_data_packet(spare, zone_sets[spare]), response_limit);
        OP_CONFIG_READ: expect_packet("CONFIG_DATA after the reset", config_packet(FIT_CTRL, FIT_CTRL_RESET), response_limit);
        OP_STATUS_READ: expect_packet("STATUS after the reset", status_packet(0), response_limit);
        default: ;
      endcase
    expect_packet("STATUS after the cut command", status_packet(!header_lost && opcode == OP_CAPTURE ? CAPTURING : 0), response_limit);
    if (opcode == OP_KERNEL_WRITE) begin
      if (!header_lost)
        zone_sets[spare] = new_set;
      kernel_read(spare, zone_sets[spare]);
    end
    if (opcode == OP_CONFIG_WRITE)
      config_read(SO_CTRL, header_lost ? SO_CTRL_RESET : 32'h2A);
    expect_quiet(10, "after the cut command");
  endtask

  // Reset at each word of a status packet
  task automatic reset_in_status(input int kind, input int word_index, input bit ready_at_reset, input int spare);
    logic [319:0] expected;
    hold_status_link();
    case (kind)
      ST_RESET: begin
        expected = reset_packet();
        apply_reset(RESET_EDGES);
      end
      ST_ERROR: begin
        expected = error_packet(ERR_NO_CAPTURE, OP_PASS);
        queue_word(pass_header(zone, 1'b0, 1'b0));
      end
      ST_CONFIG_DATA: begin
        expected = config_packet(SO_CTRL, SO_CTRL_RESET);
        queue_word(make_header(OP_CONFIG_READ, 0, SO_CTRL));
      end
      ST_STATUS: begin
        expected = status_packet(0);
        queue_word(make_header(OP_STATUS_READ, 0, 0));
      end
      default: begin
        expected = kernel_data_packet(spare, zone_sets[spare]);
        queue_word(make_header(OP_KERNEL_READ, 0, spare));
      end
    endcase
    cut_status_packet(word_index, ready_at_reset, 400);
    queue_word(make_header(OP_STATUS_READ, 0, 0));
    if (ready_at_reset && word_index == payload_length(kind))
      expect_packet("status packet completed at the reset edge", expected, 10);
    expect_reset_packet();
    expect_packet("STATUS after the cut status packet", status_packet(0), response_limit);
    expect_quiet(10, "after the cut status packet");
  endtask

  function automatic int payload_length(input int kind);
    case (kind)
      ST_PASS_DONE: return 2;
      ST_KERNEL_DATA: return 9;
      ST_CONFIG_DATA, ST_STATUS: return 1;
      default: return 0;
    endcase
  endfunction

  task automatic run_reset_packet();
    int opcodes;
    int kinds [5];
    int kind_count;
    int ready_levels;
    int spare;
    int lengths [8];
    begin_run(20000);
    spare = (zone + 5) % 64;
    kernel_write_original();
    kernel_write(spare, random_set());
    kernel_read(zone, original_set);
    kernel_read(spare, zone_sets[spare]);

    say("reset at every word of every command packet");
    lengths[OP_CAPTURE] = 0;
    lengths[OP_PASS] = 0;
    lengths[OP_KERNEL_WRITE] = 9;
    lengths[OP_KERNEL_READ] = 0;
    lengths[OP_CONFIG_WRITE] = 1;
    lengths[OP_CONFIG_READ] = 0;
    lengths[OP_STATUS_READ] = 0;
    opcodes = OP_STATUS_READ;
    for (int opcode = OP_CAPTURE; opcode <= opcodes; opcode++)
      for (int word = 0; word <= lengths[opcode]; word++) begin
        reset_in_command(opcode, word, 1'b0, spare);
        reset_in_command(opcode, word, 1'b1, spare);
      end

    say("reset at every word of every status packet");
    kinds[0] = ST_RESET;
    kinds[1] = ST_ERROR;
    kinds[2] = ST_CONFIG_DATA;
    kinds[3] = ST_STATUS;
    kinds[4] = ST_KERNEL_DATA;
    kind_count = 5;
    ready_levels = 2;
    for (int ready = 0; ready < ready_levels; ready++)
      for (int k = 0; k < kind_count; k++)
        for (int word = 0; word <= payload_length(kinds[k]); word++)
          reset_in_status(kinds[k], word, ready[0], spare);

    say("reset at CAPTURE_DONE");
    hold_status_link();
    start_capture(0);
    cut_status_packet(0, 1'b1, SAMPLE_BEATS + 400);
    expect_packet("CAPTURE_DONE completed at the reset edge", capture_done_packet(), 10);
    expect_reset_packet();
    status_read(0, "STATUS after the cut CAPTURE_DONE");
    kernel_read(zone, original_set);
  endtask

  // Resets in the middle of traffic
  task automatic reset_now();
    apply_reset(RESET_EDGES);
    queue_word(make_header(OP_STATUS_READ, 0, 0));
    expect_reset_packet();
    expect_packet("STATUS after the reset", status_packet(0), response_limit);
  endtask

  task automatic run_reset_traffic();
    int passes;
    int beat;
    begin_run(90000);
    kernel_write_original();
    kernel_read(zone, original_set);

    say("reset in the middle of a capture");
    start_capture(0);
    while (samples_next < 3000)
      tick();
    reset_now();
    wait_cycles(300);
    samples_mode = SAMPLES_QUIET;
    status_read(0, "STATUS after samples with no capture armed");
    refused(pass_header(zone, 1'b0, 1'b0), ERR_NO_CAPTURE, "PASS after a reset in the capture");
    kernel_read(zone, original_set);

    say("reset in the detector at a taken so_ beat");
    capture_sector(0);
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    while (!(so_active && so_index >= 300 && so_valid === 1'b1))
      tick();
    beat = so_index;
    rst_n = 1'b0;
    so_ready_manual = 1'b1;
    so_ready = 1'b1;
    tick();
    if (so_index != beat + 1)
      fail("the so_ beat offered at the first reset edge did not move");
    so_ready_manual = 1'b0;
    repeat (RESET_EDGES - 1) tick();
    rst_n = 1'b1;
    resets_applied++;
    queue_word(make_header(OP_STATUS_READ, 0, 0));
    expect_reset_packet();
    expect_packet("STATUS after the reset in the detector", status_packet(0), response_limit);
    expect_quiet(500, "after the reset in the detector");

    say("full pass after the resets, reset at PASS_DONE word 2");
    passes = drains_done;
    capture_sector(0);
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    wait_beat(1000);
    cut_pass_done(passes + 1, 2, 1'b1);
    expect_packet("PASS_DONE completed at the reset edge", pass1_done_packet, 10);
    expect_reset_packet();
    status_read(0, "STATUS after the last reset");
    kernel_read(zone, original_set);
  endtask

  // Cut PASS_DONE with a reset at one of its words, after the drain or with it stalled
  task automatic cut_pass_done(input int drains, input int word_index, input bit ready_at_reset);
    int moved_before;
    hold_status_link();
    while (!status_header_offered)
      tick();
    moved_before = status_words_moved;
    while (status_words_moved - moved_before < word_index) begin
      sts_ready = sts_valid;
      tick();
    end
    sts_ready = 1'b0;
    if (!so_ready_manual)
      wait_drains(drains, 2000);
    while (sts_valid !== 1'b1)
      tick();
    rst_n = 1'b0;
    sts_ready = ready_at_reset;
    repeat (RESET_EDGES) tick();
    rst_n = 1'b1;
    resets_applied++;
    sts_ready_manual = 1'b0;
    so_ready_manual = 1'b0;
  endtask

  // Minimum-length resets from random states
  task automatic run_reset_min();
    logic [319:0] packets [$];
    logic [319:0] responses [$];
    logic [319:0] delivered [$];
    logic [319:0] packet;
    logic [319:0] response;
    int fit_value;
    int so_value;
    int fit_after;
    int so_after;
    int words_before;
    int moved;
    int position;
    int size;
    int keep;
    bit lost_at_reset;
    int flags;
    int zone_a;
    int zone_b;
    bit in_flight;
    bit header_lost;
    int choice;
    int rounds;
    begin_run(40000);
    zone_a = (zone + 3) % 64;
    zone_b = (zone + 4) % 64;
    kernel_write(zone_a, random_set());
    kernel_write(zone_b, random_set());
    kernel_read(zone_a, zone_sets[zone_a]);
    kernel_read(zone_b, zone_sets[zone_b]);

    fit_value = FIT_CTRL_RESET;
    so_value = SO_CTRL_RESET;
    rounds = 16;
    for (int round = 0; round < rounds; round++) begin
      say($sformatf("round %0d", round));
      sts_ready_percent = random_range(20, 100);
      command_gap_percent = 0;
      flags = 0;

      // Build a random state
      choice = random_range(0, 3);
      if (choice == 1) begin
        start_capture(random_range(0, 50));
        flags = CAPTURING;
      end
      if (choice == 2) begin
        fit_value = random_range(0, 7);
        config_write(FIT_CTRL, fit_value);
      end
      packets.delete();
      responses.delete();
      repeat (random_range(0, 4)) begin
        case (random_range(0, 4))
          0: begin
            packet = one_word(make_header(OP_STATUS_READ, 0, 0));
            response = status_packet(flags);
          end
          1: begin
            packet = one_word(make_header(OP_CONFIG_READ, 0, FIT_CTRL));
            response = config_packet(FIT_CTRL, fit_value);
          end
          2: begin
            packet = one_word(make_header(OP_KERNEL_READ, 0, zone_a));
            response = kernel_data_packet(zone_a, zone_sets[zone_a]);
          end
          3: begin
            so_value = random_range(0, 63);
            packet = two_words(make_header(OP_CONFIG_WRITE, 1, SO_CTRL), make_payload(32'(so_value)));
            response = '0;
          end
          default: begin
            packet = one_word(make_header(OP_CONFIG_READ, 0, SO_CTRL));
            response = config_packet(SO_CTRL, so_value);
          end
        endcase
        packets.push_back(packet);
        responses.push_back(response);
        queue_packet(packet);
      end
      words_before = 0;
      for (int i = 0; i < packets.size(); i++)
        words_before += packet_length(packets[i]) + 1;
      wait_cycles(random_range(0, 30));

      // Reset for exactly the minimum length
      rst_n = 1'b0;
      tick();
      lost_at_reset = cmd_moved_in_reset;
      moved = words_before - command_words.size();

      // Keep only the rest of the packet in flight
      in_flight = 1'b0;
      header_lost = 1'b0;
      keep = 0;
      position = 0;
      delivered.delete();
      for (int i = 0; i < packets.size(); i++) begin
        size = packet_length(packets[i]) + 1;
        if (position + size <= moved - int'(lost_at_reset)) begin
          if (responses[i] != '0)
            delivered.push_back(responses[i]);
        end else if (!in_flight && position <= moved && moved < position + size) begin
          in_flight = 1'b1;
          header_lost = moved > position;
          packet = packets[i];
          response = responses[i];
          keep = position + size - moved;
        end
        position += size;
      end
      while (command_words.size() > keep)
        void'(command_words.pop_back());
      repeat (RESET_EDGES - 1) tick();
      rst_n = 1'b1;
      resets_applied++;
      samples_mode = SAMPLES_QUIET;
      queue_word(make_header(OP_STATUS_READ, 0, 0));

      // Judge the packets delivered before the reset
      while (packet_queue.size() != 0 && packet_queue[0][31:0] != make_header(ST_RESET, 0, 0)) begin
        if (delivered.size() == 0)
          fail("status packet before RESET with no command to answer");
        expect_packet("response delivered before the reset", delivered.pop_front(), 1);
      end
      expect_reset_packet();

      // Judge the packet in flight and the access after the reset
      fit_after = FIT_CTRL_RESET;
      so_after = SO_CTRL_RESET;
      if (in_flight && !header_lost) begin
        if (packet[23:20] == 4'(OP_CONFIG_WRITE))
          so_after = int'(packet[62:32]);
        else if (packet[23:20] == 4'(OP_STATUS_READ))
          expect_packet("STATUS sent whole after the reset", status_packet(0), response_limit);
        else if (packet[23:20] == 4'(OP_KERNEL_READ))
          expect_packet("KERNEL_DATA sent whole after the reset", response, response_limit);
        else if (packet[8:1] == 8'(FIT_CTRL))
          expect_packet("CONFIG_DATA sent whole after the reset", config_packet(FIT_CTRL, FIT_CTRL_RESET), response_limit);
        else
          expect_packet("CONFIG_DATA sent whole after the reset", config_packet(SO_CTRL, SO_CTRL_RESET), response_limit);
      end
      wait_command_sent(400, "access after the reset");
      expect_packet("STATUS after the minimum reset", status_packet(0), response_limit);
      config_read(FIT_CTRL, fit_after);
      config_read(SO_CTRL, so_after);
      kernel_read(zone_b, zone_sets[zone_b]);
      fit_value = fit_after;
      so_value = so_after;
    end

    say("capture after the resets");
    sts_ready_percent = 100;
    capture_sector(0);
    status_read(CAPTURED, "STATUS after the capture");
  endtask

  // Order and merge of status packets queued behind a stalled link
  task automatic capture_while_held();
    samples_gap_percent = 0;
    samples_start_on_capture = 1'b1;
    send_word(make_header(OP_CAPTURE, 0, 0), "CAPTURE");
    if (samples_start_on_capture)
      fail("capture header not seen by the sample source");
    while (samples_mode == SAMPLES_SECTOR)
      tick();

    // Let CAPTURE_DONE be queued before the next step
    wait_cycles(4);
  endtask

  task automatic expect_standing(input string what, input logic [31:0] header, input int limit);
    int waited;
    waited = 0;
    while (!status_header_offered) begin
      if (waited == limit)
        fail($sformatf("%s not offered on sts_ within %0d cycles", what, limit));
      tick();
      waited++;
    end
    if (sts_valid !== 1'b1 || sts_data !== header)
      fail($sformatf("sts_ offers %08h where %s %08h should stand", sts_data, what, header));
  endtask

  task automatic reset_behind_stall();
    hold_status_link();
    apply_reset(RESET_EDGES);
    expect_standing("RESET", make_header(ST_RESET, 0, 0), 100);
  endtask

  task automatic release_status_link(input int cycles);
    wait_cycles(cycles);
    sts_ready_manual = 1'b0;
  endtask

  // RESET stands while CAPTURE_DONE, PASS_DONE and STATUS are queued behind it
  task automatic queued_behind_reset(input bit read_during_pass);
    longint header_edge;
    int drains;
    int flags;
    int moved;
    reset_behind_stall();
    moved = status_words_moved;
    kernel_write_original();
    capture_while_held();
    drains = drains_done;
    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
    header_edge = command_header_edge;

    if (read_during_pass) begin
      wait_until_cycle(header_edge + 8000);
      say("STATUS_READ while the pass detects");
      send_word(make_header(OP_STATUS_READ, 0, 0), "STATUS_READ during the pass");
      flags = CAPTURED | RUNNING | DRAINING;
    end

    // Wait past the longest pass, so that PASS_DONE is queued
    wait_drains(drains + 1, PASS_LIMIT + 400);
    wait_until_cycle(header_edge + PASS_LIMIT);
    if (!read_during_pass) begin
      say("STATUS_READ after the pass");
      send_word(make_header(OP_STATUS_READ, 0, 0), "STATUS_READ after the pass");
      flags = CAPTURED | DECISIONS;
    end
    if (status_words_moved != moved || sts_data !== make_header(ST_RESET, 0, 0))
      fail("RESET did not stand on sts_ through the capture and the pass");

    say("status link released");
    release_status_link(200);
    expect_packet("packet 1 of RESET, STATUS, PASS_DONE, CAPTURE_DONE", reset_packet(), 100);
    expect_packet("packet 2 of RESET, STATUS, PASS_DONE, CAPTURE_DONE", status_packet(flags), response_limit);
    expect_packet("packet 3 of RESET, STATUS, PASS_DONE, CAPTURE_DONE", pass1_done_packet, response_limit);
    expect_packet("packet 4 of RESET, STATUS, PASS_DONE, CAPTURE_DONE", capture_done_packet(), response_limit);
    expect_quiet(100, "after the four queued packets");
    say("RESET, STATUS, PASS_DONE and CAPTURE_DONE in order");
    status_read(CAPTURED | DECISIONS, "STATUS after the queued packets");
  endtask

  task automatic run_status_order();
    int moved;
    begin_run(160000);

    say("STATUS_READ taken after the pass, all behind RESET");
    queued_behind_reset(1'b0);
    say("STATUS_READ taken during the pass, all behind RESET");
    queued_behind_reset(1'b1);

    say("two captures behind RESET");
    reset_behind_stall();
    moved = status_words_moved;
    capture_while_held();
    capture_while_held();
    if (status_words_moved != moved || sts_data !== make_header(ST_RESET, 0, 0))
      fail("RESET did not stand on sts_ through the two captures");
    release_status_link(50);
    expect_reset_packet();
    expect_packet("CAPTURE_DONE of two captures queued together", capture_done_packet(), response_limit);
    expect_quiet(300, "second CAPTURE_DONE where two queued captures merge");
    say("one CAPTURE_DONE for both captures");
    status_read(CAPTURED, "STATUS after two captures");

    say("second capture behind a CAPTURE_DONE that stands on sts_");
    hold_status_link();
    capture_while_held();
    expect_standing("CAPTURE_DONE", make_header(ST_CAPTURE_DONE, 0, 0), 100);
    capture_while_held();
    release_status_link(50);
    expect_packet("CAPTURE_DONE that stood on sts_", capture_done_packet(), 100);
    expect_packet("CAPTURE_DONE of the capture behind it", capture_done_packet(), response_limit);
    expect_quiet(100, "after the two CAPTURE_DONE");
    say("one CAPTURE_DONE for each capture");
    status_read(CAPTURED, "STATUS after the last capture");
  endtask


  // Select and start the run
  initial begin
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    so_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    sts_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    watchdog = 1000;
    failed = 1'b0;
    reset_seen = 1'b0;
    edges_since_reset = 0;
    resets_applied = 0;
    command_words.delete();
    command_gap_percent = 0;
    cmd_moved = 1'b0;
    command_headers_taken = 0;
    command_wait_armed = 1'b0;
    status_in_packet = 1'b0;
    status_reset_due = 1'b0;
    status_header_offered = 1'b0;
    status_words_moved = 0;
    packet_queue.delete();
    packet_cycle_queue.delete();
    so_plan.delete();
    so_active = 1'b0;
    so_index = 0;
    drains_done = 0;
    samples_mode = SAMPLES_QUIET;
    samples_stress = 1'b0;
    samples_after = SAMPLES_QUIET;
    samples_next = 0;
    samples_gap_percent = 0;
    samples_start_on_capture = 1'b0;
    so_ready_manual = 1'b0;
    so_ready_percent = 100;
    so_long_stall_per_10k = 0;
    so_stall_until = 0;
    sts_ready_manual = 1'b0;
    sts_ready_percent = 100;
    sts_long_stall_per_10k = 0;
    sts_stall_until = 0;
    response_limit = 400;
    expect_armed = 1'b0;
    quiet_armed = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    say($sformatf("seed %0d, clock period %0.3f ns", seed, period_ns));
    load_vectors();

    case (test_name)
      "workload": selected = 1;
      "backpressure": selected = 2;
      "commands": selected = 3;
      "errors": selected = 4;
      "capture": selected = 5;
      "kernel": selected = 6;
      "reset_packet": selected = 7;
      "reset_traffic": selected = 8;
      "reset_min": selected = 9;
      "kernel_order": selected = 10;
      "status_order": selected = 11;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // One process for each run
  // Each run has its own process because Verilator compiles one process that
  // holds every run far more slowly.
  initial begin
    wait (selected == 1);
    run_workload();
    finish_run();
  end

  initial begin
    wait (selected == 2);
    run_backpressure();
    finish_run();
  end

  initial begin
    wait (selected == 3);
    run_commands();
    finish_run();
  end

  initial begin
    wait (selected == 4);
    run_errors();
    finish_run();
  end

  initial begin
    wait (selected == 5);
    run_capture();
    finish_run();
  end

  initial begin
    wait (selected == 6);
    run_kernel();
    finish_run();
  end

  initial begin
    wait (selected == 7);
    run_reset_packet();
    finish_run();
  end

  initial begin
    wait (selected == 8);
    run_reset_traffic();
    finish_run();
  end

  initial begin
    wait (selected == 9);
    run_reset_min();
    finish_run();
  end

  initial begin
    wait (selected == 10);
    run_kernel_order();
    finish_run();
  end

  initial begin
    wait (selected == 11);
    run_status_order();
    finish_run();
  end

endmodule
