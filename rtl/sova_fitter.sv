// Delayed LMS fitter

module sova_fitter (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         load,
    input  logic [251:0] set_in,
    input  logic [2:0]   mu_shift,
    input  logic         fit_valid,
    input  logic [7:0]   fit_sample,
    input  logic         fit_decision,
    output logic         fit_done,
    output logic [251:0] coeffs,
    output logic [33:0]  error_power
);

    localparam int TERMS = 21;
    localparam int WINDOW = 2048;
    localparam int ACC_WIDTH = 20;
    localparam int TREE_WIDTH = 18;
    localparam int POWER_WIDTH = 34;

    // Bit i is 1 where regressor term i is +1
    function automatic logic [TERMS-1:0] regressor_signs(input logic [10:0] history);
        logic [TERMS-1:0] signs;
        for (int i = 0; i < 11; i++) begin
            signs[i] = history[i];
        end
        for (int i = 0; i < 10; i++) begin
            signs[11+i] = ~(history[i] ^ history[i+1]);
        end
        return signs;
    endfunction

    function automatic logic [4:0] count_ones(input logic [TERMS-1:0] bits);
        logic [4:0] count;
        count = '0;
        for (int i = 0; i < TERMS; i++) begin
            count = count + 5'(bits[i]);
        end
        return count;
    endfunction

    logic fitter_clk;
    logic gate_enable;
    logic busy;

    logic               load_predict;
    logic               load_power;
    logic [TERMS-1:0]   load_term;
    logic [TERMS-1:0]   update_term;
    logic [251:0]       set_q;

    logic [11:0] sample_count;
    logic [2:0]  mu_shift_q;
    logic        input_valid;
    logic        input_last;
    logic [7:0]  input_sample;
    logic        input_decision;

    logic [10:0]      history;
    logic [10:0]      next_history;
    logic [4:0]       positive_count;
    logic [7:0]       regressor_sample;
    logic             regressor_valid;
    logic             regressor_last;

    logic [TERMS-1:0]                 predict_signs;
    logic [31:0][TREE_WIDTH-1:0]      terms;
    logic [15:0][TREE_WIDTH-1:0]      level1;
    logic [7:0][TREE_WIDTH-1:0]       level2;
    logic [3:0][TREE_WIDTH-1:0]       level3;
    logic [1:0][TREE_WIDTH-1:0]       level4;
    logic [TREE_WIDTH-1:0]            tree_sum;
    logic [TREE_WIDTH-1:0]            tree_carry;
    logic [TERMS-1:0]                 tree_signs;
    logic                             tree_valid;
    logic                             tree_last;

    logic [TREE_WIDTH-1:0] difference;
    logic [11:0]           error;
    logic [TERMS-1:0]      error_signs;
    logic                  error_valid;
    logic                  error_last;

    logic [11:0]                      step;
    logic [TERMS-1:0][ACC_WIDTH-1:0]  acc_sum;
    logic [TERMS-1:0][ACC_WIDTH-1:0]  acc_carry;
    logic [TERMS-1:0][ACC_WIDTH-1:0]  next_sum;
    logic [TERMS-1:0][ACC_WIDTH-1:0]  next_carry;
    logic [TERMS-1:0][ACC_WIDTH-1:0]  resolved;
    logic [251:0]                     resolved_coeffs;
    logic [11:0]                      magnitude;
    logic                             magnitude_valid;
    logic                             magnitude_last;

    logic [23:0]            square_sum;
    logic [23:0]            square_carry;
    logic [23:0]            square_sum_q;
    logic [23:0]            square_carry_q;
    logic                   square_valid;
    logic                   square_last;

    logic [POWER_WIDTH-1:0] power_sum;
    logic [POWER_WIDTH-1:0] power_carry;
    logic [POWER_WIDTH-1:0] next_power_sum;
    logic [POWER_WIDTH-1:0] next_power_carry;
    logic                   power_last;

    // Gate the clock outside a fit
    // One load copy holds the clock on for the cycle in which the copies act.
    assign busy = input_valid | regressor_valid | tree_valid | error_valid | magnitude_valid
                | square_valid | power_last | fit_done;
    assign gate_enable = busy | fit_valid | load | load_predict | reset;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (fitter_clk)
    );

    // Copy the load into each group of registers
    // The load is a decode of the sequencer's state, and as one net it reached every
    // accumulator bit through buffer trees across the fitter. Each group takes its own copy,
    // kept as a separate flop. The copies act one cycle after the load, still six cycles
    // ahead of the first replayed sample.
    (* keep *) always_ff @(posedge fitter_clk) begin
        if (reset) begin
            load_predict <= 1'b0;
        end else begin
            load_predict <= load;
        end
    end

    (* keep *) always_ff @(posedge fitter_clk) begin
        if (reset) begin
            load_power <= 1'b0;
        end else begin
            load_power <= load;
        end
    end

    for (genvar i = 0; i < TERMS; i++) begin : g_load
        (* keep *) always_ff @(posedge fitter_clk) begin
            if (reset) begin
                load_term[i] <= 1'b0;
            end else begin
                load_term[i] <= load;
            end
        end
    end

    // Hold the set for the delayed load
    // The kernel store can return a command's read in the cycle after the pass's read, so the
    // set is taken in the same cycle as the load.
    always_ff @(posedge fitter_clk) begin
        if (reset) begin
            set_q <= '0;
        end else begin
            set_q <= set_in;
        end
    end

    // Register the inputs
    // Samples past the window are dropped, and a sample in the cycle after load is lost.
    always_ff @(posedge fitter_clk) begin
        if (reset) begin
            mu_shift_q <= '0;
        end else begin
            mu_shift_q <= mu_shift;
        end
    end

    always_ff @(posedge fitter_clk) begin
        if (reset | load_predict) begin
            sample_count <= '0;
            input_valid <= 1'b0;
            input_last <= 1'b0;
            input_sample <= '0;
            input_decision <= 1'b0;
        end else begin
            input_valid <= fit_valid & ~sample_count[11];
            input_last <= fit_valid & (sample_count == 12'(WINDOW - 1));
            input_sample <= fit_sample;
            input_decision <= fit_decision;
            if (fit_valid & ~sample_count[11]) begin
                sample_count <= sample_count + 12'd1;
            end
        end
    end

    // Shift the decision history
    // Decisions before the window are 0, so load clears the history.
    assign next_history = {history[9:0], input_decision};

    always_ff @(posedge fitter_clk) begin
        if (reset | load_predict) begin
            history <= '0;
            positive_count <= '0;
            regressor_sample <= '0;
            regressor_valid <= 1'b0;
            regressor_last <= 1'b0;
        end else begin
            if (input_valid) begin
                history <= next_history;
                positive_count <= count_ones(regressor_signs(next_history));
            end
            regressor_sample <= input_sample;
            regressor_valid <= input_valid;
            regressor_last <= input_last;
        end
    end

    // Form the prediction terms
    // The tree sums 8y - yhat directly. A term with a +1 regressor enters inverted, and the
    // count of those terms adds the missing ones.
    assign predict_signs = regressor_signs(history);

    always_comb begin
        terms = '0;
        for (int i = 0; i < TERMS; i++) begin
            terms[i] = {{(TREE_WIDTH - 12){coeffs[12*i+11]}}, coeffs[12*i +: 12]}
                     ^ {TREE_WIDTH{predict_signs[i]}};
        end
        terms[TERMS] = {{(TREE_WIDTH - 11){regressor_sample[7]}}, regressor_sample, 3'b000};
        terms[TERMS+1] = {{(TREE_WIDTH - 5){1'b0}}, positive_count};
    end

    // Reduce 32 slots to a carry-save pair
    for (genvar j = 0; j < 8; j++) begin : g_level1
        compressor_4to2 #(.WIDTH(TREE_WIDTH)) u_compressor (
            .in0   (terms[4*j]),
            .in1   (terms[4*j+1]),
            .in2   (terms[4*j+2]),
            .in3   (terms[4*j+3]),
            .sum   (level1[2*j]),
            .carry (level1[2*j+1])
        );
    end

    for (genvar j = 0; j < 4; j++) begin : g_level2
        compressor_4to2 #(.WIDTH(TREE_WIDTH)) u_compressor (
            .in0   (level1[4*j]),
            .in1   (level1[4*j+1]),
            .in2   (level1[4*j+2]),
            .in3   (level1[4*j+3]),
            .sum   (level2[2*j]),
            .carry (level2[2*j+1])
        );
    end

    for (genvar j = 0; j < 2; j++) begin : g_level3
        compressor_4to2 #(.WIDTH(TREE_WIDTH)) u_compressor (
            .in0   (level2[4*j]),
            .in1   (level2[4*j+1]),
            .in2   (level2[4*j+2]),
            .in3   (level2[4*j+3]),
            .sum   (level3[2*j]),
            .carry (level3[2*j+1])
        );
    end

    compressor_4to2 #(.WIDTH(TREE_WIDTH)) u_level4 (
        .in0   (level3[0]),
        .in1   (level3[1]),
        .in2   (level3[2]),
        .in3   (level3[3]),
        .sum   (level4[0]),
        .carry (level4[1])
    );

    always_ff @(posedge fitter_clk) begin
        if (reset | load_predict) begin
            tree_sum <= '0;
            tree_carry <= '0;
            tree_signs <= '0;
            tree_valid <= 1'b0;
            tree_last <= 1'b0;
        end else begin
            tree_sum <= level4[0];
            tree_carry <= level4[1];
            tree_signs <= predict_signs;
            tree_valid <= regressor_valid;
            tree_last <= regressor_last;
        end
    end

    // Saturate the error
    assign difference = tree_sum + tree_carry;

    always_ff @(posedge fitter_clk) begin
        if (reset | load_predict) begin
            error <= '0;
            error_signs <= '0;
            error_valid <= 1'b0;
            error_last <= 1'b0;
        end else begin
            if (difference[TREE_WIDTH-1:11] == {(TREE_WIDTH - 11){difference[11]}}) begin
                error <= difference[11:0];
            end else if (difference[TREE_WIDTH-1]) begin
                error <= 12'h800;
            end else begin
                error <= 12'h7ff;
            end
            error_signs <= tree_signs;
            error_valid <= tree_valid;
            error_last <= tree_last;
        end
    end

    // Update the accumulators in carry-save form
    // A -1 regressor subtracts the step as its inverse plus one in the spare input.
    assign step = signed'(error) >>> mu_shift_q;

    for (genvar i = 0; i < TERMS; i++) begin : g_accumulator
        compressor_4to2 #(.WIDTH(ACC_WIDTH)) u_compressor (
            .in0   (acc_sum[i]),
            .in1   (acc_carry[i]),
            .in2   ({{(ACC_WIDTH - 12){step[11]}}, step} ^ {ACC_WIDTH{~error_signs[i]}}),
            .in3   ({{(ACC_WIDTH - 1){1'b0}}, ~error_signs[i]}),
            .sum   (next_sum[i]),
            .carry (next_carry[i])
        );

        assign resolved[i] = acc_sum[i] + acc_carry[i];
        assign resolved_coeffs[12*i +: 12] = resolved[i][ACC_WIDTH-1:8];

        // Copy the update enable for the term
        (* keep *) always_ff @(posedge fitter_clk) begin
            if (reset) begin
                update_term[i] <= 1'b0;
            end else begin
                update_term[i] <= tree_valid;
            end
        end

        always_ff @(posedge fitter_clk) begin
            if (reset) begin
                acc_sum[i] <= '0;
                acc_carry[i] <= '0;
            end else if (load_term[i]) begin
                acc_sum[i] <= {set_q[12*i +: 12], 8'h00};
                acc_carry[i] <= '0;
            end else if (update_term[i]) begin
                acc_sum[i] <= next_sum[i];
                acc_carry[i] <= next_carry[i];
            end
        end

        // Resolve the coefficient every cycle
        // The predictor reads this register, so the update of sample k reaches the prediction
        // of sample k+4 and no sooner.
        always_ff @(posedge fitter_clk) begin
            if (reset) begin
                coeffs[12*i +: 12] <= '0;
            end else if (load_term[i]) begin
                coeffs[12*i +: 12] <= set_q[12*i +: 12];
            end else begin
                coeffs[12*i +: 12] <= resolved_coeffs[12*i +: 12];
            end
        end
    end

    // Take the error magnitude
    always_ff @(posedge fitter_clk) begin
        if (reset | load_power) begin
            magnitude <= '0;
            magnitude_valid <= 1'b0;
            magnitude_last <= 1'b0;
        end else begin
            magnitude <= error[11] ? 12'(-error) : error;
            magnitude_valid <= error_valid;
            magnitude_last <= error_last;
        end
    end

    // Square the error
    // The square stays in carry-save form: its carry-propagate add would not fit
    // in the cycle, and the accumulator takes both rows at once.
    squarer #(.WIDTH(12)) u_squarer (
        .value       (magnitude),
        .square      (),
        .square_sum  (square_sum),
        .square_carry(square_carry)
    );

    always_ff @(posedge fitter_clk) begin
        if (reset | load_power) begin
            square_sum_q <= '0;
            square_carry_q <= '0;
            square_valid <= 1'b0;
            square_last <= 1'b0;
        end else begin
            square_sum_q <= square_sum;
            square_carry_q <= square_carry;
            square_valid <= magnitude_valid;
            square_last <= magnitude_last;
        end
    end

    // Accumulate the error power in carry-save form
    compressor_4to2 #(.WIDTH(POWER_WIDTH)) u_power (
        .in0   (power_sum),
        .in1   (power_carry),
        .in2   ({{(POWER_WIDTH - 24){1'b0}}, square_sum_q}),
        .in3   ({{(POWER_WIDTH - 24){1'b0}}, square_carry_q}),
        .sum   (next_power_sum),
        .carry (next_power_carry)
    );

    always_ff @(posedge fitter_clk) begin
        if (reset | load_power) begin
            power_sum <= '0;
            power_carry <= '0;
            power_last <= 1'b0;
        end else begin
            if (square_valid) begin
                power_sum <= next_power_sum;
                power_carry <= next_power_carry;
            end
            power_last <= square_last;
        end
    end

    // Resolve the error power after the last sample
    always_ff @(posedge fitter_clk) begin
        if (reset | load_power) begin
            error_power <= '0;
            fit_done <= 1'b0;
        end else begin
            if (power_last) begin
                error_power <= power_sum + power_carry;
            end
            fit_done <= power_last;
        end
    end

endmodule
