// ============================================================================
// tcf_bank_splat.sv : slot merge or sorted insert
// ============================================================================

module tcf_bank_splat #(
    parameter int SLOTS = 2
) (
    input  logic                   apply,
    input  logic [SLOTS-1:0][31:0] slot,
    input  logic [SLOTS-1:0]       live,
    input  logic [SLOTS-1:0]       in_window,
    input  logic [SLOTS-1:0]       beyond,
    input  logic                   epoch,
    input  logic [17:0]            range_value,
    input  logic [7:0]             confidence,
    output logic [SLOTS-1:0][31:0] result,
    output logic                   drop
);

    localparam int COUNT_BITS = $clog2(SLOTS + 1);

    logic [SLOTS-1:0]       match;
    logic [SLOTS-1:0]       target;
    logic                   merge;
    logic [SLOTS-1:0][31:0] merged;

    logic [SLOTS-1:0][COUNT_BITS-1:0] position;
    logic [COUNT_BITS-1:0]            new_position;
    logic [31:0]                      new_slot;

    logic [SLOTS-1:0]            select_new;
    logic [SLOTS-1:0]            select_merged;
    logic [SLOTS-1:0][SLOTS-1:0] select_slot;

    // Window match
    assign match = live & in_window;
    assign merge = |match;

    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            target[s] = match[s] & !seen;
            seen      = seen | match[s];
        end
    end

    // Merge in place
    for (genvar s = 0; s < SLOTS; s++) begin : g_merge
        logic [8:0] conf_sum;
        logic [7:0] conf_merged;
        logic [3:0] hits_merged;

        assign conf_sum    = {1'b0, slot[s][11:4]} + {1'b0, confidence};
        assign conf_merged = conf_sum[8] ? 8'hff : conf_sum[7:0];
        assign hits_merged = (&slot[s][3:0]) ? 4'hf : slot[s][3:0] + 4'd1;
        assign merged[s]   = {slot[s][31:12], conf_merged, hits_merged};
    end

    // Insert positions
    // In the insert case no live slot matches, so a live slot beyond the
    // window is exactly a live slot with a range above the new one.
    always_comb begin
        logic                  greater_seen;
        logic [COUNT_BITS-1:0] live_count;
        greater_seen = 1'b0;
        live_count   = '0;
        new_position = '0;
        for (int s = 0; s < SLOTS; s++) begin
            greater_seen = greater_seen | (live[s] & beyond[s]);
            position[s]  = live_count + COUNT_BITS'(greater_seen);
            if (live[s] && !greater_seen) begin
                new_position = new_position + COUNT_BITS'(1);
            end
            live_count = live_count + COUNT_BITS'(live[s]);
        end
    end

    assign new_slot = {1'b1, epoch, range_value, confidence, 4'd1};

    // Write data select
    // Each source has its own select, so the late compare results pass
    // through one AND-OR stage only.
    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            logic [SLOTS-1:0] select_row;
            select_new[k]    = apply & !merge & (new_position == COUNT_BITS'(k));
            select_merged[k] = apply & target[k];
            for (int s = 0; s < SLOTS; s++) begin
                select_row[s] = apply & live[s]
                                  & (merge ? (s == k) & !target[s]
                                           : (position[s] == COUNT_BITS'(k)));
            end
            select_slot[k] = select_row;
        end
    end

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            logic [SLOTS-1:0] select_row;
            select_row = select_slot[k];
            result[k] = ({32{select_new[k]}} & new_slot) | ({32{select_merged[k]}} & merged[k]);
            for (int s = 0; s < SLOTS; s++) begin
                result[k] = result[k] | ({32{select_row[s]}} & slot[s]);
            end
        end
    end

    assign drop = apply & !merge & (&live);

endmodule
