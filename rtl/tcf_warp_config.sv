// ============================================================================
// tcf_warp_config.sv : warp transform, table and status registers
// ============================================================================

module tcf_warp_config (
    input  logic               core_clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               cfg_valid,
    input  logic               cfg_write,
    input  logic [7:0]         cfg_addr,
    input  logic [31:0]        cfg_wdata,
    output logic [31:0]        cfg_rdata,
    input  logic               busy,
    input  logic               transform_open,
    output logic signed [15:0] yaw,
    output logic signed [15:0] pitch,
    output logic signed [15:0] roll,
    output logic signed [15:0] tx,
    output logic signed [15:0] ty,
    output logic signed [15:0] tz,
    output logic [2:0]         table_write,
    output logic [7:0]         table_index,
    output logic [63:0]        table_data
);

    localparam logic [7:0] ADDR_COMMIT  = 8'h06;
    localparam logic [7:0] ADDR_TABLE   = 8'h08;
    localparam logic [7:0] ADDR_DATA_LO = 8'h09;
    localparam logic [7:0] ADDR_DATA_HI = 8'h0A;
    localparam logic [7:0] ADDR_STATUS  = 8'h0B;

    // ------------------------------------------------------------------------
    // Access registers
    // ------------------------------------------------------------------------
    logic       access_clock;
    logic       access_valid;
    logic       access_write;
    logic [7:0] access_addr;
    logic       writing;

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

    assign writing = access_valid & access_write;

    // ------------------------------------------------------------------------
    // Shadow transform
    // ------------------------------------------------------------------------
    // Loaded from the pins in the cycle after the strobe, while the top still
    // holds cfg_wdata.
    logic [5:0][15:0] shadow;

    for (genvar k = 0; k < 6; k++) begin : g_shadow
        logic shadow_clock;

        tcf_clock_gate u_gate_shadow (
            .clk       (core_clk),
            .enable    ((writing & (access_addr == 8'(k))) | reset),
            .scan_en   (scan_en),
            .gated_clk (shadow_clock)
        );

        logic [15:0] value;

        always_ff @(posedge shadow_clock) begin
            if (reset) begin
                value <= '0;
            end else begin
                value <= cfg_wdata[15:0];
            end
        end

        assign shadow[k] = value;
    end

    // ------------------------------------------------------------------------
    // Commit and active transform
    // ------------------------------------------------------------------------
    logic             commit;
    logic             commit_set;
    logic             load;
    logic             active_clock;
    logic [5:0][15:0] active;

    assign commit_set = writing & (access_addr == ADDR_COMMIT) & cfg_wdata[0];
    assign load       = commit & transform_open;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            commit <= 1'b0;
        end else if (commit_set) begin
            commit <= 1'b1;
        end else if (load) begin
            commit <= 1'b0;
        end
    end

    tcf_clock_gate u_gate_active (
        .clk       (core_clk),
        .enable    (load | reset),
        .scan_en   (scan_en),
        .gated_clk (active_clock)
    );

    always_ff @(posedge active_clock) begin
        if (reset) begin
            active <= '0;
        end else begin
            active <= shadow;
        end
    end

    assign yaw   = active[0];
    assign pitch = active[1];
    assign roll  = active[2];
    assign tx    = active[3];
    assign ty    = active[4];
    assign tz    = active[5];

    // ------------------------------------------------------------------------
    // Table address and low data word
    // ------------------------------------------------------------------------
    logic        address_write;
    logic        step;
    logic        address_clock;
    logic [1:0]  table_select;
    logic        low_clock;
    logic [31:0] data_low;

    assign address_write = writing & (access_addr == ADDR_TABLE);

    tcf_clock_gate u_gate_address (
        .clk       (core_clk),
        .enable    (address_write | step | reset),
        .scan_en   (scan_en),
        .gated_clk (address_clock)
    );

    always_ff @(posedge address_clock) begin
        if (reset) begin
            table_select <= '0;
            table_index  <= '0;
        end else if (address_write) begin
            table_select <= cfg_wdata[9:8];
            table_index  <= cfg_wdata[7:0];
        end else begin
            table_index  <= table_index + 8'd1;
        end
    end

    tcf_clock_gate u_gate_low (
        .clk       (core_clk),
        .enable    ((writing & (access_addr == ADDR_DATA_LO)) | reset),
        .scan_en   (scan_en),
        .gated_clk (low_clock)
    );

    always_ff @(posedge low_clock) begin
        if (reset) begin
            data_low <= '0;
        end else begin
            data_low <= cfg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Table word write
    // ------------------------------------------------------------------------
    // The macro is written one cycle after the HI access, and the index steps
    // at the same edge. Busy is the warp state of the HI cycle, seen a cycle
    // late, and counts a beat at the input because that beat reads the beam
    // and azimuth macros in the write cycle.
    logic        high_write;
    logic        drop;
    logic        high_clock;
    logic [31:0] data_high;

    assign high_write = writing & (access_addr == ADDR_DATA_HI);
    assign drop       = busy | (table_select == 2'd3);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            step <= 1'b0;
        end else begin
            step <= high_write;
        end
    end

    tcf_clock_gate u_gate_high (
        .clk       (core_clk),
        .enable    (high_write),
        .scan_en   (scan_en),
        .gated_clk (high_clock)
    );

    always_ff @(posedge high_clock) begin
        data_high <= cfg_wdata;
    end

    assign table_write = (step & !drop) ? 3'(3'b001 << table_select) : 3'b000;

    assign table_data = {data_high, data_low};

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    logic dropped;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            dropped <= 1'b0;
        end else if (step & drop) begin
            dropped <= 1'b1;
        end else if (writing & (access_addr == ADDR_STATUS) & cfg_wdata[0]) begin
            dropped <= 1'b0;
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
        if (access_addr < 8'h06) begin
            cfg_rdata <= {16'd0, shadow[access_addr[2:0]]};
        end else begin
            case (access_addr)
                ADDR_COMMIT:  cfg_rdata <= {31'd0, commit};
                ADDR_TABLE:   cfg_rdata <= {22'd0, table_select, table_index};
                ADDR_DATA_LO: cfg_rdata <= data_low;
                ADDR_STATUS:  cfg_rdata <= {30'd0, busy, dropped};
                default:      cfg_rdata <= '0;
            endcase
        end
    end

endmodule
