// ============================================================================
// tcf_bank_window.sv : range tolerance window
// ============================================================================

module tcf_bank_window (
    input  logic [17:0] range_value,
    input  logic [3:0]  tol_shift,
    input  logic [7:0]  tol_floor,
    output logic [17:0] low,
    output logic [17:0] high
);

    logic [18:0] tolerance;
    logic [18:0] difference;
    logic [19:0] sum;

    assign tolerance  = {1'b0, range_value >> tol_shift} + {11'b0, tol_floor};
    assign difference = {1'b0, range_value} - tolerance;
    assign sum        = {2'b0, range_value} + {1'b0, tolerance};

    // Both bounds are clamped to 18 bits so that the slot compares need no
    // sign or carry bit. The low bound can go negative by up to tol_floor.
    assign low  = difference[18] ? '0 : difference[17:0];
    assign high = (sum[19] | sum[18]) ? '1 : sum[17:0];

endmodule
