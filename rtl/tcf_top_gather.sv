// ============================================================================
// tcf_top_gather.sv : vote tag pipeline, result gather and output
// ============================================================================

module tcf_top_gather (
    input  logic             core_clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             vote_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [71:0]      vote_pixel,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [3:0]       res_valid,
    input  logic [3:0][7:0]  res_conf0,
    input  logic [3:0][1:0]  res_status0,
    input  logic [3:0][7:0]  res_conf1,
    input  logic [3:0][1:0]  res_status1,
    output logic             out_valid,
    output logic [79:0]      out_data
);

    // Pixel accepted in cycle a: pin register in a+1, tag stages a+2 to a+6,
    // gather register a+7, output register a+8
    localparam int STAGES = 5;

    // ------------------------------------------------------------------------
    // Tag fields
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [1:0]  bank;
        logic        frame_start;
        logic [11:0] column;
        logic [6:0]  beam;
        logic [17:0] range1;
        logic [17:0] range0;
    } tag_t;

    tag_t entry_tag;

    assign entry_tag.bank        = {vote_pixel[52], vote_pixel[59] ^ vote_pixel[53]};
    assign entry_tag.frame_start = vote_pixel[71];
    assign entry_tag.column      = vote_pixel[70:59];
    assign entry_tag.beam        = vote_pixel[58:52];
    assign entry_tag.range1      = vote_pixel[43:26];
    assign entry_tag.range0      = vote_pixel[17:0];

    // ------------------------------------------------------------------------
    // Tag pipeline
    // ------------------------------------------------------------------------
    logic [STAGES-1:0] tag_valid;
    tag_t              tag [STAGES];
    logic [STAGES-1:0] tag_clk;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[STAGES-2:0], vote_valid};
        end
    end

    tcf_clock_gate u_tag_gate0 (
        .clk       (core_clk),
        .enable    (vote_valid),
        .scan_en   (scan_en),
        .gated_clk (tag_clk[0])
    );

    tag_t first_tag;

    always_ff @(posedge tag_clk[0]) begin
        first_tag <= entry_tag;
    end

    assign tag[0] = first_tag;

    for (genvar stage = 1; stage < STAGES; stage++) begin : g_tag
        tag_t stored;

        tcf_clock_gate u_tag_gate (
            .clk       (core_clk),
            .enable    (tag_valid[stage-1]),
            .scan_en   (scan_en),
            .gated_clk (tag_clk[stage])
        );

        always_ff @(posedge tag_clk[stage]) begin
            stored <= tag[stage-1];
        end

        assign tag[stage] = stored;
    end

    // ------------------------------------------------------------------------
    // Gather register
    // ------------------------------------------------------------------------
    // The last stage's bank field is replaced by the one-hot select below
    // verilator lint_off UNUSEDSIGNAL
    tag_t        last_tag;
    // verilator lint_on UNUSEDSIGNAL
    logic        gather_valid;
    logic        gather_frame_start;
    logic [11:0] gather_column;
    logic [6:0]  gather_beam;
    logic [17:0] gather_range1;
    logic [17:0] gather_range0;
    logic [7:0] gather_conf0;
    logic [1:0] gather_status0;
    logic [7:0] gather_conf1;
    logic [1:0] gather_status1;
    logic       gather_clk;

    assign last_tag = tag[STAGES-1];

    // Bank select, one flop per bank
    // Each bank's result gates stand at that bank's pins, in the channel on
    // its own side of the warp. A shared two-bit select reached all four and
    // was routed over the warp, where no repeater can stand.
    // Only the bank field of the stage before the last is used here
    // verilator lint_off UNUSEDSIGNAL
    tag_t       select_tag;
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0] last_select;
    logic [3:0] result_select;

    assign select_tag = tag[STAGES-2];

    always_ff @(posedge tag_clk[STAGES-1]) begin
        last_select <= 4'b0001 << select_tag.bank;
    end

    assign result_select = last_select & res_valid;

    logic [7:0] result_conf0;
    logic [1:0] result_status0;
    logic [7:0] result_conf1;
    logic [1:0] result_status1;

    always_comb begin
        result_conf0   = '0;
        result_status0 = '0;
        result_conf1   = '0;
        result_status1 = '0;
        for (int bank = 0; bank < 4; bank++) begin
            result_conf0   = result_conf0   | ({8{result_select[bank]}} & res_conf0[bank]);
            result_status0 = result_status0 | ({2{result_select[bank]}} & res_status0[bank]);
            result_conf1   = result_conf1   | ({8{result_select[bank]}} & res_conf1[bank]);
            result_status1 = result_status1 | ({2{result_select[bank]}} & res_status1[bank]);
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= tag_valid[STAGES-1];
        end
    end

    tcf_clock_gate u_gather_gate (
        .clk       (core_clk),
        .enable    (tag_valid[STAGES-1]),
        .scan_en   (scan_en),
        .gated_clk (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
        gather_frame_start <= last_tag.frame_start;
        gather_column      <= last_tag.column;
        gather_beam        <= last_tag.beam;
        gather_range1      <= last_tag.range1;
        gather_range0      <= last_tag.range0;
        gather_conf0       <= result_conf0;
        gather_status0     <= result_status0;
        gather_conf1       <= result_conf1;
        gather_status1     <= result_status1;
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    logic output_clk;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= gather_valid;
        end
    end

    tcf_clock_gate u_output_gate (
        .clk       (core_clk),
        .enable    (gather_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_data <= {4'd0,
                     gather_frame_start,
                     gather_column,
                     gather_beam,
                     gather_status1,
                     gather_conf1,
                     gather_range1,
                     gather_status0,
                     gather_conf0,
                     gather_range0};
    end

endmodule
