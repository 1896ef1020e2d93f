// ============================================================================
// tcf_top_check.sv : presented pixel against the retire pointer
// ============================================================================

// Kept as its own module, so that the flat top synthesis maps the whole
// check from the pins for its own delay and recovers no area on it.
(* keep_hierarchy *)
module tcf_top_check (
    input  logic [11:0] cur_column,
    input  logic [6:0]  cur_beam,
    input  logic [11:0] retire_column,
    input  logic [6:0]  retire_beam,
    output logic        same_group,
    output logic        same_pixel,
    output logic        earlier,
    output logic        later,
    output logic [3:0]  clear_past
);

    logic column_after;
    logic column_before;
    logic beam_after;
    logic beam_before;
    logic same_column;
    logic group_after;

    // Column and group compares
    tcf_top_compare u_column_after (
        .value     (cur_column),
        .reference (retire_column),
        .above     (column_after)
    );

    tcf_top_compare u_column_before (
        .value     (retire_column),
        .reference (cur_column),
        .above     (column_before)
    );

    tcf_top_compare u_group_after (
        .value     ({7'd0, cur_beam[6:2]}),
        .reference ({7'd0, retire_beam[6:2]}),
        .above     (beam_after)
    );

    tcf_top_compare u_group_before (
        .value     ({7'd0, retire_beam[6:2]}),
        .reference ({7'd0, cur_beam[6:2]}),
        .above     (beam_before)
    );

    // Pixel order
    assign same_column = !column_after && !column_before;
    assign same_group  = same_column && !beam_after && !beam_before;
    assign group_after = column_after || (same_column && beam_after);
    assign same_pixel  = same_group && (cur_beam[1:0] == retire_beam[1:0]);
    assign earlier     = !group_after && !(same_group && (cur_beam[1:0] >= retire_beam[1:0]));
    assign later       = group_after || (same_group && (cur_beam[1:0] > retire_beam[1:0]));

    // Clear reach per bank
    // Bank k holds beam bit 0 = k[1] and beam bit 1 = k[0] ^ column[0].
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [1:0] bank;
            logic [1:0] offset;

            bank          = 2'(k);
            offset        = {bank[0] ^ retire_column[0], bank[1]};
            clear_past[k] = (offset >= retire_beam[1:0])
                         && (group_after || (same_group && (offset < cur_beam[1:0])));
        end
    end

endmodule
