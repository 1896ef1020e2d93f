// ============================================================================
// tcf_bank.sv : slot memory bank for one pixel class
// ============================================================================

module tcf_bank #(
    parameter int SLOTS = 2
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out,
    input  logic        op_valid,
    input  logic [1:0]  op_kind,
    input  logic [9:0]  op_pixel,
    input  logic        op_epoch,
    input  logic [17:0] op_range0,
    input  logic [7:0]  op_conf0,
    input  logic [17:0] op_range1,
    input  logic [7:0]  op_conf1,
    output logic        res_valid,
    output logic [7:0]  res_conf0,
    output logic [1:0]  res_status0,
    output logic [7:0]  res_conf1,
    output logic [1:0]  res_status1,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata
);

    localparam int         MACROS     = 4 * SLOTS;
    localparam int         SOURCES    = 5;
    localparam logic [1:0] KIND_SPLAT = 2'd0;
    localparam logic [1:0] KIND_VOTE  = 2'd1;
    localparam logic [1:0] KIND_WIPE  = 2'd3;

    // Magnitude compare as a tree of greater and equal pairs, because a
    // generic compare is mapped as a ripple of majority cells.
    function automatic logic greater(input logic [17:0] a, input logic [17:0] b);
        logic [31:0] above;
        logic [31:0] equal;
        above = {14'b0, a & ~b};
        equal = {14'h3fff, ~(a ^ b)};
        for (int width = 16; width >= 1; width /= 2) begin
            for (int i = 0; i < width; i++) begin
                above[i] = above[2*i+1] | (equal[2*i+1] & above[2*i]);
                equal[i] = equal[2*i+1] & equal[2*i];
            end
        end
        return above[0];
    endfunction

    // ------------------------------------------------------------------------
    // Reset and scan
    // ------------------------------------------------------------------------
    logic reset;

    always_ff @(posedge core_clk) begin
        reset <= !rst_n;
    end

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    logic [3:0] tol_shift;
    logic [7:0] tol_floor;
    logic [7:0] conf_up;
    logic [7:0] conf_down;
    logic       drop;

    tcf_bank_config u_config (
        .core_clk  (core_clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .cfg_valid (cfg_valid),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata),
        .drop      (drop),
        .tol_shift (tol_shift),
        .tol_floor (tol_floor),
        .conf_up   (conf_up),
        .conf_down (conf_down)
    );

    // ------------------------------------------------------------------------
    // B0 operation register
    // ------------------------------------------------------------------------
    logic             b0_clock;
    logic             b0_valid;
    logic [1:0]       b0_kind;
    logic [9:0]       b0_pixel;
    logic             b0_epoch;
    logic [1:0][17:0] b0_range;
    logic [1:0][7:0]  b0_conf;

    tcf_clock_gate u_gate_b0 (
        .clk       (core_clk),
        .enable    (op_valid),
        .scan_en   (scan_en),
        .gated_clk (b0_clock)
    );

    always_ff @(posedge core_clk) begin
        if (reset) begin
            b0_valid <= 1'b0;
        end else begin
            b0_valid <= op_valid;
        end
    end

    always_ff @(posedge b0_clock) begin
        b0_kind     <= op_kind;
        b0_pixel    <= op_pixel;
        b0_epoch    <= op_epoch;
        b0_range[0] <= op_range0;
        b0_range[1] <= op_range1;
        b0_conf[0]  <= op_conf0;
        b0_conf[1]  <= op_conf1;
    end

    // ------------------------------------------------------------------------
    // B1 read address and windows
    // ------------------------------------------------------------------------
    logic [6:0]       b0_word;
    logic [1:0][17:0] window_low;
    logic [1:0][17:0] window_high;

    assign b0_word = (b0_kind == KIND_WIPE) ? b0_pixel[6:0] : b0_pixel[7:1];

    for (genvar j = 0; j < 2; j++) begin : g_window
        tcf_bank_window u_window (
            .range_value (b0_range[j]),
            .tol_shift   (tol_shift),
            .tol_floor   (tol_floor),
            .low         (window_low[j]),
            .high        (window_high[j])
        );
    end

    logic             b1_clock;
    logic             b1_valid;
    logic [1:0]       b1_kind;
    logic [1:0]       b1_group;
    logic [6:0]       b1_word;
    logic             b1_half;
    logic             b1_epoch;
    logic [1:0][17:0] b1_range;
    logic [1:0][7:0]  b1_conf;
    logic [1:0][17:0] b1_low;
    logic [1:0][17:0] b1_high;

    tcf_clock_gate u_gate_b1 (
        .clk       (core_clk),
        .enable    (b0_valid),
        .scan_en   (scan_en),
        .gated_clk (b1_clock)
    );

    always_ff @(posedge core_clk) begin
        if (reset) begin
            b1_valid <= 1'b0;
        end else begin
            b1_valid <= b0_valid;
        end
    end

    always_ff @(posedge b1_clock) begin
        b1_kind            <= b0_kind;
        b1_group           <= b0_pixel[9:8];
        b1_word            <= b0_word;
        b1_half            <= b0_pixel[0];
        b1_epoch           <= b0_epoch;
        b1_range           <= b0_range;
        b1_conf            <= b0_conf;
        b1_low             <= window_low;
        b1_high            <= window_high;
    end

    // ------------------------------------------------------------------------
    // Forwarding decision
    // ------------------------------------------------------------------------
    // The read issued by B1 is captured at the edge that completes the B2
    // write, and a read of a word written at the same edge returns undefined
    // data. The op in B1 therefore takes the word from the forwarding
    // register instead, or zero behind a wipe, which writes every group.
    logic [1:0]       b2_kind;
    logic [1:0]       b2_group;
    logic [6:0]       b2_word;
    logic             b2_half;
    logic             b2_valid;
    logic             b1_reads;
    logic             collision;
    logic             forward_load;

    assign b1_reads  = b1_valid & (b1_kind != KIND_WIPE);
    assign collision = b1_reads & b2_valid & (b1_word == b2_word)
                     & ((b2_kind == KIND_WIPE) | (b1_group == b2_group));

    assign forward_load = collision & (b2_kind != KIND_WIPE);

    // ------------------------------------------------------------------------
    // Slot memories
    // ------------------------------------------------------------------------
    logic [MACROS-1:0][63:0]  read_data;
    logic [SLOTS-1:0][31:0]   write_slot;
    logic [63:0]              write_mask;

    always_comb begin
        if (b2_kind == KIND_WIPE) begin
            write_mask = '1;
        end else if (b2_half) begin
            write_mask = {{32{1'b1}}, {32{1'b0}}};
        end else begin
            write_mask = {{32{1'b0}}, {32{1'b1}}};
        end
    end

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
        localparam int SLOT  = macro / 4;
        localparam int GROUP = macro % 4;

        logic read_enable;
        logic write_enable;

        assign read_enable  = b1_reads & (b1_group == GROUP[1:0]);
        assign write_enable = b2_valid & ((b2_kind == KIND_WIPE) | (b2_group == GROUP[1:0]));

        tcf_sram_1r1w_128x64 u_sram (
            .clk     (core_clk),
            .rd_en   (read_enable),
            .rd_addr (b1_word),
            .rd_data (read_data[macro]),
            .wr_en   (write_enable),
            .wr_addr (b2_word),
            .wr_data ({write_slot[SLOT], write_slot[SLOT]}),
            .wr_mask (write_mask)
        );
    end

    // ------------------------------------------------------------------------
    // B2 operation register
    // ------------------------------------------------------------------------
    // Sources 0 to 3 are the macro groups and source 4 is the forwarding
    // register, which gives zero behind a wipe. b2_source is one-hot, so
    // every select below is a flat AND-OR on register outputs.
    logic                   b2_clock;
    logic                   b2_epoch;
    logic [1:0][17:0]       b2_range;
    logic [1:0][7:0]        b2_conf;
    logic [1:0][17:0]       b2_low;
    logic [1:0][17:0]       b2_high;
    logic [SOURCES-1:0]     b2_source;
    logic [SOURCES-1:0]     b1_source;
    logic [1:0]             b1_forward;

    // The half select gets a copy for each macro's read word. One register
    // drove all 1,024 select inputs through about 280 ps of buffers, which
    // put it behind the read data on the write path.
    logic [MACROS-1:0]      b2_half_select;

    // The word selects get a copy for each slot, for the same reason
    logic [SLOTS-1:0][SOURCES-1:0] b2_source_select;
    logic [SLOTS-1:0][1:0]         b2_forward_select;

    tcf_clock_gate u_gate_b2 (
        .clk       (core_clk),
        .enable    (b1_valid),
        .scan_en   (scan_en),
        .gated_clk (b2_clock)
    );

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_half_select
        tcf_bank_copy u_copy (
            .clk (b2_clock),
            .d   (b1_half),
            .q   (b2_half_select[macro])
        );
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            b2_valid <= 1'b0;
        end else begin
            b2_valid <= b1_valid;
        end
    end

    always_ff @(posedge b2_clock) begin
        b2_kind            <= b1_kind;
        b2_group           <= b1_group;
        b2_word            <= b1_word;
        b2_half            <= b1_half;
        b2_epoch           <= b1_epoch;
        b2_range           <= b1_range;
        b2_conf            <= b1_conf;
        b2_low             <= b1_low;
        b2_high            <= b1_high;
        b2_source          <= b1_source;
    end

    for (genvar g = 0; g < 4; g++) begin : g_b1_source
        assign b1_source[g] = !collision & (b1_group == 2'(g));
    end
    assign b1_source[4] = collision;

    assign b1_forward[0] = forward_load & (b1_half == b2_half);
    assign b1_forward[1] = forward_load & (b1_half != b2_half);

    for (genvar s = 0; s < SLOTS; s++) begin : g_select
        tcf_bank_copy #(
            .WIDTH (SOURCES)
        ) u_source_copy (
            .clk (b2_clock),
            .d   (b1_source),
            .q   (b2_source_select[s])
        );

        tcf_bank_copy #(
            .WIDTH (2)
        ) u_forward_copy (
            .clk (b2_clock),
            .d   (b1_forward),
            .q   (b2_forward_select[s])
        );
    end

    // ------------------------------------------------------------------------
    // Forwarding register
    // ------------------------------------------------------------------------
    logic                   forward_clock;
    logic [SLOTS-1:0][31:0] forward_written;
    logic [SLOTS-1:0][31:0] forward_other;
    logic [SLOTS-1:0][31:0] other_slot;

    tcf_clock_gate u_gate_forward (
        .clk       (core_clk),
        .enable    (forward_load),
        .scan_en   (scan_en),
        .gated_clk (forward_clock)
    );

    always_ff @(posedge forward_clock) begin
        forward_written <= write_slot;
        forward_other   <= other_slot;
    end

    // ------------------------------------------------------------------------
    // B2 source words
    // ------------------------------------------------------------------------
    logic [SOURCES-1:0][SLOTS-1:0][31:0] source_own;
    logic [SOURCES-1:0][SLOTS-1:0][31:0] source_other;

    for (genvar s = 0; s < SLOTS; s++) begin : g_source_word
        for (genvar g = 0; g < 4; g++) begin : g_group
            assign source_own[g][s]   = b2_half_select[4*s+g] ? read_data[4*s+g][63:32] : read_data[4*s+g][31:0];
            assign source_other[g][s] = b2_half_select[4*s+g] ? read_data[4*s+g][31:0]  : read_data[4*s+g][63:32];
        end

        assign source_own[4][s]   = ({32{b2_forward_select[s][0]}} & forward_written[s])
                                  | ({32{b2_forward_select[s][1]}} & forward_other[s]);
        assign source_other[4][s] = ({32{b2_forward_select[s][1]}} & forward_written[s])
                                  | ({32{b2_forward_select[s][0]}} & forward_other[s]);
    end

    // ------------------------------------------------------------------------
    // B2 slot compares per source
    // ------------------------------------------------------------------------
    // The compares run on every source at once and only their results pass
    // the source select, which keeps the select off the compare inputs.
    logic [SOURCES-1:0][SLOTS-1:0]      source_live;
    logic [SOURCES-1:0][SLOTS-1:0]      source_beyond;
    logic [SOURCES-1:0][1:0][SLOTS-1:0] source_in_window;

    logic [SOURCES-1:0][SLOTS-1:0][17:0] source_range;
    logic [SOURCES-1:0][SLOTS-1:0]       source_in_second;

    for (genvar k = 0; k < SOURCES; k++) begin : g_compare
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            assign source_range[k][s] = source_own[k][s][29:12];
            assign source_live[k][s]  = source_own[k][s][31] & (source_own[k][s][30] == b2_epoch);

            assign source_beyond[k][s]       = greater(source_range[k][s], b2_high[0]);
            assign source_in_window[k][0][s] = !greater(b2_low[0], source_range[k][s]) & !source_beyond[k][s];
            assign source_in_window[k][1][s] = source_in_second[k][s];
        end
    end

    // The second window feeds only the vote. Its compares sit in a module
    // that synthesis keeps whole, so they are mapped as trees.
    tcf_bank_compare #(
        .SLOTS (SLOTS)
    ) u_compare (
        .slot_range (source_range),
        .low        (b2_low[1]),
        .high       (b2_high[1]),
        .in_window  (source_in_second)
    );

    // ------------------------------------------------------------------------
    // B2 source select
    // ------------------------------------------------------------------------
    logic [SLOTS-1:0][31:0] own_slot;
    logic [SLOTS-1:0]       live;
    logic [SLOTS-1:0]       beyond;
    logic [1:0][SLOTS-1:0]  in_window;

    logic [SOURCES-1:0][SLOTS-1:0] select_by_source;

    for (genvar k = 0; k < SOURCES; k++) begin : g_select_by_source
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            assign select_by_source[k][s] = b2_source_select[s][k];
        end
    end

    always_comb begin
        logic [SLOTS-1:0][31:0] own_row;
        logic [SLOTS-1:0][31:0] other_row;
        logic [1:0][SLOTS-1:0]  window_row;
        logic [SLOTS-1:0]       select_row;
        own_slot   = '0;
        other_slot = '0;
        live       = '0;
        beyond     = '0;
        in_window  = '0;
        for (int k = 0; k < SOURCES; k++) begin
            own_row    = source_own[k];
            other_row  = source_other[k];
            window_row = source_in_window[k];
            select_row = select_by_source[k];
            for (int s = 0; s < SLOTS; s++) begin
                own_slot[s]   = own_slot[s]   | ({32{select_row[s]}} & own_row[s]);
                other_slot[s] = other_slot[s] | ({32{select_row[s]}} & other_row[s]);
            end
            live         = live         | ({SLOTS{b2_source[k]}} & source_live[k]);
            beyond       = beyond       | ({SLOTS{b2_source[k]}} & source_beyond[k]);
            in_window[0] = in_window[0] | ({SLOTS{b2_source[k]}} & window_row[0]);
            in_window[1] = in_window[1] | ({SLOTS{b2_source[k]}} & window_row[1]);
        end
    end

    // ------------------------------------------------------------------------
    // B2 write data
    // ------------------------------------------------------------------------
    logic splat_drop;

    tcf_bank_splat #(
        .SLOTS (SLOTS)
    ) u_splat (
        .apply       (b2_kind == KIND_SPLAT),
        .slot        (own_slot),
        .live        (live),
        .in_window   (in_window[0]),
        .beyond      (beyond),
        .epoch       (b2_epoch),
        .range_value (b2_range[0]),
        .confidence  (b2_conf[0]),
        .result      (write_slot),
        .drop        (splat_drop)
    );

    assign drop = b2_valid & splat_drop;

    // ------------------------------------------------------------------------
    // B2 vote result
    // ------------------------------------------------------------------------
    logic [1:0][7:0] vote_confidence;
    logic [1:0][1:0] vote_status;

    tcf_bank_vote #(
        .SLOTS (SLOTS)
    ) u_vote (
        .slot        (own_slot),
        .live        (live),
        .in_window   (in_window),
        .range_value (b2_range),
        .return_conf (b2_conf),
        .conf_up     (conf_up),
        .conf_down   (conf_down),
        .confidence  (vote_confidence),
        .status      (vote_status)
    );

    // ------------------------------------------------------------------------
    // B3 result register
    // ------------------------------------------------------------------------
    logic b2_vote;
    logic result_clock;

    assign b2_vote = b2_valid & (b2_kind == KIND_VOTE);

    tcf_clock_gate u_gate_result (
        .clk       (core_clk),
        .enable    (b2_vote),
        .scan_en   (scan_en),
        .gated_clk (result_clock)
    );

    always_ff @(posedge core_clk) begin
        if (reset) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= b2_vote;
        end
    end

    always_ff @(posedge result_clock) begin
        res_conf0   <= vote_confidence[0];
        res_status0 <= vote_status[0];
        res_conf1   <= vote_confidence[1];
        res_status1 <= vote_status[1];
    end

endmodule
