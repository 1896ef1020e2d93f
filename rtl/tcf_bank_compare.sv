// ============================================================================
// tcf_bank_compare.sv : slot ranges against one tolerance window
// ============================================================================

module tcf_bank_compare #(
    parameter int SLOTS = 2
) (
    input  logic [4:0][SLOTS-1:0][17:0] slot_range,
    input  logic [17:0]                 low,
    input  logic [17:0]                 high,
    output logic [4:0][SLOTS-1:0]       in_window
);

    // Magnitude compare as a tree of greater and equal pairs, because a
    // generic compare is mapped as a ripple of majority cells.
    function automatic logic range_greater(input logic [17:0] a, input logic [17:0] b);
        logic [31:0] above;
        logic [31:0] equal;
        above = {14'b0, a & ~b};
        equal = {14'h3fff, ~(a ^ b)};
        for (int width = 16; width >= 1; width /= 2) begin
            for (int i = 0; i < width; i++) begin
                above[i] = above[2*i+1] | (equal[2*i+1] & above[2*i]);
                equal[i] = equal[2*i+1] & equal[2*i];
            end
        end
        return above[0];
    endfunction

    for (genvar k = 0; k < 5; k++) begin : g_source
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            assign in_window[k][s] = !range_greater(low, slot_range[k][s])
                                   & !range_greater(slot_range[k][s], high);
        end
    end

endmodule
