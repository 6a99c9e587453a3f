// Mamore-SOVA top

module sova #(
  parameter int NUM_STATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  output logic        so_valid,
  output logic        so_first,
  output logic [63:0] so_data,
  input  logic        so_ready,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  output logic        sts_valid,
  output logic [31:0] sts_data,
  input  logic        sts_ready,

  input  logic        scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int SURVIVOR_WIDTH = NUM_STATES * (7 - $clog2(NUM_STATES));
  localparam int TABLE_WIDTH = 2 * NUM_STATES * 12;
  localparam int CANDIDATE_WIDTH = 4 * NUM_STATES * 15;

  // Reset pipeline
  logic reset_q;
  logic reset_packet;
  logic reset_control;
  logic reset_capture;
  logic reset_softout;
  logic reset_kernel;
  logic reset_fitter;
  logic reset_expect;
  logic reset_branch;
  logic reset_acs;
  logic reset_sova;

  // Port stages
  logic        smp_valid_q;
  logic [31:0] smp_data_q;
  logic        command_valid;
  logic [31:0] command_word;
  logic        command_ready_next;
  logic        status_space;
  logic        header_space;
  logic        status_valid;
  logic [31:0] status_word;
  logic        status_skid_valid;
  logic        status_skid_response;
  logic        sts_response;
  logic        status_response;
  logic        response_on_link;
  logic [31:0] status_skid_data;
  logic        beat_space;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        so_last;
  logic        beat_skid_valid;
  logic        beat_skid_first;
  logic        beat_skid_last;
  logic [63:0] beat_skid_data;
  logic        drain_done;

  // Packet and sequencer
  logic         capture_request;
  logic         capture_busy;
  logic         pass_request;
  logic [5:0]   pass_zone;
  logic         pass_fit;
  logic         pass_writeback;
  logic [3:0]   pass_error;
  logic         kernel_locked;
  logic [5:0]   locked_zone;
  logic [2:0]   mu_shift;
  logic         so_ctrl_write;
  logic [5:0]   so_ctrl_data;
  logic [5:0]   so_ctrl;
  logic         config_copy;
  logic [3:0]   control_flags;
  logic         pass_done_free;
  logic         pass_done;
  logic [5:0]   done_zone;
  logic         done_fit;
  logic [33:0]  done_power;

  // Kernel store
  logic         command_kernel_request;
  logic         command_kernel_write;
  logic [5:0]   command_kernel_zone;
  logic [251:0] command_kernel_set;
  logic         command_kernel_grant;
  logic         command_kernel_read_valid;
  logic         pass_kernel_request;
  logic         pass_kernel_write;
  logic [5:0]   pass_kernel_zone;
  logic         pass_kernel_grant;
  logic         pass_kernel_read_valid;
  logic [251:0] kernel_read_set;

  // Capture and soft-output store
  logic         capturing;
  logic         captured;
  logic         overflow;
  logic         capture_done;
  logic         capture_arm;
  logic         replay_start;
  logic         replay_fit;
  logic         pass_start;
  logic         written_last;
  logic [3:0]   rel_shift;
  logic         fit_valid;
  logic         fit_decision;
  logic         sample_valid;
  logic         sample_first;
  logic [7:0]   sample;

  // Fitter and table
  logic         fitter_load;
  logic [2:0]   fitter_mu_shift;
  logic         fit_done;
  logic [251:0] coeffs;
  logic [33:0]  error_power;
  logic         expect_start;
  logic         expect_done;
  logic [TABLE_WIDTH-1:0] expected_table;

  // Trellis core
  logic                       restart_next;
  logic [NUM_STATES-1:0]      candidate_active;
  logic                       candidate_emit;
  logic                       candidate_last;
  logic [CANDIDATE_WIDTH-1:0] candidate;
  logic [NUM_STATES-1:0]      decision_tail;
  logic [NUM_STATES-1:0]      decision_error;
  logic [2*NUM_STATES-1:0]    decision_square;
  logic [NUM_STATES-1:0]      decision_survivor;
  logic [3*NUM_STATES-1:0]    decision_reliability;
  logic [NUM_STATES*18-1:0]   metric_diff;
  logic [4*NUM_STATES-1:0]    survivor_active;
  logic                       decision_emit;
  logic                       decision_last;
  logic [SURVIVOR_WIDTH-1:0]  survivor_bits;
  logic                       soft_valid;
  logic [3:0]                 soft_value;
  logic                       soft_last;

  // Register the reset
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Give each unit its own copy; keep stops synthesis merging the copies into one register
  (* keep *) always_ff @(posedge clk) reset_packet <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_control <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_capture <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_softout <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_kernel <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_fitter <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_expect <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_branch <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_acs <= reset_q;
  (* keep *) always_ff @(posedge clk) reset_sova <= reset_q;

  // Sample input registers
  // These take the capture unit's reset copy, not rst_n: no capture is armed
  // until a command follows the reset, so beats in those cycles are dropped anyway.
  always_ff @(posedge clk) begin
    if (reset_capture) begin
      smp_valid_q <= 1'b0;
      smp_data_q <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_data_q <= smp_data;
    end
  end

  // Command port: ready drops after every word, so each word is parsed at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      command_valid <= 1'b0;
      command_word <= '0;
    end else begin
      cmd_ready <= command_ready_next & ~(cmd_valid & cmd_ready);
      command_valid <= cmd_valid & cmd_ready;
      if (cmd_valid && cmd_ready) begin
        command_word <= cmd_data;
      end
    end
  end

  // Status port with a skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
      sts_response <= 1'b0;
      status_skid_valid <= 1'b0;
      status_skid_data <= '0;
      status_skid_response <= 1'b0;
    end else if (!sts_valid || sts_ready) begin
      sts_valid <= status_skid_valid | status_valid;
      if (status_skid_valid || status_valid) begin
        sts_data <= status_skid_valid ? status_skid_data : status_word;
        sts_response <= status_skid_valid ? status_skid_response : status_response;
      end
      status_skid_valid <= 1'b0;
    end else if (status_valid) begin
      status_skid_valid <= 1'b1;
      status_skid_data <= status_word;
      status_skid_response <= status_response;
    end
  end

  assign status_space = ~status_skid_valid;

  // A header enters only where it is offered at once, never the skid register
  assign header_space = ~status_skid_valid & (~sts_valid | sts_ready);
  assign response_on_link = (sts_valid & sts_response) | (status_skid_valid & status_skid_response);

  // Soft-output port with a skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      so_valid <= 1'b0;
      so_first <= 1'b0;
      so_last <= 1'b0;
      so_data <= '0;
      beat_skid_valid <= 1'b0;
      beat_skid_first <= 1'b0;
      beat_skid_last <= 1'b0;
      beat_skid_data <= '0;
    end else if (!so_valid || so_ready) begin
      so_valid <= beat_skid_valid | beat_valid;
      if (beat_skid_valid || beat_valid) begin
        so_first <= beat_skid_valid ? beat_skid_first : beat_first;
        so_last <= beat_skid_valid ? beat_skid_last : beat_last;
        so_data <= beat_skid_valid ? beat_skid_data : beat_data;
      end
      beat_skid_valid <= 1'b0;
    end else if (beat_valid) begin
      beat_skid_valid <= 1'b1;
      beat_skid_first <= beat_first;
      beat_skid_last <= beat_last;
      beat_skid_data <= beat_data;
    end
  end

  assign beat_space = ~beat_skid_valid;
  assign drain_done = so_valid & so_ready & so_last;

  assign scan_out = 8'h00;

  sova_packet u_packet (
    .clk               (clk),
    .reset             (reset_packet),
    .command_valid     (command_valid),
    .command_word      (command_word),
    .command_ready_next(command_ready_next),
    .status_space      (status_space),
    .header_space      (header_space),
    .response_on_link  (response_on_link),
    .status_valid      (status_valid),
    .status_response   (status_response),
    .status_word       (status_word),
    .capture_request   (capture_request),
    .capture_busy      (capture_busy),
    .pass_request      (pass_request),
    .pass_zone         (pass_zone),
    .pass_fit          (pass_fit),
    .pass_writeback    (pass_writeback),
    .pass_error        (pass_error),
    .kernel_locked     (kernel_locked),
    .locked_zone       (locked_zone),
    .kernel_request    (command_kernel_request),
    .kernel_write      (command_kernel_write),
    .kernel_zone       (command_kernel_zone),
    .kernel_set        (command_kernel_set),
    .kernel_grant      (command_kernel_grant),
    .kernel_read_valid (command_kernel_read_valid),
    .kernel_read_set   (kernel_read_set),
    .mu_shift          (mu_shift),
    .so_ctrl_write     (so_ctrl_write),
    .so_ctrl_data      (so_ctrl_data),
    .so_ctrl           (so_ctrl),
    .flags             ({control_flags, overflow, captured, capturing}),
    .capture_done      (capture_done),
    .pass_done         (pass_done),
    .done_zone         (done_zone),
    .done_fit          (done_fit),
    .done_power        (done_power),
    .pass_done_free    (pass_done_free)
  );

  sova_control u_control (
    .clk              (clk),
    .reset            (reset_control),
    .capture_request  (capture_request),
    .capture_busy     (capture_busy),
    .pass_request     (pass_request),
    .pass_zone        (pass_zone),
    .pass_fit         (pass_fit),
    .pass_writeback   (pass_writeback),
    .pass_error       (pass_error),
    .mu_shift         (mu_shift),
    .config_copy      (config_copy),
    .kernel_locked    (kernel_locked),
    .locked_zone      (locked_zone),
    .captured         (captured),
    .capture_arm      (capture_arm),
    .replay_start     (replay_start),
    .replay_fit       (replay_fit),
    .pass_start       (pass_start),
    .written_last     (written_last),
    .drain_done       (drain_done),
    .kernel_request   (pass_kernel_request),
    .kernel_write     (pass_kernel_write),
    .kernel_zone      (pass_kernel_zone),
    .kernel_grant     (pass_kernel_grant),
    .kernel_read_valid(pass_kernel_read_valid),
    .fitter_load      (fitter_load),
    .fitter_mu_shift  (fitter_mu_shift),
    .fit_done         (fit_done),
    .error_power      (error_power),
    .expect_start     (expect_start),
    .expect_done      (expect_done),
    .flags            (control_flags),
    .pass_done_free   (pass_done_free),
    .pass_done        (pass_done),
    .done_zone        (done_zone),
    .done_fit         (done_fit),
    .done_power       (done_power)
  );

  sova_capture u_capture (
    .clk         (clk),
    .reset       (reset_capture),
    .beat_valid  (smp_valid_q),
    .beat_data   (smp_data_q),
    .arm         (capture_arm),
    .capturing   (capturing),
    .captured    (captured),
    .overflow    (overflow),
    .capture_done(capture_done),
    .replay_start(replay_start),
    .replay_fit  (replay_fit),
    .fit_valid   (fit_valid),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample      (sample)
  );

  sova_kernel u_kernel (
    .clk               (clk),
    .reset             (reset_kernel),
    .scan_en           (scan_en),
    .pass_request      (pass_kernel_request),
    .pass_write        (pass_kernel_write),
    .pass_zone         (pass_kernel_zone),
    .pass_set          (coeffs),
    .pass_grant        (pass_kernel_grant),
    .pass_read_valid   (pass_kernel_read_valid),
    .command_request   (command_kernel_request),
    .command_write     (command_kernel_write),
    .command_zone      (command_kernel_zone),
    .command_set       (command_kernel_set),
    .command_grant     (command_kernel_grant),
    .command_read_valid(command_kernel_read_valid),
    .read_set          (kernel_read_set)
  );

  sova_softout u_softout (
    .clk           (clk),
    .reset         (reset_softout),
    .soft_valid    (soft_valid),
    .soft_value    (soft_value),
    .soft_last     (soft_last),
    .pass_start    (pass_start),
    .written_last  (written_last),
    .beat_space    (beat_space),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .decision_start(replay_start & replay_fit),
    .fit_decision  (fit_decision),
    .config_write  (so_ctrl_write),
    .config_data   (so_ctrl_data),
    .config_copy   (config_copy),
    .so_ctrl       (so_ctrl),
    .rel_shift     (rel_shift)
  );

  sova_fitter u_fitter (
    .clk         (clk),
    .reset       (reset_fitter),
    .scan_en     (scan_en),
    .load        (fitter_load),
    .set_in      (kernel_read_set),
    .mu_shift    (fitter_mu_shift),
    .fit_valid   (fit_valid),
    .fit_sample  (sample),
    .fit_decision(fit_decision),
    .fit_done    (fit_done),
    .coeffs      (coeffs),
    .error_power (error_power)
  );

  sova_expect #(
    .NUM_STATES(NUM_STATES)
  ) u_expect (
    .clk           (clk),
    .reset         (reset_expect),
    .scan_en       (scan_en),
    .start         (expect_start),
    .coeffs        (coeffs),
    .expected_table(expected_table),
    .done          (expect_done)
  );

  sova_branch #(
    .NUM_STATES(NUM_STATES)
  ) u_branch (
    .clk             (clk),
    .reset           (reset_branch),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample          (sample),
    .expected_table  (expected_table),
    .coeffs          (coeffs),
    .decision_tail   (decision_tail),
    .decision_error  (decision_error),
    .decision_square (decision_square),
    .survivor_bits   (survivor_bits),
    .restart_next    (restart_next),
    .candidate_active(candidate_active),
    .candidate_emit  (candidate_emit),
    .candidate_last  (candidate_last),
    .candidate       (candidate)
  );

  sova_acs #(
    .NUM_STATES(NUM_STATES)
  ) u_acs (
    .clk                 (clk),
    .reset               (reset_acs),
    .restart_next        (restart_next),
    .candidate_active    (candidate_active),
    .candidate_emit      (candidate_emit),
    .candidate_last      (candidate_last),
    .candidate           (candidate),
    .decision_tail       (decision_tail),
    .decision_error      (decision_error),
    .decision_square     (decision_square),
    .decision_survivor   (decision_survivor),
    .decision_reliability(decision_reliability),
    .metric_diff         (metric_diff),
    .survivor_active     (survivor_active),
    .decision_emit       (decision_emit),
    .decision_last       (decision_last)
  );

  sova_sova #(
    .NUM_STATES(NUM_STATES)
  ) u_sova (
    .clk                 (clk),
    .reset               (reset_sova),
    .rel_shift           (rel_shift),
    .decision_survivor   (decision_survivor),
    .decision_reliability(decision_reliability),
    .metric_diff         (metric_diff),
    .survivor_active     (survivor_active),
    .decision_emit       (decision_emit),
    .decision_last       (decision_last),
    .survivor_bits       (survivor_bits),
    .soft_valid          (soft_valid),
    .soft_value          (soft_value),
    .soft_last           (soft_last)
  );

endmodule
