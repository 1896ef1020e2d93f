// ============================================================================
// tcf_top_sequencer.sv : stream acceptance, window sequencer and bank ports
// ============================================================================

module tcf_top_sequencer (
    input  logic             core_clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [3:0]       max_shift,

    input  logic             prev_valid,
    input  logic [45:0]      prev_data,
    output logic             prev_ready,
    input  logic             cur_valid,
    input  logic [71:0]      cur_data,
    output logic             cur_ready,

    output logic             warp_valid,
    output logic [45:0]      warp_data,
    input  logic             pt_valid,
    output logic             pt_hold,
    output logic             xform_open,

    input  logic             push,
    input  logic [11:0]      push_source,
    input  logic             almost_full,
    input  logic [3:0]       head_valid,
    input  logic [3:0]       head_noop,
    input  logic [3:0][11:0] head_column,
    input  logic [3:0][9:0]  head_pixel,
    input  logic [3:0]       head_epoch,
    input  logic [3:0][17:0] head_range,
    input  logic [3:0][7:0]  head_conf,
    input  logic [3:0][11:0] head_source,
    output logic [3:0]       pop,

    output logic [3:0]       op_valid,
    output logic [3:0][1:0]  op_kind,
    output logic [3:0][9:0]  op_pixel,
    output logic [3:0]       op_epoch,
    output logic [3:0][17:0] op_range0,
    output logic [3:0][7:0]  op_conf0,
    output logic [3:0][17:0] op_range1,
    output logic [3:0][7:0]  op_conf1,

    output logic             vote_valid,
    output logic [71:0]      vote_pixel,

    output logic [3:0]       status,
    output logic             count_frame,
    output logic             count_point,
    output logic             count_malformed,
    output logic             count_truncated,
    output logic [3:0]       count_behind,
    output logic [3:0]       count_late
);

    localparam logic [1:0] KIND_SPLAT = 2'd0;
    localparam logic [1:0] KIND_VOTE  = 2'd1;
    localparam logic [1:0] KIND_CLEAR = 2'd2;
    localparam logic [1:0] KIND_WIPE  = 2'd3;

    localparam logic [11:0] LAST_COLUMN = 12'd4095;
    localparam logic [6:0]  LAST_BEAM   = 7'd127;

    // ------------------------------------------------------------------------
    // State registers
    // ------------------------------------------------------------------------
    logic               wiping;
    logic [6:0]         wipe_word;
    logic               partitions_live;
    logic               prev_ended;
    logic               prev_started;
    logic [11:0]        last_column;
    logic               cur_ended;
    logic               cur_started;
    logic [11:0]        retire_column;
    logic [6:0]         retire_beam;
    logic signed [12:0] acc_limit;
    logic [11:0]        last_pushed;
    logic [5:0]         warp_count;
    logic               stall;
    logic               prev_wait;
    logic [45:0]        prev_pin;

    logic running;
    logic wipe_issue;
    logic wipe_done;

    assign running    = !wiping;
    assign wipe_issue = wiping && partitions_live;
    assign wipe_done  = wipe_issue && (wipe_word == 7'd127);

    // ------------------------------------------------------------------------
    // Previous-frame acceptance
    // ------------------------------------------------------------------------
    logic        prev_accept;
    logic [11:0] prev_in_column;
    logic        column_fell;
    logic        malformed;
    logic        release_wait;
    logic        enter;
    logic [11:0] enter_column;
    logic        enter_last;
    logic        enter_drop;
    logic        taken;

    assign prev_accept    = prev_ready && prev_valid;
    assign prev_in_column = prev_data[44:33];
    assign malformed      = prev_accept && prev_started && column_fell;

    // A beat that ended the last frame by a lower column waits in the pin
    // register and is accepted again, without a second count, as the wipe ends
    assign release_wait = wipe_done && prev_wait;

    assign enter        = (prev_accept && !malformed) || release_wait;
    assign enter_column = prev_accept ? prev_in_column : prev_pin[44:33];
    assign enter_last   = prev_accept ? prev_data[45] : prev_pin[45];
    assign enter_drop   = prev_accept && !malformed && cur_ended;
    assign taken        = warp_valid && !stall;

    tcf_top_compare u_prev_compare (
        .value     (last_column),
        .reference (prev_in_column),
        .above     (column_fell)
    );

    // ------------------------------------------------------------------------
    // Previous-frame pin register
    // ------------------------------------------------------------------------
    logic prev_wait_next;
    logic prev_pin_clk;

    assign prev_wait_next = malformed || (prev_wait && !release_wait);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            warp_valid <= 1'b0;
            prev_wait  <= 1'b0;
        end else begin
            warp_valid <= (enter && !enter_drop) || (warp_valid && stall);
            prev_wait  <= prev_wait_next;
        end
    end

    tcf_clock_gate u_prev_pin_gate (
        .clk       (core_clk),
        .enable    (prev_accept),
        .scan_en   (scan_en),
        .gated_clk (prev_pin_clk)
    );

    always_ff @(posedge prev_pin_clk) begin
        prev_pin <= prev_data;
    end

    assign warp_data = prev_pin;

    // ------------------------------------------------------------------------
    // Previous-frame state
    // ------------------------------------------------------------------------
    logic prev_ended_next;
    logic column_load;

    // A malformed beat loads the column too, which keeps the compare out of
    // the load enable. The frame has ended then, so acc_limit ignores the
    // column until the wipe reloads it from the waiting beat.
    assign column_load = prev_accept || release_wait;

    always_comb begin
        if (wipe_done) begin
            prev_ended_next = release_wait && enter_last;
        end else begin
            prev_ended_next = prev_ended || malformed || (enter && enter_last);
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            prev_ended   <= 1'b0;
            prev_started <= 1'b0;
            last_column  <= '0;
        end else begin
            prev_ended   <= prev_ended_next;
            prev_started <= column_load || (prev_started && !wipe_done);
            if (column_load) begin
                last_column <= enter_column;
            end else if (wipe_done) begin
                last_column <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Warp occupancy and stall
    // ------------------------------------------------------------------------
    always_ff @(posedge core_clk) begin
        if (reset) begin
            warp_count <= '0;
            pt_hold    <= 1'b0;
            stall      <= 1'b0;
        end else begin
            warp_count <= warp_count + {5'd0, taken} - {5'd0, pt_valid};
            pt_hold    <= almost_full;
            stall      <= pt_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Current-scan check at the pins
    // ------------------------------------------------------------------------
    // Only compares against registers sit between cur_data and the cur_ready
    // and retire registers, because cur_data arrives half a period late
    logic [11:0] cur_column;
    logic [6:0]  cur_beam;
    logic        cur_first;
    logic        cur_accept;
    logic        presented;
    logic        same_group;
    logic        same_pixel;
    logic        earlier;
    logic        later;
    logic        restart;
    logic        truncate;
    logic        limit_ok;
    logic        clear_allowed;
    logic        clear_issue;
    logic [3:0]  clear_past;

    assign cur_column = cur_data[70:59];
    assign cur_beam   = cur_data[58:52];
    assign cur_first  = cur_data[71];
    assign cur_accept = cur_ready && cur_valid;

    tcf_top_check u_check (
        .cur_column    (cur_column),
        .cur_beam      (cur_beam),
        .retire_column (retire_column),
        .retire_beam   (retire_beam),
        .same_group    (same_group),
        .same_pixel    (same_pixel),
        .earlier       (earlier),
        .later         (later),
        .clear_past    (clear_past)
    );

    assign presented     = cur_valid && !cur_ready && running && !cur_ended;
    assign restart       = cur_first && cur_started;
    assign truncate      = presented && (earlier || restart);
    assign limit_ok      = ($signed({1'b0, retire_column}) <= acc_limit);
    assign clear_allowed = presented && !restart && !vote_valid && limit_ok;
    assign clear_issue   = clear_allowed && later;

    // ------------------------------------------------------------------------
    // Skipped-pixel clears
    // ------------------------------------------------------------------------
    // The group of four beams at the pointer has one pixel in each bank
    logic [3:0]      clear_bank;
    logic [3:0][6:0] clear_beam;
    logic [11:0]     retire_column_step;

    assign retire_column_step = retire_column + 12'd1;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [1:0] bank;
            logic [1:0] offset;

            bank          = 2'(k);
            offset        = {bank[0] ^ retire_column[0], bank[1]};
            clear_beam[k] = {retire_beam[6:2], offset};
            clear_bank[k] = clear_allowed && clear_past[k];
        end
    end

    // ------------------------------------------------------------------------
    // Retire pointer and current-frame state
    // ------------------------------------------------------------------------
    logic at_last_pixel;

    assign at_last_pixel = (retire_column == LAST_COLUMN) && (retire_beam == LAST_BEAM);

    always_ff @(posedge core_clk) begin
        if (reset || wipe_done) begin
            retire_column <= '0;
            retire_beam   <= '0;
        end else if (cur_accept) begin
            if (retire_beam == LAST_BEAM) begin
                retire_column <= retire_column_step;
                retire_beam   <= '0;
            end else begin
                retire_beam <= retire_beam + 7'd1;
            end
        end else if (clear_issue) begin
            if (same_group) begin
                retire_beam <= cur_beam;
            end else if (retire_beam[6:2] == 5'd31) begin
                retire_column <= retire_column_step;
                retire_beam   <= '0;
            end else begin
                retire_beam <= {retire_beam[6:2] + 5'd1, 2'b00};
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset || wipe_done) begin
            cur_ended   <= 1'b0;
            cur_started <= 1'b0;
        end else begin
            cur_ended   <= cur_ended || truncate || (cur_accept && at_last_pixel);
            cur_started <= cur_started || cur_accept;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            cur_ready <= 1'b0;
        end else begin
            cur_ready <= presented && same_pixel && !restart && limit_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Current-scan pin register
    // ------------------------------------------------------------------------
    logic cur_pin_clk;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            vote_valid <= 1'b0;
        end else begin
            vote_valid <= cur_accept;
        end
    end

    tcf_clock_gate u_cur_pin_gate (
        .clk       (core_clk),
        .enable    (cur_accept),
        .scan_en   (scan_en),
        .gated_clk (cur_pin_clk)
    );

    always_ff @(posedge cur_pin_clk) begin
        vote_pixel <= cur_data;
    end

    // ------------------------------------------------------------------------
    // Acceptance limit
    // ------------------------------------------------------------------------
    logic [3:0][11:0]   head_bound;
    logic [11:0]        least_low;
    logic [11:0]        least_high;
    logic [11:0]        least_source;
    logic               heads_any;
    logic               in_flight;
    logic               drained;
    logic [11:0]        bound;
    logic signed [12:0] margin;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            head_bound[k] = head_valid[k] ? head_source[k] : LAST_COLUMN;
        end
    end

    assign least_low    = (head_bound[1] < head_bound[0]) ? head_bound[1] : head_bound[0];
    assign least_high   = (head_bound[3] < head_bound[2]) ? head_bound[3] : head_bound[2];
    assign least_source = (least_high < least_low) ? least_high : least_low;

    assign heads_any = |head_valid;
    assign in_flight = (warp_count != 6'd0) || push || warp_valid;
    assign drained   = prev_ended && !in_flight && !heads_any;
    assign bound     = heads_any ? least_source : (in_flight ? last_pushed : last_column);
    assign margin    = $signed({9'd0, max_shift}) + 13'sd2;

    always_ff @(posedge core_clk) begin
        if (reset || !running) begin
            acc_limit <= -13'sd1;
        end else if (drained) begin
            acc_limit <= $signed({1'b0, LAST_COLUMN});
        end else begin
            acc_limit <= $signed({1'b0, bound}) - margin;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset || wipe_done) begin
            last_pushed <= '0;
        end else if (push) begin
            last_pushed <= push_source;
        end
    end

    // ------------------------------------------------------------------------
    // Frame boundary and wipe
    // ------------------------------------------------------------------------
    logic boundary;
    logic wiping_next;

    assign boundary    = running && cur_ended && drained;
    assign wiping_next = wiping ? !wipe_done : boundary;

    // The banks leave reset one cycle after the top, so the wipe waits for
    // the partition reset register to avoid losing its first words
    always_ff @(posedge core_clk) begin
        partitions_live <= !reset;
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            wiping     <= 1'b1;
            wipe_word  <= '0;
            xform_open <= 1'b1;
        end else begin
            wiping <= wiping_next;
            if (wipe_issue) begin
                wipe_word <= wipe_word + 7'd1;
            end
            if (boundary) begin
                xform_open <= 1'b1;
            end else if (enter) begin
                xform_open <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            prev_ready <= 1'b0;
        end else begin
            prev_ready <= !wiping_next && !prev_ended_next && !prev_wait_next && !almost_full;
        end
    end

    // ------------------------------------------------------------------------
    // Queue heads
    // ------------------------------------------------------------------------
    logic [12:0] window_end;
    logic [3:0]  head_late;
    logic [3:0]  head_behind;
    logic [3:0]  head_ready;

    assign window_end = {1'b0, retire_column} + 13'd32;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic live;

            live           = head_valid[k] && !head_noop[k];
            head_late[k]   = live && cur_ended;
            head_behind[k] = live && !cur_ended && (head_column[k] < retire_column);
            head_ready[k]  = live && !cur_ended && (head_column[k] >= retire_column)
                          && ({1'b0, head_column[k]} < window_end);
        end
    end

    // ------------------------------------------------------------------------
    // Bank operation registers
    // ------------------------------------------------------------------------
    logic [1:0]      vote_bank;
    logic [3:0]      op_load;
    logic [3:0]      splat_take;
    logic [3:0][1:0] kind_next;
    logic [3:0][9:0] pixel_next;
    logic [3:0]      epoch_next;
    logic [3:0][17:0] range_next;
    logic [3:0][7:0] conf_next;

    assign vote_bank = {vote_pixel[52], vote_pixel[59] ^ vote_pixel[53]};

    // The clear decision comes from the pins, so it selects last between a
    // clear and whatever the registers alone would load
    logic [3:0] early_load;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            early_load[k] = 1'b1;
            splat_take[k] = 1'b0;
            kind_next[k]  = KIND_SPLAT;
            pixel_next[k] = head_pixel[k];
            epoch_next[k] = head_epoch[k];
            range_next[k] = head_range[k];
            conf_next[k]  = head_conf[k];

            if (wipe_issue) begin
                kind_next[k]  = KIND_WIPE;
                pixel_next[k] = {3'd0, wipe_word};
                epoch_next[k] = 1'b0;
            end else if (vote_valid && (vote_bank == 2'(k))) begin
                kind_next[k]  = KIND_VOTE;
                pixel_next[k] = {vote_pixel[63:60], vote_pixel[58:53]};
                epoch_next[k] = vote_pixel[64];
                range_next[k] = vote_pixel[17:0];
                conf_next[k]  = vote_pixel[25:18];
            end else begin
                early_load[k] = head_ready[k];
                splat_take[k] = head_ready[k] && !clear_bank[k];
            end

            if (clear_bank[k]) begin
                kind_next[k]  = KIND_CLEAR;
                pixel_next[k] = {retire_column[4:1], clear_beam[k][6:1]};
                epoch_next[k] = retire_column[5];
            end

            op_load[k] = early_load[k] || clear_bank[k];
        end
    end

    assign pop = (head_valid & head_noop) | head_late | head_behind | splat_take;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            op_valid <= '0;
        end else begin
            op_valid <= op_load;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_op
        logic        op_clk;
        logic [1:0]  kind;
        logic [9:0]  pixel;
        logic        epoch;
        logic [17:0] range0;
        logic [7:0]  conf0;
        logic [17:0] range1;
        logic [7:0]  conf1;

        tcf_clock_gate u_op_gate (
            .clk       (core_clk),
            .enable    (op_load[k]),
            .scan_en   (scan_en),
            .gated_clk (op_clk)
        );

        always_ff @(posedge op_clk) begin
            kind   <= kind_next[k];
            pixel  <= pixel_next[k];
            epoch  <= epoch_next[k];
            range0 <= range_next[k];
            conf0  <= conf_next[k];
            range1 <= vote_pixel[43:26];
            conf1  <= vote_pixel[51:44];
        end

        assign op_kind[k]   = kind;
        assign op_pixel[k]  = pixel;
        assign op_epoch[k]  = epoch;
        assign op_range0[k] = range0;
        assign op_conf0[k]  = conf0;
        assign op_range1[k] = range1;
        assign op_conf1[k]  = conf1;
    end

    // ------------------------------------------------------------------------
    // Status and counter events
    // ------------------------------------------------------------------------
    function automatic logic [2:0] ones(input logic [3:0] flags);
        return {2'd0, flags[0]} + {2'd0, flags[1]} + {2'd0, flags[2]} + {2'd0, flags[3]};
    endfunction

    assign status          = {xform_open, wiping, cur_ended, prev_ended};
    assign count_frame     = boundary;
    assign count_point     = prev_accept;
    assign count_malformed = malformed;
    assign count_truncated = truncate;
    assign count_behind    = {1'b0, ones(head_behind)};
    assign count_late      = {1'b0, ones(head_late)} + (enter_drop ? 4'd4 : 4'd0);

endmodule
