// Sample capture and replay

module sova_capture (
  input  logic        clk,
  input  logic        reset,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        arm,
  output logic        capturing,
  output logic        captured,
  output logic        overflow,
  output logic        capture_done,

  input  logic        replay_start,
  input  logic        replay_fit,
  output logic        fit_valid,
  output logic        sample_valid,
  output logic        sample_first,
  output logic [7:0]  sample
);

  localparam int MACROS = 9;
  localparam logic [13:0] LAST_BEAT = 14'd9215;
  localparam logic [11:0] LAST_WORD = 12'd2303;
  localparam logic [11:0] LAST_FIT_WORD = 12'd127;

  logic              delay_valid_1;
  logic [31:0]       delay_data_1;
  logic              delay_valid_2;
  logic [31:0]       delay_data_2;

  logic [13:0]       beat_count;
  logic [127:0]      capture_word;
  logic              write_pending;
  logic              write_last;
  logic [11:0]       write_word;

  logic              reading;
  logic              read_fit;
  logic [3:0]        read_phase;
  logic [11:0]       read_word;
  logic              read_request;
  logic [2:0]        return_valid;
  logic [2:0][3:0]   return_macro;

  logic [MACROS-1:0][127:0] macro_data;
  logic [127:0]      replay_word;
  logic              emitting;
  logic [3:0]        lane;
  logic              first_pending;
  logic              output_valid;

  // Delay the beats to line up with the arm pulse, so that the first beat
  // captured is the one taken at the edge after the CAPTURE header.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid_1 <= 1'b0;
      delay_data_1 <= '0;
      delay_valid_2 <= 1'b0;
      delay_data_2 <= '0;
    end else begin
      delay_valid_1 <= beat_valid;
      delay_data_1 <= beat_data;
      delay_valid_2 <= delay_valid_1;
      delay_data_2 <= delay_data_1;
    end
  end

  // Assemble four beats into a word
  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
      captured <= 1'b0;
      overflow <= 1'b0;
      beat_count <= '0;
      capture_word <= '0;
      write_pending <= 1'b0;
      write_last <= 1'b0;
      write_word <= '0;
    end else begin
      write_pending <= 1'b0;
      write_last <= 1'b0;
      if (arm) begin
        capturing <= 1'b1;
        captured <= 1'b0;
        overflow <= 1'b0;
        beat_count <= '0;
      end else if (delay_valid_2 && capturing) begin
        for (int beat = 0; beat < 4; beat++) begin
          if (beat_count[1:0] == 2'(beat)) begin
            capture_word[32*beat +: 32] <= delay_data_2;
          end
        end
        beat_count <= beat_count + 14'd1;
        write_pending <= &beat_count[1:0];
        write_last <= beat_count == LAST_BEAT;
        write_word <= beat_count[13:2];
        if (beat_count == LAST_BEAT) begin
          capturing <= 1'b0;
          captured <= 1'b1;
        end
      end else if (delay_valid_2 && captured) begin
        overflow <= 1'b1;
      end
    end
  end

  assign capture_done = write_pending & write_last;

  // Read one word every 16 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_fit <= 1'b0;
      read_phase <= '0;
      read_word <= '0;
    end else if (replay_start) begin
      reading <= 1'b1;
      read_fit <= replay_fit;
      read_phase <= '0;
      read_word <= '0;
    end else if (reading) begin
      read_phase <= read_phase + 4'd1;
      if (&read_phase) begin
        read_word <= read_word + 12'd1;
        if (read_word == (read_fit ? LAST_FIT_WORD : LAST_WORD)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign read_request = reading & (read_phase == 4'd0);

  // Sample memories
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = write_pending & (write_word[11:8] == 4'(index));
    assign read_here = read_request & (read_word[11:8] == 4'(index));

    sram_256x128 u_sram (
      .clk       (clk),
      .reset     (reset),
      .enable    (write_here | read_here),
      .write     (write_here),
      .address   (write_pending ? write_word[7:0] : read_word[7:0]),
      .write_data(capture_word),
      .read_data (macro_data[index])
    );
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
      return_macro <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_request};
      return_macro <= {return_macro[1:0], read_word[11:8]};
    end
  end

  // Emit one sample a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_word <= '0;
      emitting <= 1'b0;
      lane <= '0;
      first_pending <= 1'b0;
      output_valid <= 1'b0;
      sample_first <= 1'b0;
      sample <= '0;
    end else begin
      if (return_valid[2]) begin
        replay_word <= macro_data[return_macro[2]];
        emitting <= 1'b1;
        lane <= '0;
      end else if (emitting) begin
        lane <= lane + 4'd1;
        if (&lane) begin
          emitting <= 1'b0;
        end
      end
      if (replay_start) begin
        first_pending <= 1'b1;
      end else if (emitting) begin
        first_pending <= 1'b0;
      end
      output_valid <= emitting;
      sample_first <= emitting & first_pending;
      if (emitting) begin
        sample <= replay_word[8*lane +: 8];
      end
    end
  end

  assign fit_valid = output_valid & read_fit;
  assign sample_valid = output_valid & ~read_fit;

endmodule
