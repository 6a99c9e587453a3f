// Row of 4:2 compressors

module compressor_4to2 #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] in0,
    input  logic [WIDTH-1:0] in1,
    input  logic [WIDTH-1:0] in2,
    input  logic [WIDTH-1:0] in3,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-1:0] partial;

    // The carries out of the top column are dropped (sum modulo 2^WIDTH)
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH:0]   chain;
    logic [WIDTH:0]   shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign chain[0] = 1'b0;
    assign shifted[0] = 1'b0;

    // The intermediate carry of each column goes to the next column's second
    // adder, never back into its first one, so the row has no ripple path.
    for (genvar i = 0; i < WIDTH; i++) begin : g_column
        assign partial[i] = in0[i] ^ in1[i] ^ in2[i];
        assign chain[i+1] = (in0[i] & in1[i]) | (in0[i] & in2[i]) | (in1[i] & in2[i]);
        assign sum[i] = partial[i] ^ in3[i] ^ chain[i];
        assign shifted[i+1] = (partial[i] & in3[i]) | (partial[i] & chain[i]) | (in3[i] & chain[i]);
    end

    assign carry = shifted[WIDTH-1:0];

endmodule
