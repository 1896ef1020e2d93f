// ============================================================================
// tcf_reset.sv : reset synchronizers for the core and ring clocks
// ============================================================================

module tcf_reset (
    input  logic core_clk,
    input  logic ring_clk,
    input  logic core_rst_n,
    input  logic ring_rst_n,
    output logic core_reset,
    output logic ring_reset,
    output logic core_reset_ring,
    output logic ring_reset_core
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    logic core_rst_n_core;

    tcf_sync u_sync_core (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_n_core)
    );

    always_ff @(posedge core_clk) begin
        core_reset <= !core_rst_n_core;
    end

    // ------------------------------------------------------------------------
    // Ring reset
    // ------------------------------------------------------------------------
    logic ring_rst_n_ring;

    tcf_sync u_sync_ring (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_rst_n_ring)
    );

    always_ff @(posedge ring_clk) begin
        ring_reset <= !ring_rst_n_ring;
    end

    // ------------------------------------------------------------------------
    // Each reset seen from the other clock
    // ------------------------------------------------------------------------
    // These take the pin through their own synchronizer and skip the extra
    // register. The ring side must see a core reset no later than the
    // acknowledge toggle that the core side resets, and the shorter path
    // keeps that order.
    logic core_rst_n_ring;
    logic ring_rst_n_core;

    tcf_sync u_sync_core_ring (
        .clk (ring_clk),
        .d   (core_rst_n),
        .q   (core_rst_n_ring)
    );

    tcf_sync u_sync_ring_core (
        .clk (core_clk),
        .d   (ring_rst_n),
        .q   (ring_rst_n_core)
    );

    assign core_reset_ring = !core_rst_n_ring;
    assign ring_reset_core = !ring_rst_n_core;

endmodule
