// Pass sequencer

module sova_control (
  input  logic        clk,
  input  logic        reset,

  input  logic        capture_request,
  output logic        capture_busy,
  input  logic        pass_request,
  input  logic [5:0]  pass_zone,
  input  logic        pass_fit,
  input  logic        pass_writeback,
  output logic [3:0]  pass_error,
  input  logic [2:0]  mu_shift,
  output logic        config_copy,
  output logic        kernel_locked,
  output logic [5:0]  locked_zone,

  input  logic        captured,
  output logic        capture_arm,
  output logic        replay_start,
  output logic        replay_fit,

  output logic        pass_start,
  input  logic        written_last,
  input  logic        drain_done,

  output logic        kernel_request,
  output logic        kernel_write,
  output logic [5:0]  kernel_zone,
  input  logic        kernel_grant,
  input  logic        kernel_read_valid,

  output logic        fitter_load,
  output logic [2:0]  fitter_mu_shift,
  input  logic        fit_done,
  input  logic [33:0] error_power,

  output logic        expect_start,
  input  logic        expect_done,

  output logic [3:0]  flags,
  input  logic        pass_done_free,
  output logic        pass_done,
  output logic [5:0]  done_zone,
  output logic        done_fit,
  output logic [33:0] done_power
);

  localparam logic [3:0] ERROR_BUSY = 4'd1;
  localparam logic [3:0] ERROR_NO_CAPTURE = 4'd2;
  localparam logic [3:0] ERROR_NO_DECISIONS = 4'd3;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_READ,
    PASS_LOAD,
    PASS_FIT,
    PASS_TABLE,
    PASS_DETECT,
    PASS_FINISH
  } pass_state_t;

  pass_state_t state;
  logic        pass_accept;
  logic        capture_accept;
  logic        fit;
  logic        writeback;
  logic        writeback_pending;
  logic        kernel_owed;
  logic        table_ready;
  logic        decisions;
  logic        drain_active;

  // Refuse in the order of the checks
  assign capture_busy = state != PASS_IDLE;
  assign capture_accept = capture_request & ~capture_busy;

  always_comb begin
    if (state != PASS_IDLE) begin
      pass_error = ERROR_BUSY;
    end else if (!captured) begin
      pass_error = ERROR_NO_CAPTURE;
    end else if (pass_fit && !decisions) begin
      pass_error = ERROR_NO_DECISIONS;
    end else begin
      pass_error = 4'd0;
    end
  end

  assign pass_accept = pass_request & (pass_error == 4'd0);
  assign config_copy = pass_accept;

  // Kernel accesses of the pass
  assign kernel_request = (state == PASS_READ) | ((state == PASS_TABLE) & writeback_pending);
  assign kernel_write = state == PASS_TABLE;
  assign kernel_zone = locked_zone;
  assign kernel_locked = kernel_owed;

  assign fitter_load = (state == PASS_LOAD) & kernel_read_valid;
  assign pass_start = (state == PASS_WAIT) & ~drain_active;
  assign pass_done = (state == PASS_FINISH) & pass_done_free;

  // Pass phases
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PASS_IDLE;
      locked_zone <= '0;
      fit <= 1'b0;
      writeback <= 1'b0;
      fitter_mu_shift <= 3'd2;
      writeback_pending <= 1'b0;
      kernel_owed <= 1'b0;
      table_ready <= 1'b0;
      expect_start <= 1'b0;
      replay_start <= 1'b0;
      replay_fit <= 1'b0;
    end else begin
      expect_start <= 1'b0;
      replay_start <= 1'b0;
      case (state)
        PASS_IDLE: begin
          if (pass_accept) begin
            state <= PASS_WAIT;
            locked_zone <= pass_zone;
            fit <= pass_fit;
            writeback <= pass_fit & pass_writeback;
            fitter_mu_shift <= mu_shift;
            kernel_owed <= 1'b1;
          end
        end
        PASS_WAIT: begin
          if (pass_start) begin
            state <= PASS_READ;
          end
        end
        PASS_READ: begin
          if (kernel_grant) begin
            state <= PASS_LOAD;
          end
        end
        PASS_LOAD: begin
          if (kernel_read_valid) begin
            kernel_owed <= writeback;
            if (fit) begin
              state <= PASS_FIT;
              replay_start <= 1'b1;
              replay_fit <= 1'b1;
            end else begin
              state <= PASS_TABLE;
              expect_start <= 1'b1;
              table_ready <= 1'b0;
            end
          end
        end
        PASS_FIT: begin
          if (fit_done) begin
            state <= PASS_TABLE;
            expect_start <= 1'b1;
            table_ready <= 1'b0;
            writeback_pending <= writeback;
          end
        end
        PASS_TABLE: begin
          if (kernel_grant) begin
            writeback_pending <= 1'b0;
            kernel_owed <= 1'b0;
          end
          if (expect_done) begin
            table_ready <= 1'b1;
          end
          if ((table_ready || expect_done) && !writeback_pending) begin
            state <= PASS_DETECT;
            replay_start <= 1'b1;
            replay_fit <= 1'b0;
          end
        end
        PASS_DETECT: begin
          if (written_last) begin
            state <= PASS_FINISH;
          end
        end
        default: begin
          if (pass_done) begin
            state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // Flags and the capture arm
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_arm <= 1'b0;
      decisions <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      capture_arm <= capture_accept;
      if (capture_accept) begin
        decisions <= 1'b0;
      end else if (pass_done) begin
        decisions <= 1'b1;
      end
      if (pass_start) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
    end
  end

  assign flags = {drain_active,
                  (state != PASS_IDLE) & (state != PASS_WAIT),
                  state == PASS_WAIT,
                  decisions};

  assign done_zone = locked_zone;
  assign done_fit = fit;
  assign done_power = fit ? error_power : 34'd0;

endmodule
