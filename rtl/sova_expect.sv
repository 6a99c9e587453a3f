// Expected-sample table

module sova_expect #(
    parameter int NUM_STATES = 16
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         scan_en,
    input  logic                         start,
    // The tail coefficients are read by the branch unit only
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [251:0]                 coeffs,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [2*NUM_STATES*12-1:0]   expected_table,
    output logic                         done
);

    localparam int MEMORY = (NUM_STATES == 16) ? 4 : 3;
    localparam int ENTRIES = 2 * NUM_STATES;
    localparam int PATTERN_BITS = MEMORY + 1;
    localparam int TERMS = 2 * MEMORY + 1;
    localparam int TREE_WIDTH = 16;

    // Bit i is 1 where term i of the pattern is -1, linear terms first
    function automatic logic [TERMS-1:0] negative_terms(input logic [PATTERN_BITS-1:0] pattern);
        logic [TERMS-1:0] negative;
        for (int i = 0; i <= MEMORY; i++) begin
            negative[i] = ~pattern[MEMORY-i];
        end
        for (int i = 0; i < MEMORY; i++) begin
            negative[MEMORY+1+i] = pattern[MEMORY-i] ^ pattern[MEMORY-i-1];
        end
        return negative;
    endfunction

    function automatic logic [3:0] count_ones(input logic [TERMS-1:0] bits);
        logic [3:0] count;
        count = '0;
        for (int i = 0; i < TERMS; i++) begin
            count = count + 4'(bits[i]);
        end
        return count;
    endfunction

    logic expect_clk;
    logic gate_enable;
    logic busy;

    logic                    running;
    logic [PATTERN_BITS-1:0] pattern;

    logic [TERMS-1:0]        negative;
    logic [3:0]              negative_count;
    logic [PATTERN_BITS-1:0] sign_pattern;
    logic                    sign_valid;

    logic [TERMS-1:0][11:0]       selected;
    logic [15:0][TREE_WIDTH-1:0]  terms;
    logic [7:0][TREE_WIDTH-1:0]   level1;
    logic [3:0][TREE_WIDTH-1:0]   level2;
    logic [1:0][TREE_WIDTH-1:0]   level3;
    logic [TREE_WIDTH-1:0]        tree_sum;
    logic [TREE_WIDTH-1:0]        tree_carry;
    logic [PATTERN_BITS-1:0]      tree_pattern;
    logic                         tree_valid;

    logic [TREE_WIDTH-1:0]   total;
    logic [11:0]             entry;
    logic [11:0]             entry_q;
    logic [PATTERN_BITS-1:0] entry_pattern;
    logic                    entry_valid;

    // Gate the clock outside a table build
    assign busy = running | sign_valid | tree_valid | entry_valid | done;
    assign gate_enable = busy | start | reset;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (expect_clk)
    );

    // Count through the patterns
    always_ff @(posedge expect_clk) begin
        if (reset) begin
            running <= 1'b0;
            pattern <= '0;
        end else if (start) begin
            running <= 1'b1;
            pattern <= '0;
        end else if (running) begin
            running <= (pattern != PATTERN_BITS'(ENTRIES - 1));
            pattern <= pattern + 1'b1;
        end
    end

    // Decode the term signs of the pattern
    always_ff @(posedge expect_clk) begin
        if (reset | start) begin
            negative <= '0;
            negative_count <= '0;
            sign_pattern <= '0;
            sign_valid <= 1'b0;
        end else begin
            negative <= negative_terms(pattern);
            negative_count <= count_ones(negative_terms(pattern));
            sign_pattern <= pattern;
            sign_valid <= running;
        end
    end

    // Select h_0..h_m and g_0..g_(m-1)
    for (genvar i = 0; i <= MEMORY; i++) begin : g_linear
        assign selected[i] = coeffs[12*i +: 12];
    end

    for (genvar i = 0; i < MEMORY; i++) begin : g_quadratic
        assign selected[MEMORY+1+i] = coeffs[12*(11+i) +: 12];
    end

    // Negate a term as its inverse, with the count of negated terms adding the ones
    for (genvar i = 0; i < 16; i++) begin : g_term
        if (i < TERMS) begin : g_coefficient
            assign terms[i] = {{(TREE_WIDTH - 12){selected[i][11]}}, selected[i]}
                            ^ {TREE_WIDTH{negative[i]}};
        end else if (i == TERMS) begin : g_count
            assign terms[i] = {{(TREE_WIDTH - 4){1'b0}}, negative_count};
        end else begin : g_empty
            assign terms[i] = '0;
        end
    end

    // Reduce 16 slots to a carry-save pair
    for (genvar j = 0; j < 4; j++) begin : g_level1
        compressor_4to2 #(.WIDTH(TREE_WIDTH)) u_compressor (
            .in0   (terms[4*j]),
            .in1   (terms[4*j+1]),
            .in2   (terms[4*j+2]),
            .in3   (terms[4*j+3]),
            .sum   (level1[2*j]),
            .carry (level1[2*j+1])
        );
    end

    for (genvar j = 0; j < 2; j++) begin : g_level2
        compressor_4to2 #(.WIDTH(TREE_WIDTH)) u_compressor (
            .in0   (level1[4*j]),
            .in1   (level1[4*j+1]),
            .in2   (level1[4*j+2]),
            .in3   (level1[4*j+3]),
            .sum   (level2[2*j]),
            .carry (level2[2*j+1])
        );
    end

    compressor_4to2 #(.WIDTH(TREE_WIDTH)) u_level3 (
        .in0   (level2[0]),
        .in1   (level2[1]),
        .in2   (level2[2]),
        .in3   (level2[3]),
        .sum   (level3[0]),
        .carry (level3[1])
    );

    always_ff @(posedge expect_clk) begin
        if (reset | start) begin
            tree_sum <= '0;
            tree_carry <= '0;
            tree_pattern <= '0;
            tree_valid <= 1'b0;
        end else begin
            tree_sum <= level3[0];
            tree_carry <= level3[1];
            tree_pattern <= sign_pattern;
            tree_valid <= sign_valid;
        end
    end

    // Saturate the entry
    assign total = tree_sum + tree_carry;

    always_comb begin
        if (total[TREE_WIDTH-1:11] == {(TREE_WIDTH - 11){total[11]}}) begin
            entry = total[11:0];
        end else if (total[TREE_WIDTH-1]) begin
            entry = 12'h800;
        end else begin
            entry = 12'h7ff;
        end
    end

    always_ff @(posedge expect_clk) begin
        if (reset | start) begin
            entry_q <= '0;
            entry_pattern <= '0;
            entry_valid <= 1'b0;
        end else begin
            entry_q <= entry;
            entry_pattern <= tree_pattern;
            entry_valid <= tree_valid;
        end
    end

    // Write the table
    // The entry is registered first because its write fans out to every table entry.
    always_ff @(posedge expect_clk) begin
        if (reset) begin
            expected_table <= '0;
            done <= 1'b0;
        end else begin
            for (int p = 0; p < ENTRIES; p++) begin
                if (entry_valid & (entry_pattern == PATTERN_BITS'(p))) begin
                    expected_table[12*p +: 12] <= entry_q;
                end
            end
            done <= entry_valid & (entry_pattern == PATTERN_BITS'(ENTRIES - 1));
        end
    end

endmodule
