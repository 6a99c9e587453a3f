// Unsigned squarer

module squarer #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0]   value,
    output logic [2*WIDTH-1:0] square,
    output logic [2*WIDTH-1:0] square_sum,
    output logic [2*WIDTH-1:0] square_carry
);

    localparam int OUT = 2 * WIDTH;
    localparam int LEVELS = (WIDTH <= 2) ? 1 : $clog2(WIDTH);
    localparam int ROWS = 1 << LEVELS;

    // Rows of every tree level, level l at offset 2*ROWS - 2*(ROWS >> l)
    logic [2*ROWS-3:0][OUT-1:0] rows;

    // Fold the partial products: row i holds v_i at 2i and v_i v_j at i+j+1
    for (genvar i = 0; i < ROWS; i++) begin : g_row
        if (i < WIDTH) begin : g_used
            for (genvar b = 0; b < OUT; b++) begin : g_bit
                if (b == 2 * i) begin : g_diagonal
                    assign rows[i][b] = value[i];
                end else if (b > 2 * i + 1 && b <= i + WIDTH) begin : g_cross
                    assign rows[i][b] = value[i] & value[b-i-1];
                end else begin : g_empty
                    assign rows[i][b] = 1'b0;
                end
            end
        end else begin : g_pad
            assign rows[i] = '0;
        end
    end

    // Reduce four rows to two per compressor row
    for (genvar l = 0; l < LEVELS - 1; l++) begin : g_level
        localparam int COUNT = ROWS >> l;
        localparam int BASE = 2 * ROWS - 2 * COUNT;
        localparam int NEXT = 2 * ROWS - COUNT;
        for (genvar g = 0; g < COUNT / 4; g++) begin : g_group
            compressor_4to2 #(
                .WIDTH(OUT)
            ) u_compress (
                .in0  (rows[BASE+4*g]),
                .in1  (rows[BASE+4*g+1]),
                .in2  (rows[BASE+4*g+2]),
                .in3  (rows[BASE+4*g+3]),
                .sum  (rows[NEXT+2*g]),
                .carry(rows[NEXT+2*g+1])
            );
        end
    end

    // Resolve the last two rows, and offer them unresolved too
    assign square_sum = rows[2*ROWS-4];
    assign square_carry = rows[2*ROWS-3];
    assign square = square_sum + square_carry;

endmodule
