// ============================================================================
// tcf_ring_node.sv : register ring node and clock crossing
// ============================================================================

module tcf_ring_node #(
    parameter logic [5:0] NODE_ID = 6'd1
) (
    input  logic        ring_clk,
    input  logic        core_clk,
    input  logic        ring_reset,
    input  logic        core_reset,
    input  logic        core_reset_ring,
    input  logic        ring_reset_core,
    input  logic        scan_en,
    input  logic        ring_in_valid,
    input  logic [63:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [63:0] ring_out_data,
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
    // Crossing signals
    // ------------------------------------------------------------------------
    // Only the two toggles pass synchronizers. The words next to them are
    // held stable while their toggle is in flight.
    logic        request_toggle;
    logic        request_write;
    logic [11:0] request_address;
    logic [31:0] held_data;
    logic        acknowledge_toggle;
    logic        response_bad;
    logic [31:0] response_data;

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------
    tcf_ring_link #(
        .NODE_ID (NODE_ID)
    ) u_link (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .core_reset_ring    (core_reset_ring),
        .scan_en            (scan_en),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .held_data          (held_data),
        .acknowledge_toggle (acknowledge_toggle),
        .response_bad       (response_bad),
        .response_data      (response_data)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    tcf_ring_access u_access (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .ring_reset_core    (ring_reset_core),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .held_data          (held_data),
        .acknowledge_toggle (acknowledge_toggle),
        .response_bad       (response_bad),
        .response_data      (response_data),
        .cfg_valid_top      (cfg_valid_top),
        .cfg_valid_warp     (cfg_valid_warp),
        .cfg_valid_bank     (cfg_valid_bank),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_rdata_top      (cfg_rdata_top),
        .cfg_rdata_warp     (cfg_rdata_warp),
        .cfg_rdata_bank0    (cfg_rdata_bank0),
        .cfg_rdata_bank1    (cfg_rdata_bank1),
        .cfg_rdata_bank2    (cfg_rdata_bank2),
        .cfg_rdata_bank3    (cfg_rdata_bank3)
    );

endmodule
