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

    // ------------------------------------------------------------------------
    // Carry trees
    // ------------------------------------------------------------------------
    // Compares and signs are written as generate and propagate trees, because
    // a generic compare is mapped as a ripple of majority cells. Unused upper
    // positions must propagate.
    function automatic logic carry_out(input logic [31:0] carry_generate,
                                       input logic [31:0] carry_propagate);
        logic [31:0] term_generate;
        logic [31:0] term_propagate;
        term_generate  = carry_generate;
        term_propagate = carry_propagate;
        for (int width = 16; width >= 1; width /= 2) begin
            for (int i = 0; i < width; i++) begin
                term_generate[i]  = term_generate[2*i+1] | (term_propagate[2*i+1] & term_generate[2*i]);
                term_propagate[i] = term_propagate[2*i+1] & term_propagate[2*i];
            end
        end
        return term_generate[0];
    endfunction

    function automatic logic range_greater(input logic [17:0] a, input logic [17:0] b);
        return carry_out({14'b0, a & ~b}, {14'h3fff, ~(a ^ b)});
    endfunction

    function automatic logic conf_greater(input logic [7:0] a, input logic [7:0] b);
        return carry_out({24'b0, a & ~b}, {24'hffffff, ~(a ^ b)});
    endfunction

    // Sign of a + b - 2r - 1 + plus_one in 20 bits, from one carry-save row
    function automatic logic sum_negative(input logic [17:0] a, input logic [17:0] b,
                                          input logic [17:0] r, input logic plus_one);
        logic [19:0] x;
        logic [19:0] y;
        logic [19:0] z;
        logic [19:0] sum;
        logic [19:0] carry;
        x     = {2'b0, a};
        y     = {2'b0, b};
        z     = ~{1'b0, r, 1'b0};
        sum   = x ^ y ^ z;
        carry = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), plus_one};
        return sum[19] ^ carry[19]
             ^ carry_out({13'b0, sum[18:0] & carry[18:0]}, {13'h1fff, sum[18:0] ^ carry[18:0]});
    endfunction

    // ------------------------------------------------------------------------
    // Raised slot confidence
    // ------------------------------------------------------------------------
    // Each slot's step (conf_up plus its hit count) is added to the slot and
    // to the return in parallel, and the larger sum is picked by comparing
    // the two confidences. The saturating add is monotonic, so this equals
    // the step added to the maximum.
    logic [SLOTS-1:0][8:0] step;
    logic [SLOTS-1:0][7:0] raised;

    for (genvar s = 0; s < SLOTS; s++) begin : g_raise
        logic [9:0] conf_sum;

        assign step[s]   = {1'b0, conf_up} + {5'd0, slot[s][3:0]};
        assign conf_sum  = {2'b0, slot[s][11:4]} + {1'b0, step[s]};
        assign raised[s] = (conf_sum > 10'd255) ? 8'hff : conf_sum[7:0];
    end

    for (genvar j = 0; j < 2; j++) begin : g_return
        logic [SLOTS-1:0]            match;
        logic [SLOTS-1:0]            at_or_above;
        logic [SLOTS-1:0][SLOTS-1:0] not_farther;
        logic [SLOTS-1:0]            nearest;
        logic [7:0]                  lowered_return;
        logic [SLOTS-1:0][7:0]       larger;
        logic [7:0]                  chosen;

        assign match = live & in_window[j];

        // Return confidence steps
        assign lowered_return = (return_conf[j] > conf_down) ? return_conf[j] - conf_down : '0;

        // Confidence per slot
        for (genvar s = 0; s < SLOTS; s++) begin : g_confidence
            logic [9:0] return_sum;
            logic [7:0] raised_return;

            assign return_sum     = {2'b0, return_conf[j]} + {1'b0, step[s]};
            assign raised_return  = (return_sum > 10'd255) ? 8'hff : return_sum[7:0];
            assign larger[s]      = conf_greater(slot[s][11:4], return_conf[j]) ? raised[s] : raised_return;
            assign at_or_above[s] = !range_greater(range_value[j], slot[s][29:12]);
        end

        // Distance order of slot pairs
        // With r the return's range, |r - a| <= |r - b| follows from the
        // sides of r that a and b lie on: a <= b or a >= b on one side,
        // a + b against 2r across it.
        always_comb begin
            not_farther = '0;
            for (int t = 0; t < SLOTS; t++) begin
                logic [SLOTS-1:0] far_row;
                /* verilator lint_off UNUSEDSIGNAL */
                logic [31:0]      slot_t;
                /* verilator lint_on UNUSEDSIGNAL */
                logic [17:0]      range_t;
                far_row = not_farther[t];
                slot_t  = slot[t];
                range_t = slot_t[29:12];
                for (int s = t + 1; s < SLOTS; s++) begin
                    /* verilator lint_off UNUSEDSIGNAL */
                    logic [31:0] slot_s;
                    /* verilator lint_on UNUSEDSIGNAL */
                    logic [17:0] range_s;
                    slot_s  = slot[s];
                    range_s = slot_s[29:12];
                    case ({at_or_above[t], at_or_above[s]})
                        2'b11:   far_row[s] = !range_greater(range_t, range_s);
                        2'b10:   far_row[s] = sum_negative(range_t, range_s, range_value[j], 1'b0);
                        2'b01:   far_row[s] = !sum_negative(range_t, range_s, range_value[j], 1'b1);
                        default: far_row[s] = !range_greater(range_s, range_t);
                    endcase
                end
                not_farther[t] = far_row;
            end
        end

        // Nearest match, lowest index on a tie
        always_comb begin
            for (int s = 0; s < SLOTS; s++) begin
                logic [SLOTS-1:0] own_row;
                logic [SLOTS-1:0] other_row;
                own_row = not_farther[s];
                nearest[s] = match[s];
                for (int t = 0; t < SLOTS; t++) begin
                    other_row = not_farther[t];
                    if (t < s && match[t] && other_row[s]) begin
                        nearest[s] = 1'b0;
                    end
                    if (t > s && match[t] && !own_row[t]) begin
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
