// Survivor and reliability exchange

module sova_sova #(
    parameter int NUM_STATES = 16
) (
    input  logic                                           clk,
    input  logic                                           reset,
    input  logic                                           restart,
    input  logic [3:0]                                     rel_shift,
    input  logic [NUM_STATES-1:0]                          decision,
    input  logic [NUM_STATES*18-1:0]                       metric_diff,
    input  logic                                           decision_valid,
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
    logic                               active;

    assign difference = metric_diff;

    // Hold every survivor and reliability at 0 outside a pass
    assign active = decision_valid & ~restart;

    for (genvar t = 0; t < NUM_STATES; t++) begin : g_state
        localparam int PREDECESSOR0 = (2 * t) % NUM_STATES;
        localparam int PREDECESSOR1 = PREDECESSOR0 + 1;

        logic [17:0]        scaled;
        logic [2:0]         measure;
        logic [DEPTH-2:0]   survivor_chosen;
        logic [WINDOW-2:0]  disagree;
        logic [3*DEPTH-4:0] reliability_chosen;

        // Scale the metric difference into a 3-bit reliability
        assign scaled = difference[t] >> rel_shift;
        assign measure = (scaled[17:3] != '0) ? 3'd7 : scaled[2:0];

        // Exchange the survivor of the chosen predecessor
        assign survivor_chosen = decision[t] ? survivor[PREDECESSOR1][DEPTH-2:0] : survivor[PREDECESSOR0][DEPTH-2:0];
        assign survivor_next[t] = {survivor_chosen, decision[t]};

        // Lower the reliability where the two survivors disagree
        assign disagree = survivor[PREDECESSOR0][WINDOW-2:0] ^ survivor[PREDECESSOR1][WINDOW-2:0];
        assign reliability_chosen = decision[t] ? reliability[PREDECESSOR1][3*DEPTH-4:0] : reliability[PREDECESSOR0][3*DEPTH-4:0];
        assign reliability_next[t][2:0] = measure;

        for (genvar j = 1; j < DEPTH; j++) begin : g_bit
            logic [2:0] carried;

            assign carried = reliability_chosen[3*(j-1)+:3];

            if (j < WINDOW) begin : g_window
                assign reliability_next[t][3*j+:3] = (disagree[j-1] && measure < carried) ? measure : carried;
            end else begin : g_carry
                assign reliability_next[t][3*j+:3] = carried;
            end
        end

        // Bits for the tails of the branch unit
        assign survivor_bits[OLD_BITS*t+:OLD_BITS] = survivor[t][OLD_BITS-1:0];
    end

    always_ff @(posedge clk) begin
        if (reset || !active) begin
            survivor <= '0;
            reliability <= '0;
        end else begin
            survivor <= survivor_next;
            reliability <= reliability_next;
        end
    end

    // Soft output after the survivor depth
    always_ff @(posedge clk) begin
        if (reset) begin
            soft_valid <= 1'b0;
            soft_last <= 1'b0;
        end else begin
            soft_valid <= decision_emit & active;
            soft_last <= decision_last & active;
        end
    end

    assign soft_value = {survivor[0][DEPTH-1], reliability[0][3*DEPTH-1-:3]};

endmodule
