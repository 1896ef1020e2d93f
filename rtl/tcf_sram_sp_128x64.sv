// ============================================================================
// tcf_sram_sp_128x64.sv : 128x64 single-port SRAM wrapper
// ============================================================================

module tcf_sram_sp_128x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        wr_en,
    input  logic [6:0]  addr,
    input  logic [63:0] wr_data,
    output logic [63:0] rd_data
);

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (wr_en),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
