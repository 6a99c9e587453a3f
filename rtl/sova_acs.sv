// Add-compare-select array

module sova_acs #(
    parameter int NUM_STATES = 16
) (
    input  logic                                       clk,
    input  logic                                       reset,
    input  logic                                       restart_next,
    input  logic [NUM_STATES-1:0]                      candidate_active,
    input  logic                                       candidate_emit,
    input  logic                                       candidate_last,
    input  logic [4*NUM_STATES*15-1:0]                 candidate,
    output logic [NUM_STATES-1:0]                      decision_tail,
    output logic [NUM_STATES-1:0]                      decision_error,
    output logic [2*NUM_STATES-1:0]                    decision_square,
    output logic [NUM_STATES-1:0]                      decision_survivor,
    output logic [3*NUM_STATES-1:0]                    decision_reliability,
    output logic [NUM_STATES*18-1:0]                   metric_diff,
    output logic [4*NUM_STATES-1:0]                    survivor_active,
    output logic                                       decision_emit,
    output logic                                       decision_last
);

    logic [4*NUM_STATES-1:0][14:0] branch_choice;
    logic [NUM_STATES-1:0][17:0]   metric;
    logic [NUM_STATES-1:0][17:0]   metric_next;
    logic [NUM_STATES-1:0][17:0]   difference_next;
    logic [NUM_STATES-1:0]         decision_next;
    logic [NUM_STATES-1:0]         decision;
    logic [NUM_STATES-1:0]         active;

    assign branch_choice = candidate;

    // Hold every state register at its step-0 value outside a pass. Each
    // state has its own copy of the enable, so that no single net clears the
    // whole array.
    assign active = candidate_active;

    for (genvar t = 0; t < NUM_STATES; t++) begin : g_state
        localparam int PREDECESSOR0 = (2 * t) % NUM_STATES;
        localparam int PREDECESSOR1 = PREDECESSOR0 + 1;

        logic [14:0] branch0;
        logic [14:0] branch1;
        logic [17:0] total0;
        logic [17:0] total1;
        logic [17:0] margin_sum;
        logic [17:0] margin;

        // Bit 0 of the carry row is always 0 and is replaced below
        /* verilator lint_off UNUSEDSIGNAL */
        logic [17:0] margin_carry;
        logic [18:0] margin_wide;
        /* verilator lint_on UNUSEDSIGNAL */

        // Select each predecessor's candidate by its own last decision
        assign branch0 = decision[PREDECESSOR0] ? branch_choice[4*t+1] : branch_choice[4*t];
        assign branch1 = decision[PREDECESSOR1] ? branch_choice[4*t+3] : branch_choice[4*t+2];

        // Add
        assign total0 = metric[PREDECESSOR0] + {3'b000, branch0};
        assign total1 = metric[PREDECESSOR1] + {3'b000, branch1};

        // Compare total1 - total0 in carry-save form, so that the compare does
        // not wait for the two metric adds. The two inverted operands need +2,
        // entered as the free bit 0 of the carry and as a carry-in below the sum.
        compressor_4to2 #(
            .WIDTH(18)
        ) u_margin (
            .in0  (metric[PREDECESSOR1]),
            .in1  ({3'b000, branch1}),
            .in2  (~metric[PREDECESSOR0]),
            .in3  ({3'b111, ~branch0}),
            .sum  (margin_sum),
            .carry(margin_carry)
        );

        assign margin_wide = {margin_sum, 1'b1} + {margin_carry[17:1], 1'b1, 1'b1};
        assign margin = margin_wide[18:1];

        // Select, and keep |delta| (2^17 for a difference of -2^17)
        assign decision_next[t] = margin[17];
        assign metric_next[t] = margin[17] ? total1 : total0;
        assign difference_next[t] = margin[17] ? 18'd0 - margin : margin;
    end

    // Register each state
    for (genvar t = 0; t < NUM_STATES; t++) begin : g_register
        always_ff @(posedge clk) begin
            if (reset || !active[t]) begin
                metric[t] <= '0;
                metric_diff[18*t+:18] <= '0;
            end else begin
                metric[t] <= metric_next[t];
                metric_diff[18*t+:18] <= difference_next[t];
            end
        end
    end

    // Copy the decision for each group of loads
    // Every copy drives about 30 pins, which keeps buffer trees out of the ACS
    // and survivor loops. keep stops synthesis from merging the copies.
    for (genvar t = 0; t < NUM_STATES; t++) begin : g_decision
        (* keep *) always_ff @(posedge clk) begin
            if (reset || !active[t]) begin
                decision[t] <= 1'b0;
            end else begin
                decision[t] <= decision_next[t];
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            if (reset || !active[t]) begin
                decision_tail[t] <= 1'b0;
            end else begin
                decision_tail[t] <= decision_next[t];
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            if (reset || !active[t]) begin
                decision_error[t] <= 1'b0;
            end else begin
                decision_error[t] <= decision_next[t];
            end
        end

        for (genvar k = 0; k < 2; k++) begin : g_square
            (* keep *) always_ff @(posedge clk) begin
                if (reset || !active[t]) begin
                    decision_square[NUM_STATES*k+t] <= 1'b0;
                end else begin
                    decision_square[NUM_STATES*k+t] <= decision_next[t];
                end
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            if (reset || !active[t]) begin
                decision_survivor[t] <= 1'b0;
            end else begin
                decision_survivor[t] <= decision_next[t];
            end
        end

        for (genvar k = 0; k < 3; k++) begin : g_reliability
            (* keep *) always_ff @(posedge clk) begin
                if (reset || !active[t]) begin
                    decision_reliability[NUM_STATES*k+t] <= 1'b0;
                end else begin
                    decision_reliability[NUM_STATES*k+t] <= decision_next[t];
                end
            end
        end

        // Register the survivor unit's enable one step early
        // It is high exactly when the survivor unit takes a step, with one copy
        // for the survivor and one for each third of the reliability.
        for (genvar k = 0; k < 4; k++) begin : g_survivor_active
            (* keep *) always_ff @(posedge clk) begin
                if (reset) begin
                    survivor_active[4*t+k] <= 1'b0;
                end else begin
                    survivor_active[4*t+k] <= active[t] & ~restart_next;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            decision_emit <= 1'b0;
            decision_last <= 1'b0;
        end else begin
            decision_emit <= candidate_emit & active[0];
            decision_last <= candidate_last & active[0];
        end
    end

endmodule
