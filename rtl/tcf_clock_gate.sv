// ============================================================================
// tcf_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module tcf_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // scan_en opens the gate so that every flop shifts in scan mode
    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
