// ============================================================================
// tcf_top_fanout.sv : warped point footprint and drop classes
// ============================================================================

module tcf_top_fanout (
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [3:0]  max_shift,
    input  logic        pt_valid,
    input  logic [11:0] pt_target,
    input  logic [7:0]  pt_upper_row,
    input  logic [17:0] pt_range,
    input  logic [7:0]  pt_conf,
    input  logic [11:0] pt_src,
    input  logic        pt_empty,
    output logic        push,
    output logic [11:0] push_column,
    output logic [6:0]  push_row,
    output logic [17:0] push_range,
    output logic [7:0]  push_conf,
    output logic [11:0] push_source,
    output logic [3:0]  push_noop,
    output logic [3:0]  count_shift,
    output logic [3:0]  count_outside
);

    // ------------------------------------------------------------------------
    // Target relative to source
    // ------------------------------------------------------------------------
    // The strip has no wrap, but the azimuth does: a target more than 2,047
    // columns away from its source lies across column 0 and is taken 4,096
    // columns nearer. The wrapped shift is the low 12 bits of the difference.
    logic signed [12:0] difference;
    logic               below_zero;
    logic               beyond_last;

    assign difference  = $signed({1'b0, pt_target}) - $signed({1'b0, pt_src});
    assign below_zero  = !difference[12] && difference[11];
    assign beyond_last = difference[12] && !difference[11];

    // ------------------------------------------------------------------------
    // Fan-out register
    // ------------------------------------------------------------------------
    logic               fan_clk;
    logic [11:0]        target;
    logic signed [11:0] shift;
    logic               wrapped_low;
    logic               wrapped_high;
    logic [7:0]         upper_row;
    logic               empty;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            push <= 1'b0;
        end else begin
            push <= pt_valid;
        end
    end

    tcf_clock_gate u_fan_gate (
        .clk       (core_clk),
        .enable    (pt_valid),
        .scan_en   (scan_en),
        .gated_clk (fan_clk)
    );

    always_ff @(posedge fan_clk) begin
        target       <= pt_target;
        shift        <= difference[11:0];
        wrapped_low  <= below_zero;
        wrapped_high <= beyond_last;
        upper_row    <= pt_upper_row;
        push_range   <= pt_range;
        push_conf    <= pt_conf;
        push_source  <= pt_src;
        empty        <= pt_empty;
    end

    // ------------------------------------------------------------------------
    // Shift check
    // ------------------------------------------------------------------------
    logic signed [11:0] limit;
    logic               shift_drop;

    assign limit      = $signed({8'd0, max_shift});
    assign shift_drop = !empty && ((shift > limit) || (shift < -limit));

    // ------------------------------------------------------------------------
    // Footprint pixel of each bank
    // ------------------------------------------------------------------------
    // Bank k takes beam bit 0 equal to k[1], which picks the row, and then
    // column bit 0 equal to k[0] ^ beam[1], which picks the column. A target
    // wrapped below zero keeps a pixel only when it is column -1, whose
    // right-hand pixel is column 0.
    logic       last_target;
    logic [3:0] outside;

    assign last_target = (target == 12'd4095);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [1:0]  bank;
            logic        row_step;
            logic        column_step;
            // verilator lint_off UNUSEDSIGNAL
            logic [8:0]  row;
            // verilator lint_on UNUSEDSIGNAL
            logic        column_over;

            bank        = 2'(k);
            row_step    = bank[1] ^ upper_row[0];
            row         = {upper_row[7], upper_row} + {8'd0, row_step};
            column_step = bank[0] ^ row[1] ^ target[0];
            column_over = wrapped_high || (wrapped_low ^ (column_step && last_target));
            outside[k]  = row[8] || row[7] || column_over;
        end
    end

    // ------------------------------------------------------------------------
    // Queue entry
    // ------------------------------------------------------------------------
    logic [2:0] outside_count;

    assign push_column = target;
    assign push_row    = upper_row[6:0];
    assign push_noop   = {4{empty || shift_drop}} | outside;

    assign outside_count = {2'd0, outside[0]} + {2'd0, outside[1]}
                         + {2'd0, outside[2]} + {2'd0, outside[3]};

    always_comb begin
        count_shift   = 4'd0;
        count_outside = 4'd0;
        if (push && shift_drop) begin
            count_shift = 4'd4;
        end
        if (push && !empty && !shift_drop) begin
            count_outside = {1'b0, outside_count};
        end
    end

endmodule
