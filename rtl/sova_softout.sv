// Soft-output store

module sova_softout (
  input  logic        clk,
  input  logic        reset,

  input  logic        soft_valid,
  input  logic [3:0]  soft_value,
  input  logic        soft_last,
  input  logic        pass_start,
  output logic        written_last,

  input  logic        beat_space,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [63:0] beat_data,

  input  logic        decision_start,
  output logic        fit_decision,

  input  logic        config_write,
  input  logic [5:0]  config_data,
  input  logic        config_copy,
  output logic [5:0]  so_ctrl,
  output logic [3:0]  rel_shift
);

  localparam int MACROS = 5;
  localparam logic [10:0] LAST_WORD = 11'd1151;
  localparam logic [5:0] LAST_DECISION_WORD = 6'd63;
  localparam int BUFFER_WORDS = 3;

  logic [4:0]        pack_lane;
  logic [127:0]      pack_word;
  logic              write_pending;
  logic              write_final;
  logic [10:0]       write_word;

  logic [10:0]       drain_word;
  logic              drain_request;
  logic [2:0]        drain_return;
  logic [2:0][2:0]   drain_macro;
  logic [1:0]        in_flight;
  logic [BUFFER_WORDS-1:0][127:0] buffer_data;
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_head;
  logic [1:0]        buffer_tail;
  logic              buffer_pop;
  logic              beat_high;
  logic [127:0]      head_word;
  logic [10:0]       beat_word;

  logic              deciding;
  logic [4:0]        decision_phase;
  logic [5:0]        decision_word;
  logic              decision_request;
  logic [2:0]        decision_return;
  logic [31:0]       decision_bits;
  logic              decision_emitting;
  logic [4:0]        decision_lane;

  logic [MACROS-1:0][127:0] macro_data;

  // Pack 32 soft outputs a word
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_lane <= '0;
      pack_word <= '0;
      write_pending <= 1'b0;
      write_final <= 1'b0;
      write_word <= '0;
    end else if (pass_start) begin
      pack_lane <= '0;
      write_pending <= 1'b0;
      write_final <= 1'b0;
      write_word <= '0;
    end else begin
      write_pending <= soft_valid & (&pack_lane);
      write_final <= soft_valid & soft_last;
      if (soft_valid) begin
        for (int lane = 0; lane < 32; lane++) begin
          if (pack_lane == 5'(lane)) begin
            pack_word[4*lane +: 4] <= soft_value;
          end
        end
        pack_lane <= pack_lane + 5'd1;
      end
      if (write_pending) begin
        write_word <= write_word + 11'd1;
      end
    end
  end

  assign written_last = write_pending & write_final;

  // Count the reads in flight
  assign in_flight = 2'(drain_return[0]) + 2'(drain_return[1]) + 2'(drain_return[2]);

  // The detector's write goes first; the drain reads one cycle later
  assign drain_request = (drain_word != write_word)
                       & ({1'b0, buffer_count} + {1'b0, in_flight} < 3'(BUFFER_WORDS))
                       & ~(write_pending & (write_word[10:8] == drain_word[10:8]));

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      drain_word <= '0;
      drain_return <= '0;
      drain_macro <= '0;
    end else begin
      drain_return <= {drain_return[1:0], drain_request};
      drain_macro <= {drain_macro[1:0], drain_word[10:8]};
      if (drain_request) begin
        drain_word <= drain_word + 11'd1;
      end
    end
  end

  // Buffer the words read, two beats each
  assign buffer_pop = beat_valid & beat_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_data <= '0;
    end else if (drain_return[2]) begin
      for (int slot = 0; slot < BUFFER_WORDS; slot++) begin
        if (buffer_tail == 2'(slot)) begin
          buffer_data[slot] <= macro_data[drain_macro[2]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      buffer_count <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      beat_high <= 1'b0;
      beat_word <= '0;
    end else begin
      if (drain_return[2]) begin
        buffer_tail <= (buffer_tail == 2'(BUFFER_WORDS - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 2'(BUFFER_WORDS - 1)) ? 2'd0 : buffer_head + 2'd1;
        beat_word <= beat_word + 11'd1;
      end
      buffer_count <= buffer_count + 2'(drain_return[2]) - 2'(buffer_pop);
      if (beat_valid) begin
        beat_high <= ~beat_high;
      end
    end
  end

  assign beat_valid = (buffer_count != 2'd0) & beat_space;
  assign beat_first = ~beat_high & (beat_word == '0);
  assign beat_last = beat_high & (beat_word == LAST_WORD);
  assign head_word = buffer_data[buffer_head];
  assign beat_data = beat_high ? head_word[127:64] : head_word[63:0];

  // Read the previous decisions, one word every 32 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      deciding <= 1'b0;
      decision_phase <= '0;
      decision_word <= '0;
    end else if (decision_start) begin
      deciding <= 1'b1;
      decision_phase <= '0;
      decision_word <= '0;
    end else if (deciding) begin
      decision_phase <= decision_phase + 5'd1;
      if (&decision_phase) begin
        decision_word <= decision_word + 6'd1;
        if (decision_word == LAST_DECISION_WORD) begin
          deciding <= 1'b0;
        end
      end
    end
  end

  assign decision_request = deciding & (decision_phase == 5'd0);

  // Soft-output memories
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = write_pending & (write_word[10:8] == 3'(index));
    if (index == 0) begin : g_decisions
      assign read_here = (drain_request & (drain_word[10:8] == 3'd0)) | decision_request;
      assign address = write_here ? write_word[7:0]
                     : deciding ? {2'b00, decision_word}
                     : drain_word[7:0];
    end else begin : g_drain
      assign read_here = drain_request & (drain_word[10:8] == 3'(index));
      assign address = write_here ? write_word[7:0] : drain_word[7:0];
    end

    sram_256x128 u_sram (
      .clk       (clk),
      .reset     (reset),
      .enable    (write_here | read_here),
      .write     (write_here),
      .address   (address),
      .write_data(pack_word),
      .read_data (macro_data[index])
    );
  end

  // Emit one decision a cycle, in step with the sample replay
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_return <= '0;
      decision_bits <= '0;
      decision_emitting <= 1'b0;
      decision_lane <= '0;
      fit_decision <= 1'b0;
    end else begin
      decision_return <= {decision_return[1:0], decision_request};
      if (decision_return[2]) begin
        for (int lane = 0; lane < 32; lane++) begin
          decision_bits[lane] <= macro_data[0][4*lane+3];
        end
        decision_emitting <= 1'b1;
        decision_lane <= '0;
      end else if (decision_emitting) begin
        decision_lane <= decision_lane + 5'd1;
        if (&decision_lane) begin
          decision_emitting <= 1'b0;
        end
      end
      if (decision_emitting) begin
        fit_decision <= decision_bits[decision_lane];
      end
    end
  end

  // Soft-output control and the pass's copy
  always_ff @(posedge clk) begin
    if (reset) begin
      so_ctrl <= 6'd9;
      rel_shift <= 4'd9;
    end else begin
      if (config_write) begin
        so_ctrl <= config_data;
      end
      if (config_copy) begin
        rel_shift <= so_ctrl[3:0];
      end
    end
  end

endmodule
