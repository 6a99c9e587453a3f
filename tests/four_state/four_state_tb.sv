// Four-state reset check of the sova block

`timescale 1ns/1ps

module four_state_tb;

  logic clk = 1'b0;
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

  always #0.588 clk = ~clk;

  int cycle = 0;
  bit reset_acted = 1'b0;
  int failures = 0;
  logic [31:0] words [0:3];
  int word_count = 0;

  function automatic logic [31:0] header(input int kind, input int length);
    logic [31:0] word;
    word = {1'b1, 7'h5A, 4'(kind), 4'(length), 16'd0};
    word[0] = ^word[31:1];
    return word;
  endfunction

  // Check the control outputs once reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_acted && ($isunknown(cmd_ready) || $isunknown(sts_valid) || $isunknown(so_valid) || $isunknown(so_first) || $isunknown(scan_out))) begin
      if (failures < 10)
        $display("FOUR_STATE FAIL: cycle %0d: cmd_ready %b, sts_valid %b, so_valid %b, so_first %b, scan_out %b",
                 cycle, cmd_ready, sts_valid, so_valid, so_first, scan_out);
      failures = failures + 1;
    end
    if (reset_acted && sts_valid === 1'b1 && sts_ready === 1'b1) begin
      if ($isunknown(sts_data)) begin
        $display("FOUR_STATE FAIL: cycle %0d: status word %b has unknown bits", cycle, sts_data);
        failures = failures + 1;
      end
      if (word_count < 4)
        words[word_count] = sts_data;
      word_count = word_count + 1;
    end
  end

  task automatic finish(input string message);
    if (failures == 0 && message == "") begin
      $display("FOUR_STATE PASS");
    end else begin
      if (message != "")
        $display("FOUR_STATE FAIL: cycle %0d: %s", cycle, message);
      $display("FOUR_STATE FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    so_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    sts_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Apply reset for the minimum of 3 edges
    $display("four_state: reset for 3 edges from unknown state");
    rst_n = 1'b0;
    @(posedge clk);
    #0.1 reset_acted = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1 rst_n = 1'b1;

    // Run idle and collect RESET
    $display("four_state: idle after reset");
    repeat (200) @(posedge clk);
    if (word_count != 1)
      finish($sformatf("%0d status words after reset, expected the RESET header alone", word_count));
    if (words[0] !== header(0, 0))
      finish($sformatf("RESET header is %h", words[0]));

    // Send STATUS_READ
    $display("four_state: STATUS_READ");
    #0.1 cmd_valid = 1'b1;
    cmd_data = header(7, 0);
    do @(posedge clk); while (cmd_ready !== 1'b1);
    #0.1 cmd_valid = 1'b0;
    cmd_data = '0;
    repeat (100) @(posedge clk);
    if (word_count != 3)
      finish($sformatf("%0d status words in all, expected RESET and a two-word STATUS", word_count));
    if (words[1] !== header(5, 1) || words[2] !== 32'd0)
      finish($sformatf("STATUS packet is %h %h", words[1], words[2]));
    $display("four_state: RESET %h, STATUS %h %h", words[0], words[1], words[2]);
    finish("");
  end

  initial begin
    #2000;
    finish("watchdog");
  end

endmodule
