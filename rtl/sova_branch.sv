// Branch metric unit

module sova_branch #(
    parameter int NUM_STATES = 16
) (
    input  logic                                           clk,
    input  logic                                           reset,
    input  logic                                           sample_valid,
    input  logic                                           sample_first,
    input  logic [7:0]                                     sample,
    input  logic [2*NUM_STATES*12-1:0]                     expected_table,
    input  logic [251:0]                                   coeffs,
    input  logic [NUM_STATES-1:0]                          decision_tail,
    input  logic [NUM_STATES-1:0]                          decision_error,
    input  logic [2*NUM_STATES-1:0]                        decision_square,
    input  logic [NUM_STATES*(7-$clog2(NUM_STATES))-1:0]   survivor_bits,
    output logic                                           restart_next,
    output logic [NUM_STATES-1:0]                          candidate_active,
    output logic                                           candidate_emit,
    output logic                                           candidate_last,
    output logic [4*NUM_STATES*15-1:0]                     candidate
);

    localparam int MEMORY = $clog2(NUM_STATES);
    localparam int ERRORS = 8 * NUM_STATES;
    localparam int CANDIDATES = 4 * NUM_STATES;
    localparam int OLD_BITS = 7 - MEMORY;
    localparam int TAIL_TERMS = 20 - 2 * MEMORY;
    localparam int SECTOR = 36864;
    localparam int LAST_STEP = SECTOR + MEMORY + 30;
    localparam int FIRST_OUTPUT = MEMORY + 31;

    // Step sequencer

    logic        start;
    logic        restart;
    logic        running;
    logic [15:0] step;
    logic [7:0]  step_sample;
    logic        ahead_valid;
    logic        ahead_emit;
    logic        ahead_last;
    logic [7:0]  ahead_sample;

    assign start = sample_valid & sample_first;
    assign restart_next = start & ~reset;

    // Count the steps of a pass and feed zeros after the last sample
    always_ff @(posedge clk) begin
        if (reset) begin
            restart <= 1'b0;
            running <= 1'b0;
            step <= '0;
            step_sample <= '0;
        end else begin
            restart <= start;
            if (start) begin
                running <= 1'b1;
                step <= '0;
                step_sample <= sample;
            end else if (running) begin
                running <= step != 16'(LAST_STEP);
                step <= step + 16'd1;
                step_sample <= (sample_valid && step < 16'(SECTOR - 1)) ? sample : 8'd0;
            end else begin
                step_sample <= '0;
            end
        end
    end

    // Hold the first step back one cycle so that the restart clears the
    // decisions and survivors before the step reads them.
    always_ff @(posedge clk) begin
        if (reset) begin
            ahead_valid <= 1'b0;
            ahead_emit <= 1'b0;
            ahead_last <= 1'b0;
            ahead_sample <= '0;
        end else begin
            ahead_valid <= running;
            ahead_emit <= running && step >= 16'(FIRST_OUTPUT);
            ahead_last <= running && step == 16'(LAST_STEP);
            ahead_sample <= step_sample;
        end
    end

    // Negated tail coefficient sum

    // With K the sum of the tail coefficients and W the sum of those whose
    // symbol product is -1, the tail is K - 2W. The tail rows are then plain
    // gated coefficients. K is static during a pass and is taken through two
    // registers to keep its adder tree out of the sample path.
    logic [15:0]       negative_constant;
    logic [1:0][15:0]  constant_pair;
    logic [15:0][15:0] constant_rows;
    logic [7:0][15:0]  constant_level1;
    logic [3:0][15:0]  constant_level2;
    logic [1:0][15:0]  constant_level3;

    // Take h_(m+1)..h_10, then g_m..g_9
    for (genvar n = 0; n < 16; n++) begin : g_constant_row
        if (n < TAIL_TERMS) begin : g_term
            localparam int INDEX = (n < 10 - MEMORY) ? MEMORY + 1 + n : 11 + MEMORY + n - (10 - MEMORY);
            assign constant_rows[n] = {{4{coeffs[12*INDEX+11]}}, coeffs[12*INDEX+:12]};
        end else begin : g_unused
            assign constant_rows[n] = 16'd0;
        end
    end

    // Reduce sixteen rows to two
    for (genvar g = 0; g < 4; g++) begin : g_constant_level1
        compressor_4to2 #(
            .WIDTH(16)
        ) u_compress (
            .in0  (constant_rows[4*g]),
            .in1  (constant_rows[4*g+1]),
            .in2  (constant_rows[4*g+2]),
            .in3  (constant_rows[4*g+3]),
            .sum  (constant_level1[2*g]),
            .carry(constant_level1[2*g+1])
        );
    end
    for (genvar g = 0; g < 2; g++) begin : g_constant_level2
        compressor_4to2 #(
            .WIDTH(16)
        ) u_compress (
            .in0  (constant_level1[4*g]),
            .in1  (constant_level1[4*g+1]),
            .in2  (constant_level1[4*g+2]),
            .in3  (constant_level1[4*g+3]),
            .sum  (constant_level2[2*g]),
            .carry(constant_level2[2*g+1])
        );
    end
    compressor_4to2 #(
        .WIDTH(16)
    ) u_constant_level3 (
        .in0  (constant_level2[0]),
        .in1  (constant_level2[1]),
        .in2  (constant_level2[2]),
        .in3  (constant_level2[3]),
        .sum  (constant_level3[0]),
        .carry(constant_level3[1])
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            constant_pair <= '0;
            negative_constant <= '0;
        end else begin
            constant_pair <= constant_level3;
            negative_constant <= 16'd0 - constant_pair[0] - constant_pair[1];
        end
    end

    // Stage T: tails

    // Tail u serves the states q of step k-2 with q mod 8 = u >> 1 and
    // decision z = u & 1. Its bits a_m..a_(m+3) are the bits of u. The older
    // ones are the survivor of state r = u mod NUM_STATES after step k-3,
    // taken from its decision and its predecessors' survivors one cycle before
    // the survivor register holds it.
    logic [15:0][1:0][15:0] tail_pair_next;
    logic [15:0][1:0][15:0] tail_pair;
    logic                   tail_valid;
    logic                   tail_emit;
    logic                   tail_last;

    for (genvar u = 0; u < 16; u++) begin : g_tail
        localparam int ORIGIN = u % NUM_STATES;
        localparam int FROM0 = (2 * ORIGIN) % NUM_STATES;
        localparam int FROM1 = FROM0 + 1;

        logic [10-MEMORY:0] path;
        logic [15:0][15:0]  rows;
        logic [7:0][15:0]   level1;
        logic [3:0][15:0]   level2;

        // Collect bits a_m .. a_10, newest first
        for (genvar j = 0; j < 4; j++) begin : g_known
            assign path[j] = 1'((u >> (3 - j)) & 1);
        end
        assign path[4] = decision_tail[ORIGIN];
        for (genvar j = 1; j < OLD_BITS; j++) begin : g_old
            assign path[4+j] = path[4] ? survivor_bits[OLD_BITS*FROM1+j-1] : survivor_bits[OLD_BITS*FROM0+j-1];
        end

        // Gate 2h_i by a_i = -1 and 2g_i by a_i != a_(i+1)
        for (genvar n = 0; n < 16; n++) begin : g_row
            if (n < 10 - MEMORY) begin : g_linear
                localparam int INDEX = MEMORY + 1 + n;
                assign rows[n] = path[n+1] ? 16'd0 : {{3{coeffs[12*INDEX+11]}}, coeffs[12*INDEX+:12], 1'b0};
            end else if (n < TAIL_TERMS) begin : g_quadratic
                localparam int OFFSET = n - (10 - MEMORY);
                localparam int INDEX = 11 + MEMORY + OFFSET;
                assign rows[n] = (path[OFFSET] == path[OFFSET+1]) ? 16'd0 : {{3{coeffs[12*INDEX+11]}}, coeffs[12*INDEX+:12], 1'b0};
            end else if (n == TAIL_TERMS) begin : g_sample
                assign rows[n] = {{5{ahead_sample[7]}}, ahead_sample, 3'b000};
            end else if (n == TAIL_TERMS + 1) begin : g_constant
                assign rows[n] = negative_constant;
            end else begin : g_unused
                assign rows[n] = 16'd0;
            end
        end

        // Reduce sixteen rows to two and keep them in carry-save form
        for (genvar g = 0; g < 4; g++) begin : g_level1
            compressor_4to2 #(
                .WIDTH(16)
            ) u_compress (
                .in0  (rows[4*g]),
                .in1  (rows[4*g+1]),
                .in2  (rows[4*g+2]),
                .in3  (rows[4*g+3]),
                .sum  (level1[2*g]),
                .carry(level1[2*g+1])
            );
        end
        for (genvar g = 0; g < 2; g++) begin : g_level2
            compressor_4to2 #(
                .WIDTH(16)
            ) u_compress (
                .in0  (level1[4*g]),
                .in1  (level1[4*g+1]),
                .in2  (level1[4*g+2]),
                .in3  (level1[4*g+3]),
                .sum  (level2[2*g]),
                .carry(level2[2*g+1])
            );
        end
        compressor_4to2 #(
            .WIDTH(16)
        ) u_level3 (
            .in0  (level2[0]),
            .in1  (level2[1]),
            .in2  (level2[2]),
            .in3  (level2[3]),
            .sum  (tail_pair_next[u][0]),
            .carry(tail_pair_next[u][1])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tail_pair <= '0;
            tail_valid <= 1'b0;
            tail_emit <= 1'b0;
            tail_last <= 1'b0;
        end else begin
            tail_pair <= tail_pair_next;
            tail_valid <= ahead_valid & ~restart;
            tail_emit <= ahead_emit & ~restart;
            tail_last <= ahead_last & ~restart;
        end
    end

    // Stage A: select by z, error and saturation

    logic [NUM_STATES-1:0][1:0][15:0] tail_chosen;
    logic [ERRORS-1:0][7:0]           error_next;
    logic [ERRORS-1:0][7:0]           error;
    logic                             error_valid;
    logic                             error_emit;
    logic                             error_last;

    // Select the tail of each state q by its decision z
    for (genvar q = 0; q < NUM_STATES; q++) begin : g_choose
        localparam int PAIR = 2 * (q % 8);
        assign tail_chosen[q] = decision_error[q] ? tail_pair[PAIR+1] : tail_pair[PAIR];
    end

    // Candidate e = (t, bit 0 of p_x, x, y) has pattern e >> 2 and q = e mod NUM_STATES
    for (genvar e = 0; e < ERRORS; e++) begin : g_error
        localparam int PATTERN = e / 4;

        logic [15:0] expected;
        logic [15:0] partial_sum;
        logic [15:0] partial_carry;
        logic        fits;

        // Bits 1:0 only carry into the shifted error
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */

        // Subtract T[P] as its complement plus one
        // One row of full adders is enough for three operands. The +1 takes
        // the free bit 0 of the carry row.
        assign expected = ~{{4{expected_table[12*PATTERN+11]}}, expected_table[12*PATTERN+:12]};
        assign partial_sum = tail_chosen[e%NUM_STATES][0] ^ tail_chosen[e%NUM_STATES][1] ^ expected;
        assign partial_carry[0] = 1'b1;
        for (genvar i = 1; i < 16; i++) begin : g_carry
            localparam int LOWER = i - 1;

            assign partial_carry[i] = (tail_chosen[e%NUM_STATES][0][LOWER] & tail_chosen[e%NUM_STATES][1][LOWER]) | (tail_chosen[e%NUM_STATES][0][LOWER] & expected[LOWER]) | (tail_chosen[e%NUM_STATES][1][LOWER] & expected[LOWER]);
        end

        assign difference = partial_sum + partial_carry;
        assign fits = difference[15:9] == {7{difference[15]}};
        assign error_next[e] = fits ? difference[9:2] : {difference[15], {7{~difference[15]}}};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            error <= '0;
            error_valid <= 1'b0;
            error_emit <= 1'b0;
            error_last <= 1'b0;
        end else begin
            error <= error_next;
            error_valid <= tail_valid & ~restart;
            error_emit <= tail_emit & ~restart;
            error_last <= tail_last & ~restart;
        end
    end

    // Stage B: squares and select by y

    logic [ERRORS-1:0][15:0]     square;
    logic [CANDIDATES-1:0][14:0] candidate_next;

    for (genvar e = 0; e < ERRORS; e++) begin : g_square
        logic [7:0] magnitude;

        assign magnitude = error[e][7] ? 8'd0 - error[e] : error[e];

        squarer #(
            .WIDTH(8)
        ) u_squarer (
            .value       (magnitude),
            .square      (square[e]),
            .square_sum  (),
            .square_carry()
        );
    end

    // Candidate c = (t, bit 0 of p_x, x) takes y from the decision of c mod NUM_STATES
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_select
        localparam int COPY = c / (2 * NUM_STATES);

        assign candidate_next[c] = decision_square[NUM_STATES*COPY+c%NUM_STATES] ? square[2*c+1][14:0] : square[2*c][14:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            candidate <= '0;
            candidate_emit <= 1'b0;
            candidate_last <= 1'b0;
        end else begin
            candidate <= candidate_next;
            candidate_emit <= error_emit & ~restart;
            candidate_last <= error_last & ~restart;
        end
    end

    // Register the ACS enable once for each state
    // It is set one cycle ahead, so that it is high exactly when the candidates
    // are valid and no restart is pending.
    for (genvar t = 0; t < NUM_STATES; t++) begin : g_active
        (* keep *) always_ff @(posedge clk) begin
            if (reset) begin
                candidate_active[t] <= 1'b0;
            end else begin
                candidate_active[t] <= error_valid & ~restart & ~start;
            end
        end
    end

endmodule
