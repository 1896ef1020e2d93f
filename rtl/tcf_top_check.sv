// ============================================================================
// tcf_top_check.sv : presented pixel against the retire pointer
// ============================================================================

// Kept as its own module, so that the flat top synthesis maps the whole
// check from the pins for its own delay and recovers no area on it. Every
// input other than the cur_* pins comes straight from registers.
(* keep_hierarchy *)
module tcf_top_check (
    input  logic        cur_valid,
    input  logic        cur_first,
    input  logic [11:0] cur_column,
    input  logic [6:0]  cur_beam,
    input  logic [11:0] retire_column,
    input  logic [6:0]  retire_beam,
    input  logic        cur_started,
    input  logic        check_enable,
    input  logic        ready_enable,
    input  logic        clear_enable,
    input  logic [3:0]  pop_early,
    input  logic [3:0]  pop_enable,
    input  logic [3:0]  load_early,
    output logic        same_group,
    output logic        ready_next,
    output logic        truncate,
    output logic        clear_issue,
    output logic        column_move,
    output logic [3:0]  clear_bank,
    output logic [3:0]  load,
    output logic [3:0]  pop
);

    // ------------------------------------------------------------------------
    // Group compare
    // ------------------------------------------------------------------------
    // Column and upper beam bits form one 17-bit group number, compared as
    // a tree that gives both greater and equal
    logic [16:0] cur_group;
    logic [16:0] retire_group;
    logic        group_after;

    assign cur_group    = {cur_column, cur_beam[6:2]};
    assign retire_group = {retire_column, retire_beam[6:2]};

    always_comb begin
        logic [31:0] high;
        logic [31:0] equal;

        high  = {15'd0, cur_group & ~retire_group};
        equal = {15'h7fff, ~(cur_group ^ retire_group)};
        for (int width = 16; width >= 1; width /= 2) begin
            for (int i = 0; i < width; i++) begin
                high[i]  = high[2*i+1] | (equal[2*i+1] & high[2*i]);
                equal[i] = equal[2*i+1] & equal[2*i];
            end
        end
        group_after = high[0];
        same_group  = equal[0];
    end

    // ------------------------------------------------------------------------
    // Pixel order
    // ------------------------------------------------------------------------
    logic restart;
    logic earlier;
    logic later;
    logic same_pixel;
    logic presented;
    logic clear_allowed;

    assign restart    = cur_first && cur_started;
    assign same_pixel = same_group && (cur_beam[1:0] == retire_beam[1:0]);
    assign earlier    = !group_after && !(same_group && (cur_beam[1:0] >= retire_beam[1:0]));
    assign later      = group_after || (same_group && (cur_beam[1:0] > retire_beam[1:0]));

    assign presented     = cur_valid && check_enable;
    assign ready_next    = cur_valid && ready_enable && same_pixel && !restart;
    assign truncate      = presented && (earlier || restart);
    assign clear_allowed = cur_valid && clear_enable && !restart;
    assign clear_issue   = clear_allowed && later;
    assign column_move   = clear_issue && !same_group;

    // ------------------------------------------------------------------------
    // Clears and pops per bank
    // ------------------------------------------------------------------------
    // Bank k holds beam bit 0 = k[1] and beam bit 1 = k[0] ^ column[0]. A
    // clear takes the bank port, so it holds back a splat pop there.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [1:0] bank;
            logic [1:0] offset;

            bank          = 2'(k);
            offset        = {bank[0] ^ retire_column[0], bank[1]};
            clear_bank[k] = clear_allowed && (offset >= retire_beam[1:0])
                         && (group_after || (same_group && (offset < cur_beam[1:0])));
            load[k]       = load_early[k] || clear_bank[k];
            pop[k]        = pop_early[k] && !(pop_enable[k] && clear_bank[k]);
        end
    end

endmodule
