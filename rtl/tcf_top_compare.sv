// ============================================================================
// tcf_top_compare.sv : column compare behind the stream pins
// ============================================================================

// The flat top synthesis area-recovers a compare into a ripple of majority
// cells, too slow behind the pins. The module is kept apart, so that it is
// mapped for its own delay as a tree.
(* keep_hierarchy *)
module tcf_top_compare (
    input  logic [11:0] value,
    input  logic [11:0] reference,
    output logic        above
);

    function automatic logic greater(input logic [11:0] first, input logic [11:0] second);
        logic [15:0] high;
        logic [15:0] equal;
        high  = {4'd0, first & ~second};
        equal = {4'hf, ~(first ^ second)};
        for (int width = 8; width >= 1; width /= 2) begin
            for (int i = 0; i < width; i++) begin
                high[i]  = high[2*i+1] | (equal[2*i+1] & high[2*i]);
                equal[i] = equal[2*i+1] & equal[2*i];
            end
        end
        return high[0];
    endfunction

    assign above = greater(value, reference);

endmodule
