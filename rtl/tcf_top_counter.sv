// ============================================================================
// tcf_top_counter.sv : saturating 32-bit event counter
// ============================================================================

module tcf_top_counter (
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [3:0]  increment,
    output logic [31:0] count
);

    logic [3:0]  pending;
    logic        count_clk;
    logic [32:0] sum;

    // Events arrive late in the cycle from the pins and the queue heads, so
    // they are registered before the carry chain. The count lags by one
    // cycle, far less than the shortest register access.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            pending <= '0;
        end else begin
            pending <= increment;
        end
    end

    tcf_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (reset || (pending != 4'd0)),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    assign sum = {1'b0, count} + {29'd0, pending};

    always_ff @(posedge count_clk) begin
        if (reset) begin
            count <= '0;
        end else if (sum[32]) begin
            count <= '1;
        end else begin
            count <= sum[31:0];
        end
    end

endmodule
