// SRAM wrapper, 256 x 128

module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic         read_done_q;
  logic         macro_enable;
  logic         macro_write;
  logic [127:0] macro_data;

  // Register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
    end else begin
      enable_q <= enable;
      write_q <= enable & write;
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  // Keep the macro idle during reset, including a request registered just before it
  assign macro_enable = enable_q & ~reset;
  assign macro_write = write_q & ~reset;

  fakeram_256x128 u_macro (
    .rd_out (macro_data),
    .addr_in(address_q),
    .we_in  (macro_write),
    .wd_in  (write_data_q),
    .clk    (clk),
    .ce_in  (macro_enable)
  );

  // Register the read data after a read only
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_q <= 1'b0;
      read_data <= '0;
    end else begin
      read_done_q <= macro_enable & ~macro_write;
      if (read_done_q) begin
        read_data <= macro_data;
      end
    end
  end

endmodule
