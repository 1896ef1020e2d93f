// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 single-port SRAM
// ============================================================================

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] mem [0:255];

    // The output after a write, or after an edge without an access, is
    // undefined and returns random data.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {$urandom, $urandom};
        end
    end

endmodule
