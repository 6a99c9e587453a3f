// Survivor and reliability exchange

module sova_sova #(
    parameter int NUM_STATES = 16
) (
    input  logic                                           clk,
    input  logic                                           reset,
    input  logic [3:0]                                     rel_shift,
    input  logic [NUM_STATES-1:0]                          decision_survivor,
    input  logic [3*NUM_STATES-1:0]                        decision_reliability,
    input  logic [NUM_STATES*18-1:0]                       metric_diff,
    input  logic [4*NUM_STATES-1:0]                        survivor_active,
    input  logic                                           decision_emit,
    input  logic                                           decision_last,
    output logic [NUM_STATES*(7-$clog2(NUM_STATES))-1:0]   survivor_bits,
    output logic                                           soft_valid,
    output logic [3:0]                                     soft_value,
    output logic                                           soft_last
);

    localparam int OLD_BITS = 7 - $clog2(NUM_STATES);
    localparam int DEPTH = 32;
    localparam int WINDOW = 16;

    logic [NUM_STATES-1:0][17:0]        difference;
    logic [NUM_STATES-1:0][DEPTH-1:0]   survivor;
    logic [NUM_STATES-1:0][DEPTH-1:0]   survivor_next;
    logic [NUM_STATES-1:0][3*DEPTH-1:0] reliability;
    logic [NUM_STATES-1:0][3*DEPTH-1:0] reliability_next;
    logic [NUM_STATES-1:0][3:0]         shift;
    logic [NUM_STATES-1:0][3:0]         active;

    assign difference = metric_diff;

    // Hold every survivor and reliability at 0 outside a pass
    assign active = survivor_active;

    // Copy rel_shift once for each state
    // The copy lags rel_shift by one cycle. rel_shift is the pass's copy and
    // changes only while the survivors are idle or about to be cleared.
    for (genvar t = 0; t < NUM_STATES; t++) begin : g_shift
        (* keep *) always_ff @(posedge clk) begin
            if (reset) begin
                shift[t] <= '0;
            end else begin
                shift[t] <= rel_shift;
            end
        end
    end

    for (genvar t = 0; t < NUM_STATES; t++) begin : g_state
        localparam int PREDECESSOR0 = (2 * t) % NUM_STATES;
        localparam int PREDECESSOR1 = PREDECESSOR0 + 1;

        logic [17:0]        scaled;
        logic [2:0]         measure;
        logic [DEPTH-2:0]   survivor_chosen;
        logic [WINDOW-2:0]  disagree;

        // Scale the metric difference into a 3-bit reliability
        assign scaled = difference[t] >> shift[t];
        assign measure = (scaled[17:3] != '0) ? 3'd7 : scaled[2:0];

        // Exchange the survivor of the chosen predecessor
        assign survivor_chosen = decision_survivor[t] ? survivor[PREDECESSOR1][DEPTH-2:0] : survivor[PREDECESSOR0][DEPTH-2:0];
        assign survivor_next[t] = {survivor_chosen, decision_survivor[t]};

        // Lower the reliability where the two survivors disagree
        assign disagree = survivor[PREDECESSOR0][WINDOW-2:0] ^ survivor[PREDECESSOR1][WINDOW-2:0];
        assign reliability_next[t][2:0] = measure;

        // Exchange the reliability in three parts, each with its own decision copy
        for (genvar j = 1; j < DEPTH; j++) begin : g_bit
            localparam int PART = (j - 1) / 11;

            logic [2:0] carried;

            assign carried = decision_reliability[NUM_STATES*PART+t] ? reliability[PREDECESSOR1][3*(j-1)+:3] : reliability[PREDECESSOR0][3*(j-1)+:3];

            if (j < WINDOW) begin : g_window
                assign reliability_next[t][3*j+:3] = (disagree[j-1] && measure < carried) ? measure : carried;
            end else begin : g_carry
                assign reliability_next[t][3*j+:3] = carried;
            end
        end

        // Bits for the tails of the branch unit
        assign survivor_bits[OLD_BITS*t+:OLD_BITS] = survivor[t][OLD_BITS-1:0];
    end

    // Clear the survivor and each third of the reliability by its own copy
    for (genvar t = 0; t < NUM_STATES; t++) begin : g_register
        always_ff @(posedge clk) begin
            if (reset || !active[t][0]) begin
                survivor[t] <= '0;
            end else begin
                survivor[t] <= survivor_next[t];
            end
        end

        for (genvar k = 0; k < 3; k++) begin : g_part
            localparam int LOW = 33 * k;
            localparam int WIDTH = (k == 2) ? 3 * DEPTH - 66 : 33;

            always_ff @(posedge clk) begin
                if (reset || !active[t][k+1]) begin
                    reliability[t][LOW+:WIDTH] <= '0;
                end else begin
                    reliability[t][LOW+:WIDTH] <= reliability_next[t][LOW+:WIDTH];
                end
            end
        end
    end

    // Soft output after the survivor depth
    always_ff @(posedge clk) begin
        if (reset) begin
            soft_valid <= 1'b0;
            soft_last <= 1'b0;
        end else begin
            soft_valid <= decision_emit & active[0][0];
            soft_last <= decision_last & active[0][0];
        end
    end

    assign soft_value = {survivor[0][DEPTH-1], reliability[0][3*DEPTH-1-:3]};

endmodule
