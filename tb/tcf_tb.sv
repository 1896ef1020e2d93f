// ============================================================================
// tcf_tb.sv : self-checking top-level testbench of tcf_top
// ============================================================================

`timescale 1ns/1ps

module tcf_tb;

    // ========================================================================
    // Clocks, resets and pins
    // ========================================================================

    localparam real RING_PERIOD  = 10.0;
    localparam real RING_PHASE   = 3.3;
    localparam real RING_DRIVE   = 1.0;
    localparam real RESET_MIN_NS = 40.0;
    localparam real RING_DRIFT   = 0.004;

    localparam int  NODE         = 1;
    localparam int  OTHER_NODE   = 5;
    localparam int  RING_TIMEOUT = 100;
    localparam int  MAX_MISMATCH = 10;
    localparam int  RESET_QUIET  = 3;

    localparam int  STATUS_OK    = 0;
    localparam int  STATUS_RESET = 1;
    localparam int  STATUS_BUSY  = 2;
    localparam int  STATUS_BAD   = 3;

    localparam logic [11:0] ADDR_TOP_CTRL    = 12'h000;
    localparam logic [11:0] ADDR_TOP_STATUS  = 12'h001;
    localparam logic [11:0] ADDR_FRAME_COUNT = 12'h002;
    localparam logic [11:0] ADDR_TABLE_ADDR  = 12'h108;
    localparam logic [11:0] ADDR_TABLE_LO    = 12'h109;
    localparam logic [11:0] ADDR_TABLE_HI    = 12'h10a;

    real    core_period  = 1.25;
    real    core_drive   = 0.125;
    real    ring_period  = RING_PERIOD;
    real    ring_stretch = 0.0;

    logic        core_clk       = 1'b0;
    logic        ring_clk       = 1'b0;
    logic        core_rst_n     = 1'b0;
    logic        ring_rst_n     = 1'b0;

    logic        prev_valid     = 1'b0;
    logic        prev_ready;
    logic [63:0] prev_data      = '0;
    logic        cur_valid      = 1'b0;
    logic        cur_ready;
    logic [71:0] cur_data       = '0;
    logic        out_valid;
    logic [79:0] out_data;

    logic        ring_in_valid  = 1'b0;
    logic [63:0] ring_in_data   = '0;
    logic        ring_out_valid;
    logic [63:0] ring_out_data;

    logic [7:0]  scan_out;

    tcf_top dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .prev_valid     (prev_valid),
        .prev_ready     (prev_ready),
        .prev_data      (prev_data),
        .cur_valid      (cur_valid),
        .cur_ready      (cur_ready),
        .cur_data       (cur_data),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Outputs are sampled just before each rising edge
    clocking core_cb @(posedge core_clk);
        input #1step prev_valid, prev_ready, prev_data;
        input #1step cur_valid, cur_ready, cur_data;
        input #1step out_valid, out_data;
    endclocking

    clocking ring_cb @(posedge ring_clk);
        input #1step ring_out_valid, ring_out_data;
    endclocking

    // Clock generation
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        core_drive = core_period / 10.0;
        forever begin
            #(core_period / 2.0) core_clk = ~core_clk;
        end
    end

    // The start delay is negative and taken as zero, so the first rising ring
    // edge is at 5.0 ns, on a falling core edge at the default period.
    // ring_stretch lengthens the next low phase once, to move the ring edges
    // against the core edges.
    initial begin
        #(RING_PHASE - RING_PERIOD / 2.0);
        forever begin
            #(ring_period / 2.0 + (ring_clk ? 0.0 : ring_stretch)) ring_clk = ~ring_clk;
            if (ring_clk) ring_stretch = 0.0;
        end
    end

    // ========================================================================
    // Run state and reporting
    // ========================================================================

    string  test_name         = "workload";
    string  case_root         = "tests/cases";
    string  case_name         = "";
    string  case_folder       = "";
    int     seed              = 1;
    longint watchdog_cycles   = 0;
    bit     first_read_status = 1'b0;
    bit     min_ring_reset    = 1'b0;

    int     mismatches      = 0;
    int     errors          = 0;
    bit     finished        = 1'b0;

    realtime deadline  = 0.0;

    function automatic void finish_run();
        if (finished) return;
        finished = 1'b1;
        if (mismatches == 0 && errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("test %s: %0d mismatches, %0d errors", test_name, mismatches, errors);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    function automatic void mismatch(string text);
        mismatches++;
        $display("MISMATCH %0d [%s] at %.3f ns: %s", mismatches, case_name, $realtime, text);
        if (mismatches >= MAX_MISMATCH) begin
            $display("stopping after %0d mismatches", mismatches);
            finish_run();
        end
    endfunction

    function automatic void fatal(string text);
        errors++;
        $display("ERROR [%s] at %.3f ns: %s", case_name, $realtime, text);
        finish_run();
    endfunction

    function automatic void assertion_failed(string name, string text);
        errors++;
        $display("ERROR assertion %s [%s] at %.3f ns: %s", name, case_name, $realtime, text);
        finish_run();
    endfunction

    function automatic string status_name(int status);
        case (status)
            STATUS_OK:    return "OK";
            STATUS_RESET: return "RESET";
            STATUS_BUSY:  return "BUSY";
            default:      return "BAD_ADDRESS";
        endcase
    endfunction

    function automatic string kind_name(int kind);
        return kind == 1 ? "write" : "read";
    endfunction

    // Watchdog
    initial begin
        deadline = 200000.0;
        forever begin
            #1000;
            if ($realtime > deadline) begin
                fatal("watchdog expired");
            end
        end
    end

    function automatic void extend_deadline(longint core_cycles);
        realtime limit = $realtime + core_cycles * core_period;
        if (limit > deadline) deadline = limit;
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    logic [31:0]  meta       [int];
    logic [127:0] ring_ops   [int];
    logic [95:0]  prev_beats [int];
    logic [103:0] cur_pixels [int];
    logic [31:0]  prev_acc   [int];
    logic [31:0]  cur_acc    [int];
    logic [111:0] out_beats  [int];

    int     ring_count  = 0;
    int     prev_count  = 0;
    int     cur_count   = 0;
    int     out_count   = 0;
    longint total       = 0;
    bit     want_frame  = 1'b0;
    bit     exact       = 1'b1;
    int     steady_col  = 8;
    int     last_col    = 0;

    function automatic bit file_exists(string path);
        int fd = $fopen(path, "r");
        if (fd == 0) return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    function automatic string case_file(string file);
        return {case_root, "/", case_name, "/", file};
    endfunction

    task automatic load_case(string name);
        case_name = name;
        if (!file_exists(case_file("meta.hex"))) begin
            fatal($sformatf("case file %s not found", case_file("meta.hex")));
            return;
        end

        meta.delete();
        ring_ops.delete();
        prev_beats.delete();
        cur_pixels.delete();
        prev_acc.delete();
        cur_acc.delete();
        out_beats.delete();

        $readmemh(case_file("meta.hex"), meta);
        ring_count = int'(meta[0]);
        prev_count = int'(meta[1]);
        cur_count  = int'(meta[2]);
        out_count  = int'(meta[3]);
        total      = longint'(meta[4]);
        want_frame = meta[5][0];
        exact      = meta[5][1];
        steady_col = int'(meta[6]);
        last_col   = int'(meta[7]);

        if (ring_count > 0) $readmemh(case_file("ring.hex"), ring_ops);
        if (prev_count > 0) begin
            $readmemh(case_file("prev.hex"), prev_beats);
            $readmemh(case_file("prev_acc.hex"), prev_acc);
        end
        if (cur_count > 0) begin
            $readmemh(case_file("cur.hex"), cur_pixels);
            $readmemh(case_file("cur_acc.hex"), cur_acc);
        end
        if (out_count > 0) $readmemh(case_file("out.hex"), out_beats);

        if (ring_ops.size() != ring_count || prev_beats.size() != prev_count || prev_acc.size() != prev_count
                || cur_pixels.size() != cur_count || cur_acc.size() != cur_count || out_beats.size() != out_count) begin
            fatal($sformatf("case %s: file lengths %0d/%0d/%0d/%0d/%0d/%0d disagree with meta.hex %0d/%0d/%0d/%0d",
                            name, ring_ops.size(), prev_beats.size(), prev_acc.size(), cur_pixels.size(),
                            cur_acc.size(), out_beats.size(), ring_count, prev_count, cur_count, out_count));
        end

        $display("case %s: %0d ring operations, %0d prev beats, %0d cur pixels, %0d outputs, %0d cycles",
                 name, ring_count, prev_count, cur_count, out_count, total);
        extend_deadline(total + 400 + 200 * ring_count + 20000);
        extend_deadline(watchdog_cycles);
    endtask

    // ========================================================================
    // Stream engine
    // ========================================================================

    localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

    longint core_cycle     = 0;
    longint t0_cycle       = NEVER;
    longint cut_cycle      = NEVER;
    bit     start_request  = 1'b0;
    bit     traffic_on     = 1'b0;
    bit     traffic_done   = 1'b0;
    bit     out_check      = 1'b0;

    int     prev_next      = 0;
    int     cur_next       = 0;
    int     out_next       = 0;
    bit     drive_prev     = 1'b0;
    bit     drive_cur      = 1'b0;

    longint cur_taken [$];
    longint column_done [int];

    int     latency_min    = 0;
    int     latency_max    = 0;
    int     latency_count  = 0;
    longint frame_cycles   = -1;
    longint last_out_cycle = -1;
    longint total_cycles   = -1;

    longint quiet_from     = NEVER;
    longint quiet_to       = NEVER;

    event   core_sampled;

    function automatic string out_fields(logic [79:0] expected, logic [79:0] got);
        string text = "";
        if (expected[17:0]  != got[17:0])  text = {text, $sformatf(" range0 %0d/%0d",      expected[17:0],  got[17:0])};
        if (expected[25:18] != got[25:18]) text = {text, $sformatf(" conf0 %0d/%0d",       expected[25:18], got[25:18])};
        if (expected[27:26] != got[27:26]) text = {text, $sformatf(" status0 %0d/%0d",     expected[27:26], got[27:26])};
        if (expected[45:28] != got[45:28]) text = {text, $sformatf(" range1 %0d/%0d",      expected[45:28], got[45:28])};
        if (expected[53:46] != got[53:46]) text = {text, $sformatf(" conf1 %0d/%0d",       expected[53:46], got[53:46])};
        if (expected[55:54] != got[55:54]) text = {text, $sformatf(" status1 %0d/%0d",     expected[55:54], got[55:54])};
        if (expected[62:56] != got[62:56]) text = {text, $sformatf(" beam %0d/%0d",        expected[62:56], got[62:56])};
        if (expected[74:63] != got[74:63]) text = {text, $sformatf(" column %0d/%0d",      expected[74:63], got[74:63])};
        if (expected[75]    != got[75])    text = {text, $sformatf(" frame_start %0d/%0d", expected[75],    got[75])};
        if (expected[79:76] != got[79:76]) text = {text, $sformatf(" reserved %0d/%0d",    expected[79:76], got[79:76])};
        return text;
    endfunction

    function automatic string pixel_name(logic [71:0] pixel);
        return $sformatf("(column %0d, beam %0d)", pixel[70:59], pixel[58:52]);
    endfunction

    function automatic void record_latency(longint out_cycle);
        longint accepted;
        int     latency;
        if (cur_taken.size() == 0) return;
        accepted = cur_taken.pop_front();
        latency  = int'(out_cycle - accepted);
        if (latency_count == 0 || latency < latency_min) latency_min = latency;
        if (latency_count == 0 || latency > latency_max) latency_max = latency;
        latency_count++;
    endfunction

    // Frame time scaled from the strip
    function automatic void measure_frame();
        real    per_column;
        longint fill;
        if (!want_frame) return;
        if (!column_done.exists(steady_col) || !column_done.exists(last_col) || last_col <= steady_col) begin
            mismatch($sformatf("frame_cycles: columns %0d and %0d were not both accepted", steady_col, last_col));
            return;
        end
        fill         = column_done[steady_col];
        per_column   = real'(column_done[last_col] - column_done[steady_col]) / real'(last_col - steady_col);
        frame_cycles = longint'(4096.0 * per_column + real'(fill) + 0.5);
        $display("frame: column %0d done in cycle %0d, column %0d in cycle %0d, %.2f cycles a column",
                 steady_col, column_done[steady_col], last_col, column_done[last_col], per_column);
    endfunction

    function automatic void stream_step();
        longint sampled = core_cycle - 1;
        longint c       = sampled - t0_cycle;
        bit     live    = sampled < cut_cycle;
        longint expected;
        logic [111:0] beat;

        if (sampled > cut_cycle + 2) begin
            traffic_on = 1'b0;
            return;
        end

        // Previous-frame acceptance
        if (core_cb.prev_valid && core_cb.prev_ready) begin
            expected = longint'(prev_acc[prev_next]);
            if (exact && expected != c) begin
                mismatch($sformatf("prev beat %0d (column %0d, beam %0d) accepted in cycle %0d, expected %0d",
                                   prev_next, prev_beats[prev_next][44:33], prev_beats[prev_next][32:26],
                                   c, expected));
            end
            prev_next++;
        end else if (live && exact && prev_next < prev_count && longint'(prev_acc[prev_next]) == c) begin
            mismatch($sformatf("prev beat %0d (column %0d, beam %0d) not accepted in cycle %0d (valid %0b ready %0b)",
                               prev_next, prev_beats[prev_next][44:33], prev_beats[prev_next][32:26],
                               c, core_cb.prev_valid, core_cb.prev_ready));
        end

        // Current-scan acceptance
        if (core_cb.cur_valid && core_cb.cur_ready) begin
            expected = longint'(cur_acc[cur_next]);
            if (exact && expected != c) begin
                mismatch($sformatf("cur pixel %0d %s accepted in cycle %0d, expected %0d",
                                   cur_next, pixel_name(cur_pixels[cur_next][71:0]), c, expected));
            end
            cur_taken.push_back(c);
            column_done[int'(cur_pixels[cur_next][70:59])] = c;
            cur_next++;
        end else if (live && exact && cur_next < cur_count && longint'(cur_acc[cur_next]) == c) begin
            mismatch($sformatf("cur pixel %0d %s not accepted in cycle %0d (valid %0b ready %0b)",
                               cur_next, pixel_name(cur_pixels[cur_next][71:0]), c,
                               core_cb.cur_valid, core_cb.cur_ready));
        end

        // Filtered output, compared until the core reset reaches it
        if (sampled <= cut_cycle + 2) begin
            if (core_cb.out_valid) begin
                if (out_next >= out_count) begin
                    mismatch($sformatf("unexpected output beat in cycle %0d: data %h", c, core_cb.out_data));
                end else begin
                    beat = out_beats[out_next];
                    if ((exact && longint'(beat[111:80]) != c) || beat[79:0] != core_cb.out_data) begin
                        mismatch($sformatf("out beat %0d %s in cycle %0d, expected cycle %0d; field expected/got:%s",
                                           out_next, pixel_name({beat[75:63], beat[62:56], 52'd0}), c, beat[111:80],
                                           beat[79:0] == core_cb.out_data ? " none" :
                                           out_fields(beat[79:0], core_cb.out_data)));
                    end
                    record_latency(c);
                    last_out_cycle = c;
                    out_next++;
                end
            end else if (exact && out_next < out_count && longint'(out_beats[out_next][111:80]) == c) begin
                mismatch($sformatf("out beat %0d %s missing in cycle %0d (out_valid low)",
                                   out_next, pixel_name({out_beats[out_next][75:63], out_beats[out_next][62:56], 52'd0}), c));
            end
        end else if (core_cb.out_valid) begin
            mismatch($sformatf("out_valid high in cycle %0d while the core is in reset", c));
        end

        // Completion and traffic watchdog
        if (prev_next >= prev_count && cur_next >= cur_count && out_next >= out_count && c >= total - 1) begin
            traffic_on   = 1'b0;
            traffic_done = 1'b1;
            measure_frame();
            if (want_frame) total_cycles = last_out_cycle + 1;
        end else if (c > total + 2000 + total / 4) begin
            fatal($sformatf("traffic stalled in cycle %0d: prev %0d/%0d, cur %0d/%0d, out %0d/%0d accepted or seen",
                            c, prev_next, prev_count, cur_next, cur_count, out_next, out_count));
        end

        // Stable beats while not accepted
        if (core_cb.prev_valid && !core_cb.prev_ready && sampled + 1 < cut_cycle) begin
            assert (prev_next < prev_count && prev_beats[prev_next][63:0] == core_cb.prev_data)
                else fatal("prev beat changed while valid and not ready");
        end
        if (core_cb.cur_valid && !core_cb.cur_ready && sampled + 1 < cut_cycle) begin
            assert (cur_next < cur_count && cur_pixels[cur_next][71:0] == core_cb.cur_data)
                else fatal("cur pixel changed while valid and not ready");
        end

        drive_prev = prev_next < prev_count && c + 1 >= longint'(prev_beats[prev_next][95:64]);
        drive_cur  = cur_next  < cur_count  && c + 1 >= longint'(cur_pixels[cur_next][103:72]);
    endfunction

    always @(core_cb) begin
        core_cycle++;

        // Start of traffic
        if (start_request && !traffic_on) begin
            start_request  = 1'b0;
            t0_cycle       = core_cycle + 20;
            cut_cycle      = NEVER;
            traffic_on     = 1'b1;
            traffic_done   = 1'b0;
            prev_next      = 0;
            cur_next       = 0;
            out_next       = 0;
            last_out_cycle = -1;
            cur_taken.delete();
            column_done.delete();
            drive_prev     = 1'b0;
            drive_cur      = 1'b0;
        end

        if (traffic_on && core_cycle >= t0_cycle) begin
            stream_step();
        end else begin
            drive_prev = 1'b0;
            drive_cur  = 1'b0;
            if (out_check && core_cb.out_valid) begin
                mismatch($sformatf("unexpected out_valid in cycle %0d (no traffic), data %h",
                                   core_cycle - 1 - t0_cycle, core_cb.out_data));
            end
        end

        // Protocol checks
        if (out_check) begin
            assert (!$isunknown(core_cb.out_valid)) else fatal("out_valid is unknown after reset");
        end
        if (core_cycle - 1 >= quiet_from && core_cycle - 1 <= quiet_to) begin
            if (core_cb.prev_ready || core_cb.cur_ready || core_cb.out_valid) begin
                mismatch($sformatf("core reset: prev_ready %0b cur_ready %0b out_valid %0b in cycle %0d after assertion",
                                   core_cb.prev_ready, core_cb.cur_ready, core_cb.out_valid,
                                   core_cycle - 1 - (quiet_from - RESET_QUIET)));
            end
        end

        -> core_sampled;

        // Drive the next cycle
        #(core_drive);
        if (drive_prev && core_cycle < cut_cycle) begin
            prev_valid = 1'b1;
            prev_data  = prev_beats[prev_next][63:0];
        end else begin
            prev_valid = 1'b0;
            prev_data  = {$urandom, $urandom};
        end
        if (drive_cur && core_cycle < cut_cycle) begin
            cur_valid = 1'b1;
            cur_data  = cur_pixels[cur_next][71:0];
        end else begin
            cur_valid = 1'b0;
            cur_data  = {$urandom, $urandom, $urandom};
        end
    end

    task automatic wait_core(longint cycles);
        repeat (cycles) @(core_sampled);
    endtask

    task automatic wait_case_cycle(longint cycle);
        while (core_cycle - t0_cycle < cycle) @(core_sampled);
    endtask

    // ========================================================================
    // Ring driver and monitor
    // ========================================================================

    typedef struct {
        longint      edge_number;
        logic [63:0] packet;
    } ring_seen_t;

    longint     ring_edge        = 0;
    int         ring_watch       = 0;
    bit         ring_check       = 1'b0;
    longint     ring_quiet_from  = NEVER;
    longint     ring_quiet_to    = NEVER;
    ring_seen_t ring_seen [$];

    logic [3:0] top_ctrl_shadow  = 4'd14;

    event       ring_sampled;

    always @(ring_cb) begin
        ring_edge++;

        if (ring_edge >= ring_quiet_from && ring_edge <= ring_quiet_to && ring_cb.ring_out_valid) begin
            mismatch($sformatf("ring reset: ring_out_valid high at ring edge %0d after assertion, packet %h",
                               ring_edge - ring_quiet_from + 3, ring_cb.ring_out_data));
        end

        if (ring_cb.ring_out_valid) begin
            if (ring_watch > 0) begin
                ring_seen.push_back('{ring_edge, ring_cb.ring_out_data});
            end else if (ring_check) begin
                mismatch($sformatf("unexpected packet on ring_out at ring edge %0d: %h",
                                   ring_edge, ring_cb.ring_out_data));
            end
        end

        -> ring_sampled;
    end

    function automatic logic [63:0] ring_packet(int kind, int node, int tag, logic [11:0] address,
                                                logic [31:0] data, int status);
        return {6'd0, 2'(kind), 2'(status), 6'(node), 4'(tag), address, data};
    endfunction

    function automatic string ring_fields(logic [63:0] expected, logic [63:0] got);
        string text = "";
        if (expected[31:0]  != got[31:0])  text = {text, $sformatf(" data %h/%h",     expected[31:0],  got[31:0])};
        if (expected[43:32] != got[43:32]) text = {text, $sformatf(" address %h/%h",  expected[43:32], got[43:32])};
        if (expected[47:44] != got[47:44]) text = {text, $sformatf(" tag %0d/%0d",    expected[47:44], got[47:44])};
        if (expected[53:48] != got[53:48]) text = {text, $sformatf(" node %0d/%0d",   expected[53:48], got[53:48])};
        if (expected[55:54] != got[55:54]) text = {text, $sformatf(" status %s/%s",
                                                   status_name(expected[55:54]), status_name(got[55:54]))};
        if (expected[57:56] != got[57:56]) text = {text, $sformatf(" kind %0d/%0d",   expected[57:56], got[57:56])};
        if (expected[63:58] != got[63:58]) text = {text, $sformatf(" reserved %h/%h", expected[63:58], got[63:58])};
        return text;
    endfunction

    // Drive ring_in for the ring cycle after the next edge
    task automatic ring_drive(bit valid, logic [63:0] packet);
        @(ring_sampled);
        #(RING_DRIVE);
        ring_in_valid = valid;
        ring_in_data  = valid ? packet : {$urandom, $urandom};
    endtask

    // A response to this node's access: its kind is a response and its tag matches
    function automatic bit is_response(logic [63:0] packet, int tag);
        return packet[57] && packet[53:48] == NODE && packet[47:44] == 4'(tag);
    endfunction

    task automatic ring_collect(int tag, longint first_edge, longint timeout, output bit found,
                                output logic [63:0] packet, output longint edge_number);
        found = 1'b0;
        packet = '0;
        edge_number = 0;
        while (!found && ring_edge < first_edge + timeout) begin
            while (ring_seen.size() > 0 && !found) begin
                ring_seen_t seen = ring_seen.pop_front();
                if (is_response(seen.packet, tag)) begin
                    found       = 1'b1;
                    packet      = seen.packet;
                    edge_number = seen.edge_number;
                end else begin
                    mismatch($sformatf("unexpected packet on ring_out at ring edge %0d while waiting for tag %0d: %h",
                                       seen.edge_number, tag, seen.packet));
                end
            end
            if (!found) @(ring_sampled);
        end
    endtask

    // Request for one ring cycle, sampled at the given edge or the next one
    task automatic ring_request(logic [63:0] packet, longint sample_edge, output longint request_edge);
        @(ring_sampled);
        while (ring_edge < sample_edge - 1) @(ring_sampled);
        #(RING_DRIVE);
        ring_in_valid = 1'b1;
        ring_in_data  = packet;
        request_edge  = ring_edge + 1;
        ring_drive(1'b0, '0);
    endtask

    task automatic ring_access(int kind, logic [11:0] address, logic [31:0] wdata, int tag,
                               output bit found, output logic [63:0] packet,
                               output longint request_edge, output longint response_edge,
                               input longint sample_edge = 0);
        ring_watch++;
        ring_request(ring_packet(kind, NODE, tag, address, wdata, 0), sample_edge, request_edge);
        ring_collect(tag, request_edge, RING_TIMEOUT, found, packet, response_edge);
        ring_watch--;
    endtask

    task automatic ring_check_access(string label, int kind, logic [11:0] address, logic [31:0] wdata,
                                     int tag, int status, logic [31:0] rdata, longint sample_edge = 0);
        bit          found;
        logic [63:0] packet;
        logic [63:0] expected;
        longint      request_edge;
        longint      response_edge;

        ring_access(kind, address, wdata, tag, found, packet, request_edge, response_edge, sample_edge);
        expected = ring_packet(kind + 2, NODE, tag, address, kind == 1 ? 32'd0 : rdata, status);
        if (!found) begin
            mismatch($sformatf("%s: no response within %0d ring cycles", label, RING_TIMEOUT));
        end else if (packet != expected) begin
            mismatch($sformatf("%s: response field expected/got:%s", label, ring_fields(expected, packet)));
        end
        if (found && packet == expected && kind == 1 && address == ADDR_TOP_CTRL && status == STATUS_OK) begin
            top_ctrl_shadow = wdata[3:0] == 4'd15 ? 4'd14 : wdata[3:0];
        end
    endtask

    // Register accesses of one phase of the case
    task automatic ring_phase(int phase);
        for (int i = 0; i < ring_count; i++) begin
            logic [127:0] op = ring_ops[i];
            if (int'(op[127:124]) == phase) begin
                ring_check_access($sformatf("ring op %0d (phase %0d, %0s 0x%h)", i, phase,
                                            kind_name(int'(op[123:120])), op[119:108]),
                                  int'(op[123:120]), op[119:108], op[107:76], i % 16,
                                  int'(op[75:74]), op[73:42]);
            end
        end
    endtask

    // ========================================================================
    // Ring operations during traffic
    // ========================================================================

    int     ring_epoch  = 0;
    bit     ring_hold   = 1'b0;
    bit     ring_busy   = 1'b0;
    bit     phase2_done = 1'b1;

    // Phase-2 operations of the loaded case, one at a time from their issue
    // cycle. A directed sequence sets ring_hold to keep the ring to itself, and
    // a new epoch abandons whatever is left.
    task automatic ring_phase2();
        int epoch = ring_epoch;

        for (int i = 0; i < ring_count && epoch == ring_epoch; i++) begin
            logic [127:0] op = ring_ops[i];
            if (int'(op[127:124]) == 2) begin
                wait_case_cycle(longint'(op[41:10]));
                wait (!ring_hold || epoch != ring_epoch);
                if (epoch != ring_epoch) return;

                ring_busy = 1'b1;
                ring_check_access($sformatf("ring op %0d (phase 2 at cycle %0d, %0s 0x%h)", i, op[41:10],
                                            kind_name(int'(op[123:120])), op[119:108]),
                                  int'(op[123:120]), op[119:108], op[107:76], i % 16,
                                  int'(op[75:74]), op[73:42]);
                ring_busy = 1'b0;
            end
        end
        if (epoch == ring_epoch) phase2_done = 1'b1;
    endtask

    task automatic start_phase2();
        ring_epoch++;
        phase2_done = 1'b0;
        fork
            ring_phase2();
        join_none
    endtask

    task automatic hold_ring();
        ring_hold = 1'b1;
        wait (!ring_busy);
    endtask

    // ========================================================================
    // Reset sequences
    // ========================================================================

    int      core_reset_cycles = 32;
    int      ring_reset_cycles = 4;
    longint  core_release_edge = 0;
    longint  ring_release_edge = 0;

    function automatic void reset_lengths();
        real length = RESET_MIN_NS;
        if (4.0 * RING_PERIOD > length) length = 4.0 * RING_PERIOD;
        if (32.0 * core_period > length) length = 32.0 * core_period;
        core_reset_cycles = int'($ceil(length / core_period - 0.001));
        ring_reset_cycles = int'($ceil(length / RING_PERIOD - 0.001));
    endfunction

    // Core reset at minimum length from a core edge. Traffic is cut in the
    // cycle of the assertion and the quiet window starts three edges later.
    task automatic core_reset_pulse();
        longint asserted;
        @(core_sampled);
        asserted    = core_cycle;
        cut_cycle   = asserted;
        quiet_from  = asserted + RESET_QUIET;
        quiet_to    = asserted + core_reset_cycles + 2 + 128;
        #(core_drive);
        core_rst_n = 1'b0;
        repeat (core_reset_cycles) @(core_sampled);
        #(core_drive);
        core_rst_n = 1'b1;
        core_release_edge = ring_edge;
    endtask

    task automatic both_reset_pulse();
        longint asserted;
        @(core_sampled);
        asserted        = core_cycle;
        quiet_from      = asserted + RESET_QUIET;
        quiet_to        = asserted + core_reset_cycles + 2 + 128;
        ring_quiet_from = ring_edge + 4;
        ring_quiet_to   = NEVER;
        #(core_drive);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (core_reset_cycles) @(core_sampled);
        #(core_drive);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        core_release_edge = ring_edge;
        ring_release_edge = ring_edge;
        ring_quiet_to     = ring_edge + 3;
    endtask

    // ========================================================================
    // Test phases
    // ========================================================================

    task automatic configure();
        wait_core(200);
        ring_phase(0);
        start_request = 1'b1;
        wait (traffic_on);
        start_phase2();
    endtask

    task automatic drain_and_read();
        wait (traffic_done);
        wait_case_cycle(total - 1 + 400);
        wait (phase2_done);
        ring_phase(1);
    endtask

    task automatic run_case(string name);
        load_case(name);
        configure();
        drain_and_read();
    endtask

    // Another case after a core reset at minimum length, from the idle ring
    task automatic run_case_after_reset(string name);
        $display("core reset before case %s for %0d cycles", name, core_reset_cycles);
        core_reset_pulse();
        top_ctrl_shadow = 4'd14;
        run_case(name);
    endtask

    // Read TOP_CTRL, sampled at the given ring edge
    task automatic first_access(string label, int tag, longint sample_edge);
        ring_check_access({label, ": first access after release"}, 0, ADDR_TOP_CTRL, 32'd0, tag,
                          STATUS_OK, {28'd0, top_ctrl_shadow}, sample_edge);
    endtask

    // With +first_read_status the first access after a core reset reads
    // TOP_STATUS, whose late-drop bit must be clear. Bits 3:0 follow the
    // streams and are masked. TOP_CTRL is read next, because reset_xfer has
    // no other check that a write did not land after the release.
    task automatic first_access_core(string label, int tag, longint sample_edge);
        bit          found;
        logic [63:0] packet;
        logic [63:0] expected;
        longint      request_edge;
        longint      response_edge;

        if (!first_read_status) begin
            first_access(label, tag, sample_edge);
            return;
        end

        ring_access(0, ADDR_TOP_STATUS, 32'd0, tag, found, packet, request_edge, response_edge, sample_edge);
        expected = ring_packet(2, NODE, tag, ADDR_TOP_STATUS, 32'd0, STATUS_OK);
        packet[3:0] = 4'd0;
        if (!found) begin
            mismatch($sformatf("%s: first access after release, TOP_STATUS: no response within %0d ring cycles",
                               label, RING_TIMEOUT));
        end else if (packet != expected) begin
            mismatch($sformatf("%s: first access after release, TOP_STATUS: field expected/got:%s", label,
                               ring_fields(expected, packet)));
        end

        ring_check_access({label, ": TOP_CTRL after release"}, 0, ADDR_TOP_CTRL, 32'd0, tag,
                          STATUS_OK, {28'd0, top_ctrl_shadow});
    endtask

    // Back-to-back requests, forwarding and responses behind forwarded traffic
    task automatic ring_directed();
        bit          found;
        logic [63:0] packet;
        logic [63:0] expected;
        logic [63:0] forwarded [$];
        longint      first_edge;
        longint      response_edge;

        case_name = "ring directed";
        ring_check_access("write TOP_CTRL", 1, ADDR_TOP_CTRL, 32'd5, 1, STATUS_OK, 32'd0);
        ring_check_access("read TOP_CTRL", 0, ADDR_TOP_CTRL, 32'd0, 2, STATUS_OK, 32'd5);

        // Second request while the first is in flight is answered BUSY in its own slot
        ring_watch++;
        ring_drive(1'b1, ring_packet(0, NODE, 3, ADDR_TOP_CTRL, 32'd0, 0));
        first_edge = ring_edge + 1;
        ring_drive(1'b1, ring_packet(0, NODE, 4, ADDR_FRAME_COUNT, 32'hdead_beef, 0));
        ring_drive(1'b0, '0);
        ring_collect(4, first_edge, RING_TIMEOUT, found, packet, response_edge);
        expected = ring_packet(2, NODE, 4, ADDR_FRAME_COUNT, 32'd0, STATUS_BUSY);
        if (!found) begin
            mismatch("back-to-back request: no BUSY response");
        end else begin
            if (packet[55:54] != STATUS_BUSY || packet[57:56] != 2'd2 || packet[43:32] != ADDR_FRAME_COUNT) begin
                mismatch($sformatf("back-to-back request: field expected/got:%s", ring_fields(expected, packet)));
            end
            if (response_edge != first_edge + 3) begin
                mismatch($sformatf("back-to-back request: BUSY at ring edge +%0d, expected +2 after its request",
                                   response_edge - first_edge - 1));
            end
        end
        ring_collect(3, first_edge, RING_TIMEOUT, found, packet, response_edge);
        expected = ring_packet(2, NODE, 3, ADDR_TOP_CTRL, 32'd5, STATUS_OK);
        if (!found) begin
            mismatch("back-to-back request: the first access was not answered");
        end else if (packet != expected) begin
            mismatch($sformatf("back-to-back request, first access: field expected/got:%s",
                               ring_fields(expected, packet)));
        end
        ring_watch--;

        // Packets for another node, and a response addressed to this node, pass unchanged
        ring_watch++;
        forwarded.delete();
        forwarded.push_back(ring_packet(0, OTHER_NODE, 6, 12'h123, 32'h1234_5678, 0));
        forwarded.push_back(ring_packet(1, OTHER_NODE, 7, 12'h456, 32'hcafe_f00d, 0));
        forwarded.push_back(ring_packet(2, NODE, 8, ADDR_TOP_CTRL, 32'h0bad_cafe, 1));
        forwarded.push_back({6'h2a, 2'd1, 2'd3, 6'd63, 4'd15, 12'hfff, 32'h0123_4567});
        ring_drive(1'b1, forwarded[0]);
        first_edge = ring_edge + 1;
        ring_drive(1'b0, '0);
        for (int i = 1; i < forwarded.size(); i++) ring_drive(1'b1, forwarded[i]);
        ring_drive(1'b0, '0);
        repeat (4) @(ring_sampled);
        check_forwarded("forwarding", first_edge, '{0, 2, 3, 4}, forwarded);
        ring_watch--;

        // A response waits for the first slot free of forwarded packets
        ring_watch++;
        forwarded.delete();
        for (int i = 0; i < 12; i++) begin
            forwarded.push_back(ring_packet(i % 2, OTHER_NODE + 1 + i, i, 12'(i * 37), {$urandom}, 0));
        end
        ring_drive(1'b1, ring_packet(0, NODE, 9, ADDR_TOP_CTRL, 32'd0, 0));
        first_edge = ring_edge + 1;
        for (int i = 0; i < forwarded.size(); i++) ring_drive(1'b1, forwarded[i]);
        ring_drive(1'b0, '0);
        repeat (6) @(ring_sampled);
        begin
            ring_seen_t kept [$];
            bit         answered = 1'b0;
            foreach (ring_seen[i]) begin
                if (is_response(ring_seen[i].packet, 9)) begin
                    answered = 1'b1;
                    expected = ring_packet(2, NODE, 9, ADDR_TOP_CTRL, 32'd5, STATUS_OK);
                    if (ring_seen[i].packet != expected) begin
                        mismatch($sformatf("response behind forwarded packets: field expected/got:%s",
                                           ring_fields(expected, ring_seen[i].packet)));
                    end
                    if (ring_seen[i].edge_number != first_edge + 15) begin
                        mismatch($sformatf("response behind forwarded packets at ring edge +%0d, expected +15",
                                           ring_seen[i].edge_number - first_edge));
                    end
                end else begin
                    kept.push_back(ring_seen[i]);
                end
            end
            if (!answered) mismatch("response behind forwarded packets: not answered");
            ring_seen = kept;
        end
        check_forwarded("forwarding during an access", first_edge, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12},
                        forwarded);
        ring_watch--;
    endtask

    // Each forwarded packet must leave two ring cycles after it entered
    task automatic check_forwarded(string label, longint first_edge, int offsets [], logic [63:0] packets [$]);
        for (int i = 0; i < packets.size(); i++) begin
            longint want = first_edge + offsets[i] + 2;
            bit     seen = 1'b0;
            for (int j = 0; j < ring_seen.size(); j++) begin
                if (!seen && ring_seen[j].edge_number == want) begin
                    seen = 1'b1;
                    if (ring_seen[j].packet != packets[i]) begin
                        mismatch($sformatf("%s: packet %0d changed, sent %h got %h", label, i, packets[i],
                                           ring_seen[j].packet));
                    end
                    ring_seen.delete(j);
                end
            end
            if (!seen) mismatch($sformatf("%s: packet %0d %h not seen at ring edge +%0d", label, i, packets[i],
                                          offsets[i] + 2));
        end
        while (ring_seen.size() > 0) begin
            ring_seen_t extra = ring_seen.pop_front();
            mismatch($sformatf("%s: unexpected packet at ring edge +%0d: %h", label,
                               extra.edge_number - first_edge, extra.packet));
        end
    endtask

    // Core reset in mid-traffic, with accesses during and right after it
    task automatic run_reset_core();
        longint cut_at;

        load_case("workload");
        configure();
        cut_at = total / 2 < 3000 ? total / 2 : 3000;
        wait_case_cycle(cut_at);

        // Phase-2 operations still to come are dropped with the workload traffic
        hold_ring();
        ring_epoch++;
        $display("core reset asserted in cycle %0d for %0d cycles", cut_at + 1, core_reset_cycles);

        fork
            core_reset_pulse();
            begin
                bit          found;
                logic [63:0] packet;
                longint      request_edge;
                longint      response_edge;
                logic [63:0] expected;

                // Read sampled at the fourth ring edge of the reset, answered in its own slot
                wait (core_rst_n === 1'b0);
                ring_watch++;
                ring_request(ring_packet(0, NODE, 10, ADDR_TOP_CTRL, 32'd0, 0), ring_edge + 4, request_edge);
                ring_collect(10, request_edge, 40, found, packet, response_edge);
                expected = ring_packet(2, NODE, 10, ADDR_TOP_CTRL, 32'd0, STATUS_RESET);
                if (!found) begin
                    mismatch("read during core reset: no response");
                end else begin
                    if (packet != expected) begin
                        mismatch($sformatf("read during core reset: field expected/got:%s",
                                           ring_fields(expected, packet)));
                    end
                    if (response_edge != request_edge + 2) begin
                        mismatch($sformatf("read during core reset: answered at ring edge +%0d, expected +2",
                                           response_edge - request_edge));
                    end
                end
                ring_watch--;
            end
        join

        // The ring side sees the release within three ring edges
        top_ctrl_shadow = 4'd14;
        first_access_core("core reset", 11, core_release_edge + 4);

        ring_hold = 1'b0;
        load_case("reset");
        configure();
        drain_and_read();
    endtask

    // Ring reset during ring traffic, with the core traffic running across it
    task automatic run_reset_ring();
        longint request_edge;

        load_case("reset");
        configure();
        wait_case_cycle(150);
        hold_ring();
        ring_check_access("read before ring reset", 0, ADDR_TOP_CTRL, 32'd0, 12, STATUS_OK,
                          {28'd0, top_ctrl_shadow});

        // Read in flight when the ring reset is asserted
        ring_watch++;
        ring_request(ring_packet(0, NODE, 13, ADDR_TOP_CTRL, 32'd0, 0), 0, request_edge);
        #(RING_DRIVE);
        ring_rst_n      = 1'b0;
        ring_quiet_from = request_edge + 4;
        ring_quiet_to   = NEVER;
        $display("ring reset asserted after ring edge %0d for %0d ring cycles", request_edge, ring_reset_cycles);

        // Packets sampled while the ring side is in reset must be ignored
        for (int i = 1; i <= ring_reset_cycles + 2; i++) begin
            @(ring_sampled);
            #(RING_DRIVE);
            ring_in_valid = i >= 3 && i <= ring_reset_cycles + 1;
            ring_in_data  = ring_packet(0, OTHER_NODE, i, 12'h0f0, {$urandom}, 0);
            if (i == ring_reset_cycles) begin
                #(RING_DRIVE);
                ring_rst_n        = 1'b1;
                ring_release_edge = ring_edge;
                ring_quiet_to     = ring_edge + 3;
            end
        end

        // Before the reset acted the read may still be answered, never after it
        while (ring_seen.size() > 0) begin
            ring_seen_t seen = ring_seen.pop_front();
            if (!(is_response(seen.packet, 13) && seen.edge_number < request_edge + 4)) begin
                mismatch($sformatf("ring reset: unexpected packet at ring edge +%0d: %h",
                                   seen.edge_number - request_edge, seen.packet));
            end
        end
        first_access("ring reset", 14, ring_release_edge + 4);
        ring_watch--;
        ring_hold = 1'b0;

        repeat (8) @(ring_sampled);
        drain_and_read();
    endtask

    // Both resets together at minimum length, from an uninitialised start
    task automatic run_reset_both();
        load_case("reset");
        wait_core(20 + ($urandom % 40));
        both_reset_pulse();
        fork
            begin
                wait_core(3);
                out_check = 1'b1;
            end
            begin
                repeat (2) @(ring_sampled);
                ring_check = 1'b1;
                first_access_core("both resets", 15, ring_release_edge + 4);
            end
        join
        configure();
        drain_and_read();
    endtask

    // Time from the last rising edge of core_clk
    function automatic real core_phase(realtime t);
        real since = t - core_period / 2.0;
        return since - core_period * $floor(since / core_period);
    endfunction

    // The ring period changes from the next edge on, and the edge after that
    // lands at the given phase of core_clk
    task automatic ring_align(real phase, real period);
        real next;
        real stretch;

        @(ring_sampled);
        next         = $realtime + ring_period / 2.0 + period / 2.0;
        ring_period  = period;
        stretch      = phase - core_phase(next);
        ring_stretch = stretch < 0.0 ? stretch + core_period : stretch;
        @(ring_sampled);
    endtask

    // Ring reset alone of exactly the minimum length on an idle ring, falling
    // just after an aligned ring edge. The ring period holds until the release.
    task automatic ring_reset_alone(real phase, real fall, real period, output real phase_seen);
        ring_align(phase, period);
        phase_seen = core_phase($realtime);
        #(fall);
        ring_rst_n = 1'b0;
        #(RESET_MIN_NS);
        ring_rst_n        = 1'b1;
        ring_period       = RING_PERIOD;
        ring_release_edge = ring_edge;
    endtask

    // Read of a register that must have kept its value. The value then
    // follows the read, so one fault gives one mismatch.
    task automatic ring_check_kept(string label, logic [11:0] address, int tag, inout logic [31:0] value,
                                   input longint sample_edge = 0);
        bit          found;
        logic [63:0] packet;
        logic [63:0] expected;
        longint      request_edge;
        longint      response_edge;

        ring_access(0, address, 32'd0, tag, found, packet, request_edge, response_edge, sample_edge);
        expected = ring_packet(2, NODE, tag, address, value, STATUS_OK);
        if (!found) begin
            mismatch($sformatf("%s: no response within %0d ring cycles", label, RING_TIMEOUT));
        end else if (packet != expected) begin
            mismatch($sformatf("%s: response field expected/got:%s", label, ring_fields(expected, packet)));
            if (packet[55:54] == STATUS_OK) value = packet[31:0];
        end
    endtask

    // Ring reset alone at its place in the sweep, then reads of TOP_CTRL and
    // TABLE_ADDR, which must have kept their values
    task automatic ring_reset_point(real phase, real fall, real period, int tag,
                                    inout logic [31:0] top_ctrl, inout logic [31:0] table_addr);
        real   phase_seen;
        string label;

        ring_reset_alone(phase, fall, period, phase_seen);
        label = $sformatf("ring reset at core phase %.3f ns, fall %0d ps, ring period %.3f ns",
                          phase_seen, int'(fall * 1000.0), period);
        ring_check_kept({label, ": TOP_CTRL after release"}, ADDR_TOP_CTRL, tag, top_ctrl, ring_release_edge + 4);
        ring_check_kept({label, ": TABLE_ADDR after release"}, ADDR_TABLE_ADDR, tag, table_addr);
    endtask

    // Phases of the sweep are 40 ps short of each eighth of the core period,
    // so for the later falls the last one puts a core edge between the fourth
    // ring edge of the reset and its release
    function automatic real sweep_phase(int eighths);
        return real'(int'(eighths * core_period * 125.0) - 40) / 1000.0;
    endfunction

    // Ring reset alone at minimum length after a write of TOP_CTRL or a table
    // word load, over eight core_clk phases, three fall times and three ring
    // periods. The core side must not repeat the last access.
    task automatic run_min_ring_reset();
        real         fall   [3] = '{0.025, 0.050, 0.075};
        real         period [3] = '{RING_PERIOD, RING_PERIOD + RING_DRIFT, RING_PERIOD - RING_DRIFT};
        logic [31:0] top_ctrl   = 32'd14;
        logic [31:0] table_addr = 32'd0;
        string       saved_case = case_name;
        int          points     = 0;

        case_name = "min_ring_reset";

        // Known values, and a first reset after which the count of accesses is known
        ring_check_access("write TOP_CTRL", 1, ADDR_TOP_CTRL, top_ctrl, 0, STATUS_OK, 32'd0);
        ring_check_access("write TABLE_ADDR", 1, ADDR_TABLE_ADDR, table_addr, 0, STATUS_OK, 32'd0);
        ring_reset_point(sweep_phase(1), fall[0], RING_PERIOD, 0, top_ctrl, table_addr);

        for (int step = 0; step < 8; step++) begin
            for (int f = 0; f < 3; f++) begin
                for (int load = 0; load < 2; load++) begin
                    int          tag   = (points + 1) & 15;
                    logic [31:0] value = 32'(6 + points / 2 % 7);

                    // Every reset must follow an odd count of accesses, which
                    // leaves the request toggle set for the reset to clear.
                    // With the two reads after the previous reset the count
                    // is three or five.
                    if (load == 0) begin
                        ring_check_access("write TOP_CTRL", 1, ADDR_TOP_CTRL, value, tag, STATUS_OK, 32'd0);
                        top_ctrl = value;
                    end else begin
                        ring_check_access("write TABLE_ADDR", 1, ADDR_TABLE_ADDR, 32'h052, tag, STATUS_OK, 32'd0);
                        ring_check_access("write TABLE_DATA_LO", 1, ADDR_TABLE_LO, $urandom, tag, STATUS_OK, 32'd0);
                        ring_check_access("write TABLE_DATA_HI", 1, ADDR_TABLE_HI, $urandom, tag, STATUS_OK, 32'd0);
                        table_addr = 32'h053;
                    end

                    ring_reset_point(sweep_phase(step + 1), fall[f], period[(step + f) % 3], tag,
                                     top_ctrl, table_addr);
                    points++;
                end
            end
        end

        $display("min_ring_reset: %0d ring resets of %.0f ns after an odd count of accesses", points, RESET_MIN_NS);
        case_name = saved_case;
    endtask

    // Core reset swept across one access, one core cycle at a time. A write
    // that runs after the release would leave TOP_CTRL at 3 instead of 14.
    task automatic run_reset_xfer();
        int answered_ok    [2] = '{0, 0};
        int answered_reset [2] = '{0, 0};

        case_name = "reset_xfer";
        extend_deadline(300000);
        wait_core(200);
        ring_check_access("set TOP_CTRL", 1, ADDR_TOP_CTRL, 32'd9, 1, STATUS_OK, 32'd0);

        for (int kind = 0; kind < 2; kind++) begin
            for (int offset = -32; offset <= 64; offset++) begin
                int          tag = offset & 15;
                string       label = $sformatf("%0s at offset %0d", kind_name(kind), offset);
                bit          found;
                logic [63:0] packet;
                logic [63:0] expected;
                longint      request_edge;
                longint      response_edge;

                // The access is sampled 50 ns after the fork
                @(ring_sampled);
                fork
                    ring_access(kind, ADDR_TOP_CTRL, 32'd3, tag, found, packet, request_edge, response_edge,
                                ring_edge + 5);
                    begin
                        #(5.0 * RING_PERIOD + offset * core_period);
                        core_reset_pulse();
                    end
                join

                if (!found) begin
                    mismatch($sformatf("%s: no response", label));
                end else if (packet[55:54] == STATUS_OK || packet[55:54] == STATUS_RESET) begin
                    if (packet[55:54] == STATUS_OK) answered_ok[kind]++;
                    else answered_reset[kind]++;
                    expected = ring_packet(kind + 2, NODE, tag, ADDR_TOP_CTRL,
                                           packet[55:54] == STATUS_OK && kind == 0 ? 32'd9 : 32'd0,
                                           int'(packet[55:54]));
                    if (packet != expected) begin
                        mismatch($sformatf("%s: response field expected/got:%s", label,
                                           ring_fields(expected, packet)));
                    end
                end else begin
                    mismatch($sformatf("%s: answered %s", label, status_name(packet[55:54])));
                end

                top_ctrl_shadow = 4'd14;
                first_access_core(label, (tag + 1) & 15, core_release_edge + 6);
                ring_check_access("set TOP_CTRL", 1, ADDR_TOP_CTRL, 32'd9, (tag + 2) & 15, STATUS_OK, 32'd0);
            end
            $display("reset_xfer: %0s sweep, %0d answered OK and %0d answered RESET",
                     kind_name(kind), answered_ok[kind], answered_reset[kind]);
            if (answered_ok[kind] == 0 || answered_reset[kind] == 0) begin
                mismatch("reset_xfer: the sweep did not see both outcomes");
            end
        end
    endtask

    // ========================================================================
    // Design assertions
    // ========================================================================

    // These reach into dut, so they are built only where tb/run_bench.sh
    // defines BENCH_PROBES. Sign-off runs the bench on flattened netlists,
    // which lose these names, and its bench rules allow no reference into
    // the design.
`ifdef BENCH_PROBES

    localparam int BANKS       = 4;
    localparam int BANK_SLOTS  = 2;
    localparam int BANK_MACROS = 4 * BANK_SLOTS;
    localparam int BANK_WORDS  = 128;

    logic [BANKS-1:0][BANK_MACROS-1:0]       slot_write;
    logic [BANKS-1:0][BANK_MACROS-1:0][6:0]  slot_word;
    logic [BANKS-1:0][BANK_MACROS-1:0][63:0] slot_data;
    logic [BANKS-1:0][BANK_MACROS-1:0][63:0] slot_mask;
    logic                                    vote_enable;

    // Write ports of the slot memory wrappers
    for (genvar macro = 0; macro < BANK_MACROS; macro++) begin : g_slot_port
        assign slot_write[0][macro] = dut.u_bank0.g_macro[macro].u_sram.wr_en;
        assign slot_write[1][macro] = dut.u_bank1.g_macro[macro].u_sram.wr_en;
        assign slot_write[2][macro] = dut.u_bank2.g_macro[macro].u_sram.wr_en;
        assign slot_write[3][macro] = dut.u_bank3.g_macro[macro].u_sram.wr_en;

        assign slot_word[0][macro]  = dut.u_bank0.g_macro[macro].u_sram.wr_addr;
        assign slot_word[1][macro]  = dut.u_bank1.g_macro[macro].u_sram.wr_addr;
        assign slot_word[2][macro]  = dut.u_bank2.g_macro[macro].u_sram.wr_addr;
        assign slot_word[3][macro]  = dut.u_bank3.g_macro[macro].u_sram.wr_addr;

        assign slot_data[0][macro]  = dut.u_bank0.g_macro[macro].u_sram.wr_data;
        assign slot_data[1][macro]  = dut.u_bank1.g_macro[macro].u_sram.wr_data;
        assign slot_data[2][macro]  = dut.u_bank2.g_macro[macro].u_sram.wr_data;
        assign slot_data[3][macro]  = dut.u_bank3.g_macro[macro].u_sram.wr_data;

        assign slot_mask[0][macro]  = dut.u_bank0.g_macro[macro].u_sram.wr_mask;
        assign slot_mask[1][macro]  = dut.u_bank1.g_macro[macro].u_sram.wr_mask;
        assign slot_mask[2][macro]  = dut.u_bank2.g_macro[macro].u_sram.wr_mask;
        assign slot_mask[3][macro]  = dut.u_bank3.g_macro[macro].u_sram.wr_mask;
    end

    // Enable of the first tag stage
    assign vote_enable = dut.u_gather.u_tag_gate0.enable;

    clocking probe_cb @(posedge core_clk);
        input #1step slot_write, slot_word, slot_data, slot_mask, vote_enable;
    endclocking

    // Image of every slot memory, written through the same masks
    logic [63:0] slot_image [BANKS][BANK_MACROS][BANK_WORDS];
    bit          vote_before = 1'b0;

    initial begin
        foreach (slot_image[bank, macro, word]) slot_image[bank][macro][word] = '0;
        @(core_sampled);
        if (dut.u_bank0.SLOTS != BANK_SLOTS) begin
            fatal($sformatf("the bench checks %0d slots a pixel, the banks hold %0d", BANK_SLOTS, dut.u_bank0.SLOTS));
        end
    end

    // Pixel {group, word, half}: slot s in macro 4s + group, the half
    // selected by beam bit 1. Slots of one epoch must not fall in range.
    function automatic void check_slot_order(int bank, int group, int word, int half);
        logic [BANK_SLOTS-1:0][31:0] slot;
        for (int s = 0; s < BANK_SLOTS; s++) begin
            slot[s] = slot_image[bank][4 * s + group][word][32 * half +: 32];
        end
        for (int s = 0; s < BANK_SLOTS; s++) begin
            for (int t = s + 1; t < BANK_SLOTS; t++) begin
                if (slot[s][31] && slot[t][31] && slot[s][30] == slot[t][30] && slot[t][29:12] < slot[s][29:12]) begin
                    assertion_failed("slot_order",
                                     $sformatf("bank %0d pixel %0d (group %0d, word %0d, half %0d), epoch %0d: slot %0d range %0d after slot %0d range %0d",
                                               bank, 256 * group + 2 * word + half, group, word, half, slot[s][30],
                                               t, slot[t][29:12], s, slot[s][29:12]));
                    return;
                end
            end
        end
    endfunction

    always @(probe_cb) begin
        // Writes of this edge
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int macro = 0; macro < BANK_MACROS; macro++) begin
                if (probe_cb.slot_write[bank][macro]) begin
                    automatic int          word = int'(probe_cb.slot_word[bank][macro]);
                    automatic logic [63:0] mask = probe_cb.slot_mask[bank][macro];
                    slot_image[bank][macro][word] = (slot_image[bank][macro][word] & ~mask)
                                                  | (probe_cb.slot_data[bank][macro] & mask);
                end
            end
        end

        // Both checks start once reset has acted
        if (out_check) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int macro = 0; macro < BANK_MACROS; macro++) begin
                    if (probe_cb.slot_write[bank][macro]) begin
                        for (int half = 0; half < 2; half++) begin
                            if (probe_cb.slot_mask[bank][macro][32 * half +: 32] != '0) begin
                                check_slot_order(bank, macro % 4, int'(probe_cb.slot_word[bank][macro]), half);
                            end
                        end
                    end
                end
            end

            if (probe_cb.vote_enable && vote_before) begin
                assertion_failed("vote_twice", "u_gather.u_tag_gate0 enable (vote_valid) high in two consecutive cycles");
            end
        end
        vote_before = probe_cb.vote_enable;
    end

`endif

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("case=%s", case_folder));
        void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
        first_read_status = $test$plusargs("first_read_status");
        min_ring_reset    = $test$plusargs("min_ring_reset");
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        case_name = test_name;
        #0;
        reset_lengths();
        $display("test %s, core_clk %.3f ns, reset %0d core cycles", test_name, core_period, core_reset_cycles);

        // Power-up reset, except for the run that starts from an uninitialised state
        if (test_name == "reset_both") begin
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end else begin
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #(100.0);
            @(core_sampled);
            #(core_drive);
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            core_release_edge = ring_edge;
            ring_release_edge = ring_edge;
            wait_core(3);
            out_check  = 1'b1;
            ring_check = 1'b1;
        end

        case (test_name)
            "sameword": begin
                run_case("sameword");
                run_case_after_reset("edges");
            end
            "reset_core": run_reset_core();
            "reset_ring": run_reset_ring();
            "reset_both": run_reset_both();
            "reset_xfer": run_reset_xfer();
            "ring": begin
                run_case("ring");
                ring_directed();
            end
            default: run_case(case_folder != "" ? case_folder : test_name);
        endcase

        if (min_ring_reset) run_min_ring_reset();

        // Tail for late outputs and ring packets
        wait_core(100);

        if (latency_count > 0) begin
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
        end
        if (frame_cycles >= 0) begin
            $display("FIGURE frame_cycles %0d", frame_cycles);
        end
        if (total_cycles >= 0) begin
            $display("FIGURE total_cycles %0d", total_cycles);
        end
        finish_run();
    end

endmodule
