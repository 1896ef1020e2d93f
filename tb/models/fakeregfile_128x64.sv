// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 1R1W register file
// ============================================================================

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [0:127];

    // Write with bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the word being written at the same edge is undefined, and so
    // is the output after an edge without a read: both return random data so
    // that a design relying on either fails its test.
    always @(posedge rclk) begin
        if (ren_in && !(wen_in && (waddr_in == raddr_in))) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= {$urandom, $urandom};
        end
    end

endmodule
