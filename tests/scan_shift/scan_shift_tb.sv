// Scan shift testbench of the sova netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  sova dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (1'b0),
    .smp_data  (32'd0),
    .so_valid  (),
    .so_first  (),
    .so_data   (),
    .so_ready  (1'b0),
    .cmd_valid (1'b0),
    .cmd_data  (32'd0),
    .cmd_ready (),
    .sts_valid (),
    .sts_data  (),
    .sts_ready (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;
  int random_end;
  int zeros_end;
  int ones_end;
  int total;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];
  int failures = 0;

  function automatic int segment(input int cycle);
    if (cycle < random_end)
      return 0;
    if (cycle < zeros_end)
      return 1;
    if (cycle < ones_end)
      return 2;
    return 3;
  endfunction

  // Check a chain against the stimulus delayed by the given cycles
  function automatic bit aligned(input int chain, input int delay, input bit invert);
    for (int cycle = delay; cycle < total; cycle++)
      if (response[cycle][chain] !== (stimulus[cycle - delay][chain] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    bit [31:0] seed;

    // Read the expected length and parity of each chain
    if (!$value$plusargs("expect=%s", path)) begin
      $display("SCAN_SHIFT FAIL: no +expect file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverting) != 3 || chain != index) begin
        $display("SCAN_SHIFT FAIL: %s has no line for chain %0d", path, index);
        $finish;
      end
      length[index] = chain_length;
      inverting[index] = chain_inverting != 0;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);

    // Lay out a random pattern, all zeros, all ones and a random tail
    random_end = longest + 256;
    zeros_end = random_end + longest + 64;
    ones_end = zeros_end + longest + 64;
    total = ones_end + longest + 64;
    if (total > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: %0d cycles exceed the testbench's %0d", total, MAX_CYCLES);
      $finish;
    end
    seed = 32'h1bad_5eed;
    for (int cycle = 0; cycle < total; cycle++) begin
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      if (cycle < random_end || cycle >= ones_end)
        stimulus[cycle] = seed[CHAINS-1:0];
      else if (cycle < zeros_end)
        stimulus[cycle] = '0;
      else
        stimulus[cycle] = '1;
    end
    $display("scan_shift: longest chain %0d, shifting %0d cycles (random to %0d, zeros to %0d, ones to %0d)",
             longest, total, random_end, zeros_end, ones_end);
    $fflush();

    // Reset with scan_en low
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (scan_out !== '0) begin
        $display("SCAN_SHIFT FAIL: scan_out %b in functional operation after reset", scan_out);
        failures++;
      end
    end

    // Shift with scan_en high
    // Each sample is taken before the edge that shifts in the same cycle's bit, so
    // a chain of n flops returns bit k in sample k + n.
    $display("scan_shift: reset done at %0t, shifting", $time);
    $fflush();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < total; cycle++) begin
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
      @(negedge clk);
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, total);
        $fflush();
      end
    end
    scan_en = 1'b0;

    // Judge each chain
    $display("scan_shift: chain  length  parity  unknown  random  zeros  ones  tail  result");
    for (int index = 0; index < CHAINS; index++) begin
      int unknown;
      int wrong [4];
      string verdict;
      unknown = 0;
      wrong = '{0, 0, 0, 0};
      for (int cycle = 0; cycle < total; cycle++) begin
        logic value;
        value = response[cycle][index];
        if (value !== 1'b0 && value !== 1'b1)
          unknown++;
        if (cycle >= length[index] &&
            response[cycle][index] !== (stimulus[cycle - length[index]][index] ^ inverting[index]))
          wrong[segment(cycle - length[index])]++;
      end
      verdict = (unknown == 0 && wrong[0] + wrong[1] + wrong[2] + wrong[3] == 0) ? "pass" : "FAIL";
      $display("scan_shift: %5d  %6d  %6d  %7d  %6d  %5d  %4d  %4d  %s", index, length[index],
               inverting[index], unknown, wrong[0], wrong[1], wrong[2], wrong[3], verdict);
      if (verdict != "pass") begin
        int best_delay;
        bit best_invert;
        best_delay = -1;
        best_invert = 1'b0;
        failures++;

        // Look for the length and parity that the chain shows instead
        for (int delay = 1; delay <= longest + 64 && best_delay < 0; delay++)
          for (int invert = 0; invert < 2; invert++)
            if (best_delay < 0 && aligned(index, delay, invert != 0)) begin
              best_delay = delay;
              best_invert = invert != 0;
            end
        if (best_delay > 0)
          $display("SCAN_SHIFT FAIL: chain %0d returns the pattern after %0d cycles with parity %0d, expected %0d with parity %0d",
                   index, best_delay, best_invert, length[index], inverting[index]);
        else
          $display("SCAN_SHIFT FAIL: chain %0d returns the pattern at no length up to %0d cycles (%0d unknown bits)",
                   index, longest + 64, unknown);
      end
    end

    if (failures == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
