// ============================================================================
// tcf_top_regs_tb.sv : late-drop flag testbench of tcf_top_regs
// ============================================================================

`timescale 1ns/1ps

module tcf_top_regs_tb;

    // ========================================================================
    // Clock and pins
    // ========================================================================

    localparam real PERIOD     = 2.0;
    localparam real DRIVE      = 0.2;
    localparam int  LEAD       = 3;
    localparam int  TAIL       = 3;
    localparam int  MAX_ERRORS = 20;
    localparam int  WATCHDOG   = 20000;

    // Other events run through a read as well as before it
    localparam int          OTHER_CYCLES = 4;
    localparam logic [31:0] OTHER_COUNT  = 15 * (OTHER_CYCLES + LEAD + TAIL + 1);

    localparam logic [7:0] ADDR_CTRL         = 8'h00;
    localparam logic [7:0] ADDR_STATUS       = 8'h01;
    localparam logic [7:0] ADDR_DROP_SHIFT   = 8'h04;
    localparam logic [7:0] ADDR_DROP_OUTSIDE = 8'h05;
    localparam logic [7:0] ADDR_DROP_BEHIND  = 8'h06;
    localparam logic [7:0] ADDR_DROP_LATE    = 8'h07;

    logic        core_clk        = 1'b0;
    logic        reset           = 1'b1;
    logic        cfg_valid       = 1'b0;
    logic        cfg_write       = 1'b0;
    logic [7:0]  cfg_addr        = '0;
    logic [31:0] cfg_wdata       = '0;
    logic [31:0] cfg_rdata;
    logic [3:0]  status          = '0;
    logic        count_frame     = 1'b0;
    logic        count_point     = 1'b0;
    logic        count_malformed = 1'b0;
    logic        count_truncated = 1'b0;
    logic [3:0]  count_shift     = '0;
    logic [3:0]  count_outside   = '0;
    logic [3:0]  count_behind    = '0;
    logic [3:0]  count_late      = '0;
    logic [3:0]  max_shift;

    tcf_top_regs dut (
        .core_clk        (core_clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .status          (status),
        .count_frame     (count_frame),
        .count_point     (count_point),
        .count_malformed (count_malformed),
        .count_truncated (count_truncated),
        .count_shift     (count_shift),
        .count_outside   (count_outside),
        .count_behind    (count_behind),
        .count_late      (count_late),
        .max_shift       (max_shift)
    );

    always #(PERIOD / 2.0) core_clk = ~core_clk;

    // ========================================================================
    // Reporting
    // ========================================================================

    int checks = 0;
    int errors = 0;

    function automatic void finish_run();
        if (errors == 0) begin
            $display("REGS BENCH PASS: %0d checks", checks);
            $finish;
        end else begin
            $display("REGS BENCH FAIL: %0d of %0d checks failed", errors, checks);
            $fatal(1, "tcf_top_regs_tb failed");
        end
    endfunction

    function automatic void check(bit condition, string label, string text);
        checks++;
        if (condition) return;
        errors++;
        $display("ERROR %s at %.1f ns: %s", label, $realtime, text);
        if (errors >= MAX_ERRORS) finish_run();
    endfunction

    initial begin
        repeat (WATCHDOG) @(posedge core_clk);
        errors++;
        $display("ERROR watchdog: no verdict after %0d cycles", WATCHDOG);
        finish_run();
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    typedef enum int {NO_DROP, BEHIND, LATE, SHIFT, OUTSIDE, OTHER_EVENTS} drop_t;

    function automatic string drop_name(drop_t kind);
        case (kind)
            BEHIND:       return "DROP_BEHIND";
            LATE:         return "DROP_LATE";
            SHIFT:        return "DROP_SHIFT";
            OUTSIDE:      return "DROP_OUTSIDE";
            OTHER_EVENTS: return "frame, point, malformed and truncated";
            default:      return "no drop";
        endcase
    endfunction

    // Inputs change one tenth of a period after the rising edge
    task automatic next_cycle();
        @(posedge core_clk);
        #(DRIVE);
    endtask

    task automatic set_drop(drop_t kind, logic [3:0] value);
        count_behind    = (kind == BEHIND)  ? value : 4'd0;
        count_late      = (kind == LATE)    ? value : 4'd0;
        count_shift     = (kind == SHIFT)   ? value : 4'd0;
        count_outside   = (kind == OUTSIDE) ? value : 4'd0;
        count_frame     = (kind == OTHER_EVENTS);
        count_point     = (kind == OTHER_EVENTS);
        count_malformed = (kind == OTHER_EVENTS);
        count_truncated = (kind == OTHER_EVENTS);
    endtask

    task automatic present_drop(drop_t kind, logic [3:0] value, int cycles);
        set_drop(kind, value);
        repeat (cycles) next_cycle();
        set_drop(NO_DROP, 4'd0);
        repeat (LEAD) next_cycle();
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    // cfg_valid is high in cycle 0 alone, cfg_addr, cfg_write and cfg_wdata
    // change in cycle 0 and are then held, and cfg_rdata is taken in cycle 2.
    // The drop is presented from cycle drop_first to drop_last. trace[k]
    // holds cfg_rdata as seen in cycle k.
    logic [31:0] trace [0:TAIL];
    logic [3:0]  access_status;

    task automatic access(logic write, logic [7:0] address, logic [31:0] data,
                          drop_t kind, logic [3:0] value, int drop_first, int drop_last,
                          output logic [31:0] word);
        access_status = 4'($urandom_range(15));
        status        = access_status;
        for (int k = -LEAD; k <= TAIL; k++) begin
            if (k >= 0) trace[k] = cfg_rdata;
            set_drop((k >= drop_first && k <= drop_last) ? kind : NO_DROP, value);
            cfg_valid = (k == 0);
            if (k == 0) begin
                cfg_write = write;
                cfg_addr  = address;
                cfg_wdata = data;
            end
            next_cycle();
        end
        word = trace[2];
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] word);
        access(1'b0, address, 32'd0, NO_DROP, 4'd0, 0, -1, word);
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, NO_DROP, 4'd0, 0, -1, unused);
    endtask

    // TOP_STATUS read with a drop from cycle drop_first to drop_last. Bits
    // 3:0 and 31:5 are checked on every read, and bit 4 is returned.
    task automatic read_status(drop_t kind, logic [3:0] value, int drop_first, int drop_last,
                               output logic flag);
        logic [31:0] word;
        access(1'b0, ADDR_STATUS, 32'd0, kind, value, drop_first, drop_last, word);
        check(word[3:0] === access_status, "(status) bits 3:0",
              $sformatf("TOP_STATUS[3:0] = %h with status = %h", word[3:0], access_status));
        check(word[31:5] === '0, "(status) bits 31:5",
              $sformatf("TOP_STATUS = %h has bits above 4 set", word));
        check(!$isunknown(word[4]), "(status) bit 4", "TOP_STATUS[4] is unknown");
        flag = word[4];
    endtask

    task automatic read_flag(output logic flag);
        read_status(NO_DROP, 4'd0, 0, -1, flag);
    endtask

    // Two reads without a drop, the second of which must show a clear flag
    task automatic clear_flag(string label);
        logic flag;
        read_flag(flag);
        read_flag(flag);
        check(flag === 1'b0, label, "a read without a drop left TOP_STATUS[4] set");
    endtask

    function automatic logic [7:0] drop_address(drop_t kind);
        return (kind == LATE) ? ADDR_DROP_LATE : ADDR_DROP_BEHIND;
    endfunction

    // ========================================================================
    // Test sequence
    // ========================================================================

    int          same_edge;
    logic        flag;
    logic        first_flag;
    logic [31:0] word;
    logic [31:0] old_count;
    logic [31:0] new_count;
    logic [7:0]  address;
    logic [3:0]  drop_values [2] = '{4'd1, 4'd15};

    initial begin
        // --------------------------------------------------------------------
        // Reset
        // --------------------------------------------------------------------
        repeat (5) next_cycle();
        reset = 1'b0;
        repeat (2) next_cycle();

        read_flag(flag);
        check(flag === 1'b0, "(d) reset", "TOP_STATUS[4] is not 0 after reset");

        // --------------------------------------------------------------------
        // Read timing
        // --------------------------------------------------------------------
        // DROP_BEHIND reads 0 and TOP_CTRL 14 after reset, so alternate reads
        // of the two show the edge that loads cfg_rdata
        read_register(ADDR_DROP_BEHIND, word);
        read_register(ADDR_CTRL, word);
        check(trace[1] === 32'd0 && trace[2] === 32'd14, "(timing) load edge",
              $sformatf("cfg_rdata = %h, %h, %h in the cycles after cfg_valid, not 0, 0, 14",
                        trace[0], trace[1], trace[2]));
        read_register(ADDR_DROP_BEHIND, word);
        check(trace[1] === 32'd14 && trace[2] === 32'd0, "(timing) load edge",
              $sformatf("cfg_rdata = %h, %h, %h in the cycles after cfg_valid, not 14, 14, 0",
                        trace[0], trace[1], trace[2]));

        // The drop cycle counted at the load edge is the first one whose
        // DROP_BEHIND read still shows the old count
        same_edge = TAIL + 1;
        for (int d = -LEAD; d <= TAIL; d++) begin
            read_register(ADDR_DROP_BEHIND, old_count);
            access(1'b0, ADDR_DROP_BEHIND, 32'd0, BEHIND, 4'd3, d, d, word);
            read_register(ADDR_DROP_BEHIND, new_count);
            check(new_count === old_count + 32'd3, "(timing) drop count",
                  $sformatf("DROP_BEHIND went from %0d to %0d after a drop of 3", old_count, new_count));
            if (word === old_count && same_edge > TAIL) same_edge = d;
            check(word === ((d < same_edge) ? old_count + 32'd3 : old_count), "(timing) drop count",
                  $sformatf("read of DROP_BEHIND with a drop in cycle %0d shows %0d, count %0d before",
                            d, word, old_count));
        end
        check(same_edge > -LEAD && same_edge <= TAIL, "(timing) drop count",
              "no drop cycle is counted exactly at the load edge of a read");
        if (same_edge <= -LEAD || same_edge > TAIL) finish_run();
        $display("INFO a drop in cycle %0d of a read is counted at the edge that loads cfg_rdata",
                 same_edge);

        // --------------------------------------------------------------------
        // Behind and late each set the flag
        // --------------------------------------------------------------------
        for (int i = 0; i < 2; i++) begin
            for (drop_t kind = BEHIND; kind <= LATE; kind = drop_t'(kind + 1)) begin
                address = drop_address(kind);
                read_register(address, old_count);
                clear_flag("(b) read clear");
                present_drop(kind, drop_values[i], 1);
                read_flag(flag);
                check(flag === 1'b1, "(e) set",
                      $sformatf("%s drop of %0d left TOP_STATUS[4] clear", drop_name(kind), drop_values[i]));
                read_register(address, new_count);
                check(new_count === old_count + 32'(drop_values[i]), "(e) set",
                      $sformatf("%s went from %0d to %0d after a drop of %0d",
                                drop_name(kind), old_count, new_count, drop_values[i]));
            end
        end

        // --------------------------------------------------------------------
        // Other counters leave the flag alone
        // --------------------------------------------------------------------
        for (drop_t kind = SHIFT; kind <= OTHER_EVENTS; kind = drop_t'(kind + 1)) begin
            clear_flag("(b) read clear");
            present_drop(kind, 4'd15, OTHER_CYCLES);
            read_status(kind, 4'd15, -LEAD, TAIL, flag);
            check(flag === 1'b0, "(f) other drops",
                  $sformatf("%s events set TOP_STATUS[4]", drop_name(kind)));
            read_flag(flag);
            check(flag === 1'b0, "(f) other drops",
                  $sformatf("%s events during a read set TOP_STATUS[4]", drop_name(kind)));
        end
        read_register(ADDR_DROP_SHIFT, word);
        check(word === OTHER_COUNT, "(f) other drops",
              $sformatf("DROP_SHIFT = %0d, not %0d", word, OTHER_COUNT));
        read_register(ADDR_DROP_OUTSIDE, word);
        check(word === OTHER_COUNT, "(f) other drops",
              $sformatf("DROP_OUTSIDE = %0d, not %0d", word, OTHER_COUNT));

        // --------------------------------------------------------------------
        // Read clear
        // --------------------------------------------------------------------
        present_drop(BEHIND, 4'd1, 1);
        read_register(ADDR_DROP_BEHIND, word);
        read_register(ADDR_CTRL, word);
        read_flag(flag);
        check(flag === 1'b1, "(b) read clear", "a read of another register cleared TOP_STATUS[4]");
        read_flag(flag);
        check(flag === 1'b0, "(b) read clear", "a TOP_STATUS read without a drop did not clear bit 4");
        read_flag(flag);
        check(flag === 1'b0, "(b) read clear", "TOP_STATUS[4] set again without a drop");

        // --------------------------------------------------------------------
        // Writes
        // --------------------------------------------------------------------
        present_drop(LATE, 4'd2, 1);
        write_register(ADDR_STATUS, 32'hFFFF_FFFF);
        write_register(ADDR_STATUS, 32'h0000_0000);
        check(max_shift === 4'd14, "(c) write", $sformatf("max_shift = %0d after TOP_STATUS writes", max_shift));
        read_flag(flag);
        check(flag === 1'b1, "(c) write", "a TOP_STATUS write cleared bit 4");
        write_register(ADDR_STATUS, 32'h0000_0010);
        read_flag(flag);
        check(flag === 1'b0, "(c) write", "a TOP_STATUS write set bit 4");

        // --------------------------------------------------------------------
        // Same-edge set
        // --------------------------------------------------------------------
        // The read in which the drop is counted may show either value. Only
        // the next read is checked.
        for (drop_t kind = BEHIND; kind <= LATE; kind = drop_t'(kind + 1)) begin
            for (int i = 0; i < 2; i++) begin
                for (int preset = 0; preset <= 1; preset++) begin
                    clear_flag("(b) read clear");
                    if (preset) present_drop(kind, 4'd1, 1);
                    read_status(kind, drop_values[i], same_edge, same_edge, first_flag);
                    read_flag(flag);
                    check(flag === 1'b1, "(a) same-edge",
                          $sformatf("%s drop of %0d counted at the load edge of a TOP_STATUS read (flag %0d before, read showed %0d) was lost, the next read shows 0",
                                    drop_name(kind), drop_values[i], preset, first_flag));
                end
            end
        end

        // --------------------------------------------------------------------
        // Drops around the read
        // --------------------------------------------------------------------
        for (drop_t kind = BEHIND; kind <= LATE; kind = drop_t'(kind + 1)) begin
            for (int d = -LEAD; d <= TAIL; d++) begin
                if (d == same_edge) continue;
                clear_flag("(b) read clear");
                read_status(kind, 4'd1, d, d, first_flag);
                read_flag(flag);
                if (d < same_edge) begin
                    check(first_flag === 1'b1, "(e) set",
                          $sformatf("%s drop before the load edge is not shown by the read", drop_name(kind)));
                    check(flag === 1'b0, "(b) read clear",
                          $sformatf("%s drop before the load edge is shown twice", drop_name(kind)));
                end else begin
                    check(first_flag === 1'b0, "(b) read clear",
                          $sformatf("%s drop after the load edge is shown by the read", drop_name(kind)));
                    check(flag === 1'b1, "(e) set",
                          $sformatf("%s drop after the load edge of a read is lost", drop_name(kind)));
                end
            end

            clear_flag("(b) read clear");
            read_status(kind, 4'd1, -LEAD, TAIL, first_flag);
            read_flag(flag);
            check(first_flag === 1'b1 && flag === 1'b1, "(e) set",
                  $sformatf("%s drops in every cycle of a read give %0d then %0d",
                            drop_name(kind), first_flag, flag));
        end

        // --------------------------------------------------------------------
        // Saturated counters
        // --------------------------------------------------------------------
        // The counts are preloaded through the hierarchy, because counting to
        // saturation from the pins takes 2^32 / 15 cycles.
        force dut.u_drop_behind.count = 32'hFFFF_FFF0;
        force dut.u_drop_late.count   = 32'hFFFF_FFF0;
        next_cycle();
        release dut.u_drop_behind.count;
        release dut.u_drop_late.count;
        for (drop_t kind = BEHIND; kind <= LATE; kind = drop_t'(kind + 1)) begin
            address = drop_address(kind);
            present_drop(kind, 4'd15, 2);
            read_register(address, word);
            check(word === 32'hFFFF_FFFF, "(e) saturated",
                  $sformatf("%s = %h, not saturated", drop_name(kind), word));
            clear_flag("(b) read clear");
            present_drop(kind, 4'd1, 1);
            read_flag(flag);
            check(flag === 1'b1, "(e) saturated",
                  $sformatf("%s drop on a saturated count left TOP_STATUS[4] clear", drop_name(kind)));
            clear_flag("(b) read clear");
            read_status(kind, 4'd1, same_edge, same_edge, first_flag);
            read_flag(flag);
            check(flag === 1'b1, "(a) same-edge",
                  $sformatf("%s drop on a saturated count at the load edge of a TOP_STATUS read was lost",
                            drop_name(kind)));
        end

        // --------------------------------------------------------------------
        // Reset clears the flag
        // --------------------------------------------------------------------
        present_drop(BEHIND, 4'd1, 1);
        reset = 1'b1;
        repeat (3) next_cycle();
        reset = 1'b0;
        repeat (2) next_cycle();
        read_flag(flag);
        check(flag === 1'b0, "(d) reset", "TOP_STATUS[4] survives a reset");

        // Drops held through reset must set the flag only if they are counted
        set_drop(LATE, 4'd4);
        reset = 1'b1;
        repeat (3) next_cycle();
        set_drop(NO_DROP, 4'd0);
        reset = 1'b0;
        repeat (2) next_cycle();
        read_register(ADDR_DROP_LATE, word);
        read_flag(flag);
        check(flag === (word != 32'd0), "(d) reset",
              $sformatf("TOP_STATUS[4] = %0d after reset with DROP_LATE = %0d", flag, word));
        check(max_shift === 4'd14, "(d) reset", $sformatf("max_shift = %0d after reset", max_shift));

        finish_run();
    end

endmodule
