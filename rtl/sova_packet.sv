// Packet interface

module sova_packet (
  input  logic         clk,
  input  logic         reset,

  input  logic         command_valid,
  input  logic [31:0]  command_word,
  output logic         command_ready_next,

  input  logic         status_space,
  input  logic         header_space,
  input  logic         response_on_link,
  output logic         status_valid,
  output logic         status_response,
  output logic [31:0]  status_word,

  output logic         capture_request,
  input  logic         capture_busy,
  output logic         pass_request,
  output logic [5:0]   pass_zone,
  output logic         pass_fit,
  output logic         pass_writeback,
  input  logic [3:0]   pass_error,

  input  logic         kernel_locked,
  input  logic [5:0]   locked_zone,
  output logic         kernel_request,
  output logic         kernel_write,
  output logic [5:0]   kernel_zone,
  output logic [251:0] kernel_set,
  input  logic         kernel_grant,
  input  logic         kernel_read_valid,
  input  logic [251:0] kernel_read_set,

  output logic [2:0]   mu_shift,
  output logic         so_ctrl_write,
  output logic [5:0]   so_ctrl_data,
  input  logic [5:0]   so_ctrl,

  input  logic [6:0]   flags,
  input  logic         capture_done,
  input  logic         pass_done,
  input  logic [5:0]   done_zone,
  input  logic         done_fit,
  input  logic [33:0]  done_power,
  output logic         pass_done_free
);

  localparam logic [6:0] MARKER = 7'h5A;

  localparam logic [3:0] OP_CAPTURE = 4'd1;
  localparam logic [3:0] OP_PASS = 4'd2;
  localparam logic [3:0] OP_KERNEL_WRITE = 4'd3;
  localparam logic [3:0] OP_KERNEL_READ = 4'd4;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'd5;
  localparam logic [3:0] OP_CONFIG_READ = 4'd6;
  localparam logic [3:0] OP_STATUS_READ = 4'd7;

  localparam logic [3:0] TYPE_RESET = 4'd0;
  localparam logic [3:0] TYPE_CAPTURE_DONE = 4'd1;
  localparam logic [3:0] TYPE_PASS_DONE = 4'd2;
  localparam logic [3:0] TYPE_KERNEL_DATA = 4'd3;
  localparam logic [3:0] TYPE_CONFIG_DATA = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;
  localparam logic [3:0] TYPE_ERROR = 4'd15;

  localparam logic [3:0] ERROR_BAD_COMMAND = 4'd4;
  localparam logic [3:0] ERROR_BAD_HEADER = 4'd5;
  localparam logic [3:0] ERROR_TRUNCATED = 4'd6;
  localparam logic [3:0] ERROR_BUSY = 4'd1;

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_PAYLOAD,
    PARSE_EXECUTE,
    PARSE_KERNEL,
    PARSE_RESPOND
  } parse_state_t;

  typedef enum logic [1:0] {
    SEND_RESET,
    SEND_RESPONSE,
    SEND_PASS_DONE,
    SEND_CAPTURE_DONE
  } send_kind_t;

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [3:0] length,
                                         input logic [7:0] fields);
    logic [31:0] word;
    word = {1'b1, MARKER, kind, length, 7'b0000000, fields, 1'b0};
    word[0] = ^word;
    return word;
  endfunction

  function automatic logic [3:0] command_length(input logic [3:0] opcode);
    case (opcode)
      OP_KERNEL_WRITE: command_length = 4'd9;
      OP_CONFIG_WRITE: command_length = 4'd1;
      default: command_length = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] status_length(input logic [3:0] kind);
    case (kind)
      TYPE_PASS_DONE: status_length = 4'd2;
      TYPE_KERNEL_DATA: status_length = 4'd9;
      TYPE_CONFIG_DATA: status_length = 4'd1;
      TYPE_STATUS: status_length = 4'd1;
      default: status_length = 4'd0;
    endcase
  endfunction

  parse_state_t parse_state;
  parse_state_t parse_next;

  logic         word_header;
  logic         word_good;
  logic [3:0]   word_opcode;
  logic [3:0]   word_length;
  logic         word_known;
  logic         word_payload;

  logic [3:0]   opcode;
  logic [7:0]   fields;
  logic [3:0]   length;
  logic         bad_command;
  logic [3:0]   payload_count;
  logic [251:0] set_buffer;
  logic [3:0]   respond_type;
  logic [3:0]   respond_code;
  logic [3:0]   respond_opcode;
  logic         register_known;

  logic         response_valid;
  logic         response_load;
  logic         response_truncated;
  logic         response_bad_header;
  logic         response_clear;
  logic [3:0]   response_type;
  logic [7:0]   response_fields;
  logic [30:0]  response_data;

  logic         reset_pending;
  logic         capture_pending;
  logic         pass_pending;
  logic [5:0]   pass_done_zone;
  logic         pass_done_fit;
  logic [33:0]  pass_done_power;

  logic         sending;
  send_kind_t   send_kind;
  logic [3:0]   send_index;
  logic [3:0]   send_length;
  logic         send_end;
  logic [278:0] set_words;

  // Decode the word in the port register
  assign word_header = command_word[31];
  assign word_good = command_word[31] & (command_word[30:24] == MARKER) & ~(^command_word);
  assign word_opcode = command_word[23:20];
  assign word_length = command_word[19:16];
  assign word_known = (word_opcode >= OP_CAPTURE) & (word_opcode <= OP_STATUS_READ)
                    & (word_length == command_length(word_opcode));
  assign word_payload = command_valid & ~word_header;

  assign register_known = fields[5:1] == 5'd0;

  // Parser next state
  always_comb begin
    parse_next = parse_state;
    capture_request = 1'b0;
    pass_request = 1'b0;
    kernel_request = 1'b0;
    case (parse_state)
      PARSE_IDLE, PARSE_PAYLOAD: begin
        if (command_valid && word_header) begin
          if (!word_good && parse_state == PARSE_PAYLOAD) begin
            parse_next = PARSE_RESPOND;
          end else if (!word_good) begin
            parse_next = PARSE_IDLE;
          end else if (word_length != 4'd0) begin
            parse_next = PARSE_PAYLOAD;
          end else if (word_known) begin
            parse_next = PARSE_EXECUTE;
          end else begin
            parse_next = PARSE_RESPOND;
          end
        end else if (word_payload && parse_state == PARSE_PAYLOAD && payload_count + 4'd1 == length) begin
          if (bad_command) begin
            parse_next = PARSE_RESPOND;
          end else begin
            parse_next = PARSE_EXECUTE;
          end
        end
      end
      PARSE_EXECUTE: begin
        case (opcode)
          OP_CAPTURE: begin
            capture_request = 1'b1;
            if (capture_busy) begin
              parse_next = PARSE_RESPOND;
            end else begin
              parse_next = PARSE_IDLE;
            end
          end
          OP_PASS: begin
            pass_request = 1'b1;
            if (pass_error != 4'd0) begin
              parse_next = PARSE_RESPOND;
            end else begin
              parse_next = PARSE_IDLE;
            end
          end
          OP_KERNEL_WRITE: begin
            kernel_request = ~(kernel_locked & (locked_zone == fields[5:0]));
            if (kernel_grant) begin
              parse_next = PARSE_IDLE;
            end
          end
          OP_KERNEL_READ: begin
            kernel_request = 1'b1;
            if (kernel_grant) begin
              parse_next = PARSE_KERNEL;
            end
          end
          OP_CONFIG_WRITE: begin
            if (register_known) begin
              parse_next = PARSE_IDLE;
            end else begin
              parse_next = PARSE_RESPOND;
            end
          end
          default: begin
            parse_next = PARSE_RESPOND;
          end
        endcase
      end
      PARSE_KERNEL: begin
        if (kernel_read_valid) begin
          parse_next = PARSE_RESPOND;
        end
      end
      default: begin
        if (!response_valid) begin
          parse_next = PARSE_IDLE;
        end
      end
    endcase
  end

  assign kernel_write = opcode == OP_KERNEL_WRITE;
  assign kernel_zone = fields[5:0];
  assign kernel_set = set_buffer;
  assign pass_zone = fields[5:0];
  assign pass_fit = fields[6];
  assign pass_writeback = fields[7];

  // Take the next word only when it can be handled at once and no response is queued or on the link
  assign command_ready_next = ~reset
                            & ((parse_next == PARSE_IDLE) | (parse_next == PARSE_PAYLOAD))
                            & ~response_valid
                            & ~response_load
                            & ~response_on_link;

  // Parser registers
  always_ff @(posedge clk) begin
    if (reset) begin
      parse_state <= PARSE_IDLE;
      opcode <= '0;
      fields <= '0;
      length <= '0;
      bad_command <= 1'b0;
      payload_count <= '0;
      set_buffer <= '0;
      respond_type <= '0;
      respond_code <= '0;
      respond_opcode <= '0;
      mu_shift <= 3'd2;
    end else begin
      parse_state <= parse_next;

      // Latch a header
      if ((parse_state == PARSE_IDLE || parse_state == PARSE_PAYLOAD) && command_valid && word_header) begin
        if (word_good) begin
          opcode <= word_opcode;
          fields <= command_word[8:1];
          length <= word_length;
          bad_command <= ~word_known;
          payload_count <= '0;
          respond_type <= TYPE_ERROR;
          respond_code <= ERROR_BAD_COMMAND;
          respond_opcode <= word_opcode;
        end else begin
          respond_type <= TYPE_ERROR;
          respond_code <= ERROR_BAD_HEADER;
          respond_opcode <= '0;
        end
      end

      // Store a payload word
      if (parse_state == PARSE_PAYLOAD && word_payload) begin
        payload_count <= payload_count + 4'd1;
        for (int bit_index = 0; bit_index < 252; bit_index++) begin
          if (payload_count == 4'(bit_index / 31)) begin
            set_buffer[bit_index] <= command_word[bit_index % 31];
          end
        end
      end

      // Carry out the command
      if (parse_state == PARSE_EXECUTE) begin
        case (opcode)
          OP_CAPTURE: begin
            respond_code <= ERROR_BUSY;
          end
          OP_PASS: begin
            respond_code <= pass_error;
          end
          OP_CONFIG_WRITE: begin
            if (fields[5:0] == 6'd0) begin
              mu_shift <= set_buffer[2:0];
            end
          end
          OP_CONFIG_READ: begin
            if (register_known) begin
              respond_type <= TYPE_CONFIG_DATA;
            end
          end
          OP_STATUS_READ: begin
            respond_type <= TYPE_STATUS;
          end
          default: begin
          end
        endcase
      end

      // Keep the set that was read
      if (parse_state == PARSE_KERNEL && kernel_read_valid) begin
        set_buffer <= kernel_read_set;
        respond_type <= TYPE_KERNEL_DATA;
      end
    end
  end

  assign so_ctrl_write = (parse_state == PARSE_EXECUTE) & (opcode == OP_CONFIG_WRITE) & (fields[5:0] == 6'd1);
  assign so_ctrl_data = set_buffer[5:0];

  // Fill the response slot
  assign response_truncated = (parse_state == PARSE_PAYLOAD) & command_valid & word_header;
  assign response_bad_header = (parse_state == PARSE_IDLE) & command_valid & word_header & ~word_good;
  assign response_clear = sending & (send_kind == SEND_RESPONSE) & send_end;
  assign response_load = response_truncated | response_bad_header
                       | ((parse_state == PARSE_RESPOND) & ~response_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_type <= '0;
      response_fields <= '0;
      response_data <= '0;
    end else if (response_load) begin
      response_valid <= 1'b1;
      response_data <= '0;
      if (response_truncated) begin
        response_type <= TYPE_ERROR;
        response_fields <= {opcode, ERROR_TRUNCATED};
      end else if (response_bad_header) begin
        response_type <= TYPE_ERROR;
        response_fields <= {4'd0, ERROR_BAD_HEADER};
      end else begin
        response_type <= respond_type;
        case (respond_type)
          TYPE_ERROR: begin
            response_fields <= {respond_opcode, respond_code};
          end
          TYPE_CONFIG_DATA: begin
            response_fields <= {2'b00, fields[5:0]};
            response_data <= (fields[0] ? {25'd0, so_ctrl} : {28'd0, mu_shift});
          end
          TYPE_STATUS: begin
            response_fields <= '0;
            response_data <= {24'd0, flags};
          end
          default: begin
            response_fields <= {2'b00, fields[5:0]};
          end
        endcase
      end
    end else if (response_clear) begin
      response_valid <= 1'b0;
    end
  end

  // Event slots
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_pending <= 1'b1;
      capture_pending <= 1'b0;
      pass_pending <= 1'b0;
      pass_done_zone <= '0;
      pass_done_fit <= 1'b0;
      pass_done_power <= '0;
    end else begin
      if (sending && send_end && send_kind == SEND_RESET) begin
        reset_pending <= 1'b0;
      end
      if (capture_done) begin
        capture_pending <= 1'b1;
      end else if (sending && send_end && send_kind == SEND_CAPTURE_DONE) begin
        capture_pending <= 1'b0;
      end
      if (pass_done) begin
        pass_pending <= 1'b1;
        pass_done_zone <= done_zone;
        pass_done_fit <= done_fit;
        pass_done_power <= done_power;
      end else if (sending && send_end && send_kind == SEND_PASS_DONE) begin
        pass_pending <= 1'b0;
      end
    end
  end

  assign pass_done_free = ~pass_pending;

  // Pick the next packet, highest priority first
  // A packet stays queued until its header goes onto sts_, so the pick is made
  // again each cycle while the header waits. A later packet of higher priority
  // then overtakes it, and a second CAPTURE_DONE merges with a waiting one.
  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      send_kind <= SEND_RESET;
      send_index <= '0;
      send_length <= '0;
    end else if (!sending || (send_index == 4'd0 && !status_valid)) begin
      send_index <= '0;
      if (reset_pending) begin
        sending <= 1'b1;
        send_kind <= SEND_RESET;
        send_length <= 4'd0;
      end else if (response_valid) begin
        sending <= 1'b1;
        send_kind <= SEND_RESPONSE;
        send_length <= status_length(response_type);
      end else if (pass_pending) begin
        sending <= 1'b1;
        send_kind <= SEND_PASS_DONE;
        send_length <= 4'd2;
      end else if (capture_pending) begin
        sending <= 1'b1;
        send_kind <= SEND_CAPTURE_DONE;
        send_length <= 4'd0;
      end
    end else if (status_valid) begin
      send_index <= send_index + 4'd1;
      if (send_end) begin
        sending <= 1'b0;
      end
    end
  end

  assign send_end = status_valid & (send_index == send_length);
  assign status_valid = sending & ((send_index == 4'd0) ? header_space : status_space);
  assign status_response = send_kind == SEND_RESPONSE;

  // Form the status word
  assign set_words = {27'd0, set_buffer};

  always_comb begin
    status_word = '0;
    case (send_kind)
      SEND_RESET: begin
        status_word = header(TYPE_RESET, 4'd0, 8'd0);
      end
      SEND_RESPONSE: begin
        if (send_index == 4'd0) begin
          status_word = header(response_type, send_length, response_fields);
        end else if (response_type == TYPE_KERNEL_DATA) begin
          status_word = {1'b0, set_words[31*(send_index-4'd1) +: 31]};
        end else begin
          status_word = {1'b0, response_data};
        end
      end
      SEND_PASS_DONE: begin
        if (send_index == 4'd0) begin
          status_word = header(TYPE_PASS_DONE, 4'd2, {1'b0, pass_done_fit, pass_done_zone});
        end else if (send_index == 4'd1) begin
          status_word = {1'b0, pass_done_power[30:0]};
        end else begin
          status_word = {29'd0, pass_done_power[33:31]};
        end
      end
      default: begin
        status_word = header(TYPE_CAPTURE_DONE, 4'd0, 8'd0);
      end
    endcase
  end

endmodule
