// ============================================================================
// tcf_bank_config.sv : bank control and drop count registers
// ============================================================================

module tcf_bank_config (
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] cfg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0] cfg_rdata,
    input  logic        drop,
    output logic [3:0]  tol_shift,
    output logic [7:0]  tol_floor,
    output logic [7:0]  conf_up,
    output logic [7:0]  conf_down
);

    localparam logic [7:0] ADDR_CTRL  = 8'h00;
    localparam logic [7:0] ADDR_DROPS = 8'h01;

    // ------------------------------------------------------------------------
    // Access registers
    // ------------------------------------------------------------------------
    logic       access_clock;
    logic       access_valid;
    logic       access_write;
    logic [7:0] access_addr;

    tcf_clock_gate u_gate_access (
        .clk       (core_clk),
        .enable    (cfg_valid),
        .scan_en   (scan_en),
        .gated_clk (access_clock)
    );

    always_ff @(posedge core_clk) begin
        if (reset) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= cfg_valid;
        end
    end

    always_ff @(posedge access_clock) begin
        access_write <= cfg_write;
        access_addr  <= cfg_addr;
    end

    // ------------------------------------------------------------------------
    // BANK_CTRL
    // ------------------------------------------------------------------------
    // Loaded from the pins in the cycle after the strobe, while the top still
    // holds cfg_wdata. Bit 28 is left at the pins for the later revision.
    logic ctrl_write;
    logic ctrl_clock;

    assign ctrl_write = access_valid & access_write & (access_addr == ADDR_CTRL);

    tcf_clock_gate u_gate_ctrl (
        .clk       (core_clk),
        .enable    (ctrl_write | reset),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clock)
    );

    always_ff @(posedge ctrl_clock) begin
        if (reset) begin
            tol_shift <= 4'd6;
            tol_floor <= 8'd16;
            conf_up   <= 8'd16;
            conf_down <= 8'd32;
        end else begin
            tol_shift <= cfg_wdata[3:0];
            tol_floor <= cfg_wdata[11:4];
            conf_up   <= cfg_wdata[19:12];
            conf_down <= cfg_wdata[27:20];
        end
    end

    // ------------------------------------------------------------------------
    // BANK_DROPS
    // ------------------------------------------------------------------------
    // The drop is registered once before the count to keep the 32-bit
    // increment off the slot loop, so the count lags by one cycle.
    logic        drop_event;
    logic        drops_clock;
    logic [31:0] drops;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            drop_event <= 1'b0;
        end else begin
            drop_event <= drop;
        end
    end

    tcf_clock_gate u_gate_drops (
        .clk       (core_clk),
        .enable    ((drop_event & !(&drops)) | reset),
        .scan_en   (scan_en),
        .gated_clk (drops_clock)
    );

    always_ff @(posedge drops_clock) begin
        if (reset) begin
            drops <= '0;
        end else begin
            drops <= drops + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic rdata_clock;

    tcf_clock_gate u_gate_rdata (
        .clk       (core_clk),
        .enable    (access_valid),
        .scan_en   (scan_en),
        .gated_clk (rdata_clock)
    );

    always_ff @(posedge rdata_clock) begin
        case (access_addr)
            ADDR_CTRL:  cfg_rdata <= {4'b0, conf_down, conf_up, tol_floor, tol_shift};
            ADDR_DROPS: cfg_rdata <= drops;
            default:    cfg_rdata <= '0;
        endcase
    end

endmodule
