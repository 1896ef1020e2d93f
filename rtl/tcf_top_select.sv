// ============================================================================
// tcf_top_select.sv : last select in front of late-decided registers
// ============================================================================

// Kept as its own module, so that the flat top synthesis cannot fold a late
// select back into the adders and enables that build its inputs.
(* keep_hierarchy *)
module tcf_top_select #(
    parameter int WIDTH = 1
) (
    input  logic             select,
    input  logic [WIDTH-1:0] chosen,
    input  logic [WIDTH-1:0] other,
    output logic [WIDTH-1:0] value
);

    assign value = select ? chosen : other;

endmodule
