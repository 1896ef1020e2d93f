// ============================================================================
// tcf_ring_access.sv : core side of the register ring node
// ============================================================================

module tcf_ring_access (
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        ring_reset_core,
    input  logic        scan_en,
    input  logic        request_toggle,
    input  logic        request_write,
    input  logic [11:0] request_address,
    input  logic [31:0] held_data,
    output logic        acknowledge_toggle,
    output logic        response_bad,
    output logic [31:0] response_data,
    output logic        cfg_valid_top,
    output logic        cfg_valid_warp,
    output logic [3:0]  cfg_valid_bank,
    output logic        cfg_write,
    output logic [7:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic [31:0] cfg_rdata_top,
    input  logic [31:0] cfg_rdata_warp,
    input  logic [31:0] cfg_rdata_bank0,
    input  logic [31:0] cfg_rdata_bank1,
    input  logic [31:0] cfg_rdata_bank2,
    input  logic [31:0] cfg_rdata_bank3
);

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------
    logic request_core;
    logic reset;

    tcf_sync u_sync_request (
        .clk (core_clk),
        .d   (request_toggle),
        .q   (request_core)
    );

    assign reset = core_reset | ring_reset_core;

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------
    // step[0] is the cfg_valid cycle, the level answers in step[2] and the
    // acknowledge toggles at the end of step[3].
    logic [3:0] step;
    logic       start;

    assign start = !reset & !(|step) & (request_core != acknowledge_toggle);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            step <= '0;
        end else begin
            step <= {step[2:0], start};
        end
    end

    // While either reset is held the acknowledge follows the request, so a
    // request that was never run is not reported complete after release.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            acknowledge_toggle <= request_core;
        end else if (step[3]) begin
            acknowledge_toggle <= !acknowledge_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Level decode
    // ------------------------------------------------------------------------
    logic [5:0] level;

    always_comb begin
        level = '0;
        case (request_address[11:8])
            4'd0:    level[0] = 1'b1;
            4'd1:    level[1] = 1'b1;
            4'd2:    level[2] = 1'b1;
            4'd3:    level[3] = 1'b1;
            4'd4:    level[4] = 1'b1;
            4'd5:    level[5] = 1'b1;
            default: level    = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    logic [5:0] read_select;
    logic       bad_address;
    logic       port_clock;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            cfg_valid_top  <= 1'b0;
            cfg_valid_warp <= 1'b0;
            cfg_valid_bank <= '0;
        end else begin
            cfg_valid_top  <= start & level[0];
            cfg_valid_warp <= start & level[1];
            cfg_valid_bank <= {4{start}} & level[5:2];
        end
    end

    tcf_clock_gate u_gate_port (
        .clk       (core_clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (port_clock)
    );

    always_ff @(posedge port_clock) begin
        cfg_write   <= request_write;
        cfg_addr    <= request_address[7:0];
        cfg_wdata   <= held_data;
        read_select <= {6{!request_write}} & level;
        bad_address <= !(|level);
    end

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------
    logic [31:0] read_data;
    logic        response_clock;

    always_comb begin
        read_data = ({32{read_select[0]}} & cfg_rdata_top)
                  | ({32{read_select[1]}} & cfg_rdata_warp)
                  | ({32{read_select[2]}} & cfg_rdata_bank0)
                  | ({32{read_select[3]}} & cfg_rdata_bank1)
                  | ({32{read_select[4]}} & cfg_rdata_bank2)
                  | ({32{read_select[5]}} & cfg_rdata_bank3);
    end

    tcf_clock_gate u_gate_response (
        .clk       (core_clk),
        .enable    (step[2] & !reset),
        .scan_en   (scan_en),
        .gated_clk (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_data <= read_data;
        response_bad  <= bad_address;
    end

endmodule
