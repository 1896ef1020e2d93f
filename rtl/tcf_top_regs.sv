// ============================================================================
// tcf_top_regs.sv : top control, status and event counters
// ============================================================================

module tcf_top_regs (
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
    input  logic [3:0]  status,
    input  logic        count_frame,
    input  logic        count_point,
    input  logic        count_malformed,
    input  logic        count_truncated,
    input  logic [3:0]  count_shift,
    input  logic [3:0]  count_outside,
    input  logic [3:0]  count_behind,
    input  logic [3:0]  count_late,
    output logic [3:0]  max_shift
);

    localparam logic [7:0] ADDR_CTRL         = 8'h00;
    localparam logic [7:0] ADDR_STATUS       = 8'h01;
    localparam logic [7:0] ADDR_FRAME_COUNT  = 8'h02;
    localparam logic [7:0] ADDR_POINT_COUNT  = 8'h03;
    localparam logic [7:0] ADDR_DROP_SHIFT   = 8'h04;
    localparam logic [7:0] ADDR_DROP_OUTSIDE = 8'h05;
    localparam logic [7:0] ADDR_DROP_BEHIND  = 8'h06;
    localparam logic [7:0] ADDR_DROP_LATE    = 8'h07;
    localparam logic [7:0] ADDR_MALFORMED    = 8'h08;
    localparam logic [7:0] ADDR_TRUNCATED    = 8'h09;

    // ------------------------------------------------------------------------
    // TOP_CTRL
    // ------------------------------------------------------------------------
    logic ctrl_write;
    logic ctrl_clk;

    assign ctrl_write = cfg_valid && cfg_write && (cfg_addr == ADDR_CTRL);

    tcf_clock_gate u_ctrl_gate (
        .clk       (core_clk),
        .enable    (reset || ctrl_write),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    // A shift of 15 leaves no slack in the window, so a write of 15 stores 14
    always_ff @(posedge ctrl_clk) begin
        if (reset) begin
            max_shift <= 4'd14;
        end else if (cfg_wdata[3:0] == 4'd15) begin
            max_shift <= 4'd14;
        end else begin
            max_shift <= cfg_wdata[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    logic [31:0] frame_count;
    logic [31:0] point_count;
    logic [31:0] drop_shift;
    logic [31:0] drop_outside;
    logic [31:0] drop_behind;
    logic [31:0] drop_late;
    logic [31:0] malformed;
    logic [31:0] truncated;

    tcf_top_counter u_frame_count (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment ({3'd0, count_frame}),
        .count     (frame_count)
    );

    tcf_top_counter u_point_count (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment ({3'd0, count_point}),
        .count     (point_count)
    );

    tcf_top_counter u_drop_shift (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment (count_shift),
        .count     (drop_shift)
    );

    tcf_top_counter u_drop_outside (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment (count_outside),
        .count     (drop_outside)
    );

    tcf_top_counter u_drop_behind (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment (count_behind),
        .count     (drop_behind)
    );

    tcf_top_counter u_drop_late (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment (count_late),
        .count     (drop_late)
    );

    tcf_top_counter u_malformed (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment ({3'd0, count_malformed}),
        .count     (malformed)
    );

    tcf_top_counter u_truncated (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment ({3'd0, count_truncated}),
        .count     (truncated)
    );

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    logic        read_pending;
    logic        read_clk;
    logic [31:0] read_word;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= cfg_valid && !cfg_write;
        end
    end

    always_comb begin
        case (cfg_addr)
            ADDR_CTRL:         read_word = {28'd0, max_shift};
            ADDR_STATUS:       read_word = {28'd0, status};
            ADDR_FRAME_COUNT:  read_word = frame_count;
            ADDR_POINT_COUNT:  read_word = point_count;
            ADDR_DROP_SHIFT:   read_word = drop_shift;
            ADDR_DROP_OUTSIDE: read_word = drop_outside;
            ADDR_DROP_BEHIND:  read_word = drop_behind;
            ADDR_DROP_LATE:    read_word = drop_late;
            ADDR_MALFORMED:    read_word = malformed;
            ADDR_TRUNCATED:    read_word = truncated;
            default:           read_word = '0;
        endcase
    end

    tcf_clock_gate u_read_gate (
        .clk       (core_clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        cfg_rdata <= read_word;
    end

endmodule
