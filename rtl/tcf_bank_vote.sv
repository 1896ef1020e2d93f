// ============================================================================
// tcf_bank_vote.sv : nearest slot match for two returns
// ============================================================================

module tcf_bank_vote #(
    parameter int SLOTS = 2
) (
    input  logic [SLOTS-1:0][31:0]    slot,
    input  logic [SLOTS-1:0]          live,
    input  logic [1:0][SLOTS-1:0]     in_window,
    input  logic [1:0][17:0]          range_value,
    input  logic [1:0][7:0]           return_conf,
    input  logic [7:0]                conf_up,
    input  logic [7:0]                conf_down,
    output logic [1:0][7:0]           confidence,
    output logic [1:0][1:0]           status
);

    localparam logic [1:0] STATUS_NONE      = 2'd0;
    localparam logic [1:0] STATUS_NEW       = 2'd1;
    localparam logic [1:0] STATUS_CONFIRMED = 2'd2;

    // Raised slot confidence
    // Each slot's step (conf_up plus its hit count) is added to the slot and
    // to the return before the maximum is taken. The saturating add is
    // monotonic, so the result is the same, and the adders run in parallel
    // with the distance compares.
    logic [SLOTS-1:0][8:0] step;
    logic [SLOTS-1:0][7:0] raised;

    for (genvar s = 0; s < SLOTS; s++) begin : g_raise
        logic [9:0] conf_sum;

        assign step[s]   = {1'b0, conf_up} + {5'd0, slot[s][3:0]};
        assign conf_sum  = {2'b0, slot[s][11:4]} + {1'b0, step[s]};
        assign raised[s] = (conf_sum > 10'd255) ? 8'hff : conf_sum[7:0];
    end

    for (genvar j = 0; j < 2; j++) begin : g_return
        logic [SLOTS-1:0]       match;
        logic [SLOTS-1:0][17:0] distance;
        logic [SLOTS-1:0]       nearest;
        logic [7:0]             lowered_return;
        logic [SLOTS-1:0][7:0]  larger;
        logic [7:0]             chosen;

        assign match = live & in_window[j];

        // Return confidence steps
        assign lowered_return = (return_conf[j] > conf_down) ? return_conf[j] - conf_down : '0;

        // Distance and confidence per slot
        for (genvar s = 0; s < SLOTS; s++) begin : g_distance
            logic [17:0] slot_range;
            logic [9:0]  return_sum;
            logic [7:0]  raised_return;

            assign return_sum    = {2'b0, return_conf[j]} + {1'b0, step[s]};
            assign raised_return = (return_sum > 10'd255) ? 8'hff : return_sum[7:0];
            assign slot_range    = slot[s][29:12];
            assign larger[s]     = (raised[s] > raised_return) ? raised[s] : raised_return;
            assign distance[s]   = (range_value[j] >= slot_range) ? range_value[j] - slot_range
                                                                  : slot_range - range_value[j];
        end

        // Nearest match, lowest index on a tie
        always_comb begin
            for (int s = 0; s < SLOTS; s++) begin
                nearest[s] = match[s];
                for (int t = 0; t < SLOTS; t++) begin
                    if (t < s && match[t] && distance[t] <= distance[s]) begin
                        nearest[s] = 1'b0;
                    end
                    if (t > s && match[t] && distance[t] < distance[s]) begin
                        nearest[s] = 1'b0;
                    end
                end
            end
        end

        always_comb begin
            chosen = '0;
            for (int s = 0; s < SLOTS; s++) begin
                chosen = chosen | ({8{nearest[s]}} & larger[s]);
            end
        end

        // Result
        always_comb begin
            if (range_value[j] == '0) begin
                status[j]     = STATUS_NONE;
                confidence[j] = '0;
            end else if (|match) begin
                status[j]     = STATUS_CONFIRMED;
                confidence[j] = chosen;
            end else begin
                status[j]     = STATUS_NEW;
                confidence[j] = lowered_return;
            end
        end
    end

endmodule
