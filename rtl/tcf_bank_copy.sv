// ============================================================================
// tcf_bank_copy.sv : register copy that synthesis keeps apart
// ============================================================================

// Synthesis merges equal registers, so each copy of a high-fanout register
// stands in a module of its own.
(* keep_hierarchy *)
module tcf_bank_copy #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge clk) begin
        q <= d;
    end

endmodule
