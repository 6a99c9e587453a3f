// Kernel store

module sova_kernel (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pass_request,
  input  logic         pass_write,
  input  logic [5:0]   pass_zone,
  input  logic [251:0] pass_set,
  output logic         pass_grant,
  output logic         pass_read_valid,

  input  logic         command_request,
  input  logic         command_write,
  input  logic [5:0]   command_zone,
  input  logic [251:0] command_set,
  output logic         command_grant,
  output logic         command_read_valid,

  output logic [251:0] read_set
);

  logic         access_write;
  logic [5:0]   access_zone;
  logic [251:0] access_set;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   pass_read_pipe;
  logic [2:0]   command_read_pipe;

  // Grant the pass ahead of a command
  assign pass_grant = pass_request;
  assign command_grant = command_request & ~pass_request;

  assign access_write = pass_request ? pass_write : command_write;
  assign access_zone = pass_request ? pass_zone : command_zone;
  assign access_set = pass_request ? pass_set : command_set;

  sram_64x256 u_sram (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_en),
    .enable     (pass_request | command_request),
    .write      (access_write),
    .address    (access_zone),
    .write_data ({4'b0000, access_set}),
    .read_data  (read_word)
  );

  // Track whose read returns
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_read_pipe <= '0;
      command_read_pipe <= '0;
    end else begin
      pass_read_pipe <= {pass_read_pipe[1:0], pass_grant & ~pass_write};
      command_read_pipe <= {command_read_pipe[1:0], command_grant & ~command_write};
    end
  end

  assign pass_read_valid = pass_read_pipe[2];
  assign command_read_valid = command_read_pipe[2];

  // Bits 255:252 are always written as 0
  assign read_set = read_word[251:0];

endmodule
