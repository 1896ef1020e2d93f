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
        end else begin
            prev_ended   <= prev_ended_next;
            prev_started <= column_load || (prev_started && !wipe_done);
        end
    end

    // prev_valid itself selects last, because it is the late input
    logic        column_take;
    logic [11:0] column_held;
    logic [11:0] column_ready;
    logic [11:0] last_next;

    assign column_take  = prev_ready && !reset;
    assign column_ready = column_take ? prev_in_column : column_held;

    always_comb begin
        if (reset || (wipe_done && !release_wait)) begin
            column_held = '0;
        end else if (release_wait) begin
            column_held = prev_pin[44:33];
        end else begin
            column_held = last_column;
        end
    end

    tcf_top_select #(.WIDTH(12)) u_last_select (
        .select (prev_valid),
        .chosen (column_ready),
        .other  (column_held),
        .value  (last_next)
    );

    always_ff @(posedge core_clk) begin
        last_column <= last_next;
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
    logic        check_enable;
    logic        ready_enable;
    logic        clear_enable;
    logic        same_group;
    logic        ready_next;
    logic        truncate;
    logic        limit_ok;
    logic        clear_issue;
    logic        column_move;
    logic [3:0]  clear_bank;
    logic [3:0]  load_early;
    logic [3:0]  pop_early;
    logic [3:0]  pop_enable;

    assign cur_column = cur_data[70:59];
    assign cur_beam   = cur_data[58:52];
    assign cur_first  = cur_data[71];
    assign cur_accept = cur_ready && cur_valid;

    logic [3:0] op_load;

    assign limit_ok     = ($signed({1'b0, retire_column}) <= acc_limit);
    assign check_enable = !cur_ready && running && !cur_ended;
    assign ready_enable = check_enable && limit_ok;
    assign clear_enable = ready_enable && !vote_valid;

    tcf_top_check u_check (
        .cur_valid     (cur_valid),
        .cur_first     (cur_first),
        .cur_column    (cur_column),
        .cur_beam      (cur_beam),
        .retire_column (retire_column),
        .retire_beam   (retire_beam),
        .cur_started   (cur_started),
        .check_enable  (check_enable),
        .ready_enable  (ready_enable),
        .clear_enable  (clear_enable),
        .pop_early     (pop_early),
        .pop_enable    (pop_enable),
        .load_early    (load_early),
        .same_group    (same_group),
        .ready_next    (ready_next),
        .truncate      (truncate),
        .clear_issue   (clear_issue),
        .column_move   (column_move),
        .clear_bank    (clear_bank),
        .load          (op_load),
        .pop           (pop)
    );

    // ------------------------------------------------------------------------
    // Skipped-pixel clears
    // ------------------------------------------------------------------------
    // The group of four beams at the pointer has one pixel in each bank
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
        end
    end

    // ------------------------------------------------------------------------
    // Retire pointer and current-frame state
    // ------------------------------------------------------------------------
    logic at_last_pixel;

    assign at_last_pixel = (retire_column == LAST_COLUMN) && (retire_beam == LAST_BEAM);

    // Next pointer for each outcome, from registers only, so that the check
    // outputs pick one last. A clear never comes with an accept or a wipe
    // end, because the check is off while cur_ready is high or wiping is.
    logic        retire_clear;
    logic [11:0] column_idle;
    logic [6:0]  beam_idle;
    logic [11:0] column_accept;
    logic [6:0]  beam_accept;
    logic [11:0] column_skip;
    logic [6:0]  beam_skip;
    logic [6:0]  beam_group;
    logic [11:0] column_valid;
    logic [6:0]  beam_valid;

    assign retire_clear = reset || wipe_done;

    always_comb begin
        column_idle   = retire_clear ? '0 : retire_column;
        beam_idle     = retire_clear ? '0 : retire_beam;
        column_accept = column_idle;
        beam_accept   = retire_beam + 7'd1;
        column_skip   = retire_column;
        beam_skip     = {retire_beam[6:2] + 5'd1, 2'b00};
        beam_group    = reset ? '0 : cur_beam;

        if (retire_beam == LAST_BEAM) begin
            column_accept = retire_column_step;
            beam_accept   = '0;
        end
        if (retire_beam[6:2] == 5'd31) begin
            column_skip = retire_column_step;
            beam_skip   = '0;
        end
        if (retire_clear) begin
            column_accept = '0;
            beam_accept   = '0;
            column_skip   = '0;
            beam_skip     = '0;
        end

        column_valid = cur_ready ? column_accept : column_idle;
        beam_valid   = cur_ready ? beam_accept : beam_idle;
    end

    // A clear within the group leaves the column, and cur_ready is low then
    logic [11:0] column_stay;
    logic [11:0] column_next;
    logic [6:0]  beam_stay;
    logic [6:0]  beam_clear;
    logic [6:0]  beam_next;

    tcf_top_select #(.WIDTH(12)) u_column_stay (
        .select (cur_valid),
        .chosen (column_valid),
        .other  (column_idle),
        .value  (column_stay)
    );

    tcf_top_select #(.WIDTH(12)) u_column_select (
        .select (column_move),
        .chosen (column_skip),
        .other  (column_stay),
        .value  (column_next)
    );

    tcf_top_select #(.WIDTH(7)) u_beam_stay (
        .select (cur_valid),
        .chosen (beam_valid),
        .other  (beam_idle),
        .value  (beam_stay)
    );

    tcf_top_select #(.WIDTH(7)) u_beam_clear (
        .select (same_group),
        .chosen (beam_group),
        .other  (beam_skip),
        .value  (beam_clear)
    );

    tcf_top_select #(.WIDTH(7)) u_beam_select (
        .select (clear_issue),
        .chosen (beam_clear),
        .other  (beam_stay),
        .value  (beam_next)
    );

    always_ff @(posedge core_clk) begin
        retire_column <= column_next;
        retire_beam   <= beam_next;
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
            cur_ready <= ready_next;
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
    logic [3:0][1:0] kind_next;
    logic [3:0][9:0] pixel_next;
    logic [3:0]      epoch_next;
    logic [3:0][17:0] range_next;
    logic [3:0][7:0] conf_next;

    assign vote_bank = {vote_pixel[52], vote_pixel[59] ^ vote_pixel[53]};

    // The clear decision comes from the pins, so it selects last between a
    // clear and whatever the registers alone would load
    logic [3:0]       splat_ready;
    logic [3:0][12:0] clear_op;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            logic [6:0] clear_row;
            /* verilator lint_on UNUSEDSIGNAL */
            load_early[k]  = 1'b1;
            splat_ready[k] = 1'b0;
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
                load_early[k]  = head_ready[k];
                splat_ready[k] = head_ready[k];
            end

            clear_row   = clear_beam[k];
            clear_op[k] = {KIND_CLEAR, retire_column[4:1], clear_row[6:1], retire_column[5]};
        end
    end

    // Pops other than a splat never wait for a clear
    logic [3:0] pop_other;

    assign pop_other  = (head_valid & head_noop) | head_late | head_behind;
    assign pop_early  = pop_other | splat_ready;
    assign pop_enable = splat_ready & ~pop_other;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            op_valid <= '0;
        end else begin
            op_valid <= op_load;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_op
        logic        op_clk;
        logic [12:0] op_next;
        logic [1:0]  kind;
        logic [9:0]  pixel;
        logic        epoch;
        logic [17:0] range0;
        logic [7:0]  conf0;
        logic [17:0] range1;
        logic [7:0]  conf1;

        // The gate opens on a superset of the load that the registers alone
        // decide, because the exact load comes from the current-scan pins
        // and missed the gate's enable setup by 90 ps after the tree. The
        // bank reads these registers only with op_valid, which stays exact.
        tcf_clock_gate u_op_gate (
            .clk       (core_clk),
            .enable    (load_early[k] || clear_enable),
            .scan_en   (scan_en),
            .gated_clk (op_clk)
        );

        tcf_top_select #(.WIDTH(13)) u_op_select (
            .select (clear_bank[k]),
            .chosen (clear_op[k]),
            .other  ({kind_next[k], pixel_next[k], epoch_next[k]}),
            .value  (op_next)
        );

        always_ff @(posedge op_clk) begin
            {kind, pixel, epoch} <= op_next;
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
