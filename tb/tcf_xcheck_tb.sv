// ============================================================================
// tcf_xcheck_tb.sv : four-state reset check of tcf_top controls
// ============================================================================

`timescale 1ps / 1ps

module tcf_xcheck_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    localparam int CORE_HALF   = 625;
    localparam int RING_HALF   = 5000;
    localparam int RING_PHASE  = 3170;
    localparam int RESET_TIME  = 50_300;
    localparam int RUN_CYCLES  = 400;
    localparam int TIME_LIMIT  = 2_000_000;
    localparam int MAX_REPORTS = 10;

    // The pins are gated from the cycle after edge 2, and the top flops
    // (ring_out_valid among them) reset at edge 3
    localparam int GATE_EDGE  = 2;
    localparam int FLOP_EDGE  = 3;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #CORE_HALF core_clk = !core_clk;

    initial begin
        #RING_PHASE;
        forever #RING_HALF ring_clk = !ring_clk;
    end

    initial begin
        #RESET_TIME;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic        prev_ready;
    logic        cur_ready;
    logic        out_valid;
    logic [79:0] out_data;
    logic        ring_out_valid;
    logic [63:0] ring_out_data;
    logic [7:0]  scan_out;

    tcf_top u_top (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .prev_valid     (1'b0),
        .prev_ready     (prev_ready),
        .prev_data      (64'd0),
        .cur_valid      (1'b0),
        .cur_ready      (cur_ready),
        .cur_data       (72'd0),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Edge counts
    // ------------------------------------------------------------------------
    // Edge 0 is the first rising edge that samples the reset low, and a
    // release edge is the first that samples it high again.
    int core_edge    = -1;
    int ring_edge    = -1;
    int core_release = -1;
    int ring_release = -1;
    int samples      = 0;
    int failures     = 0;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Each check is given the last rising edge whose result is visible, so a
    // rising edge passes its own count minus one.
    function automatic bit core_in_reset(int cycle);
        return core_release < 0 || cycle <= core_release + GATE_EDGE - 1;
    endfunction

    function automatic bit ring_in_reset(int cycle);
        return ring_release < 0 || cycle <= ring_release + GATE_EDGE;
    endfunction

    task automatic report(string name, logic value, string event_name, string rule);
        failures++;
        if (failures <= MAX_REPORTS) begin
            $display("XCHECK  %0t ps  %s  %s = %b  expected %s",
                     $time, event_name, name, value, rule);
        end
    endtask

    task automatic check_core(string event_name, int cycle);
        if (cycle < GATE_EDGE) begin
            return;
        end
        samples++;
        if ($isunknown(prev_ready)) report("prev_ready", prev_ready, event_name, "0 or 1");
        if ($isunknown(cur_ready))  report("cur_ready",  cur_ready,  event_name, "0 or 1");
        if ($isunknown(out_valid))  report("out_valid",  out_valid,  event_name, "0 or 1");
        if (core_in_reset(cycle)) begin
            if (prev_ready !== 1'b0) report("prev_ready", prev_ready, event_name, "0 in reset");
            if (cur_ready  !== 1'b0) report("cur_ready",  cur_ready,  event_name, "0 in reset");
            if (out_valid  !== 1'b0) report("out_valid",  out_valid,  event_name, "0 in reset");
        end
    endtask

    task automatic check_ring(string event_name, int cycle);
        if (cycle < FLOP_EDGE) begin
            return;
        end
        samples++;
        if ($isunknown(ring_out_valid)) begin
            report("ring_out_valid", ring_out_valid, event_name, "0 or 1");
        end else if (ring_in_reset(cycle) && ring_out_valid !== 1'b0) begin
            report("ring_out_valid", ring_out_valid, event_name, "0 in reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // Core clock edges
    // ------------------------------------------------------------------------
    always @(posedge core_clk) begin
        core_edge++;
        if (core_rst_n && core_release < 0) begin
            core_release = core_edge;
        end
        check_core("core_clk rise", core_edge - 1);
        check_ring("core_clk rise", ring_edge);

        if (core_release >= 0 && core_edge == core_release + FLOP_EDGE + RUN_CYCLES) begin
            finish_run();
        end
    end

    always @(negedge core_clk) begin
        check_core("core_clk fall", core_edge);
        check_ring("core_clk fall", ring_edge);
    end

    // ------------------------------------------------------------------------
    // Ring clock edges
    // ------------------------------------------------------------------------
    always @(posedge ring_clk) begin
        ring_edge++;
        if (ring_rst_n && ring_release < 0) begin
            ring_release = ring_edge;
        end
        check_ring("ring_clk rise", ring_edge - 1);
        check_core("ring_clk rise", core_edge);
    end

    always @(negedge ring_clk) begin
        check_ring("ring_clk fall", ring_edge);
        check_core("ring_clk fall", core_edge);
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    task automatic finish_run();
        if (ring_release < 0) begin
            failures++;
            $display("XCHECK  ring reset release never seen");
        end
        if (failures == 0) begin
            $display("XCHECK PASS  %0d samples, %0d core and %0d ring edges after release",
                     samples, core_edge - core_release, ring_edge - ring_release);
            $finish;
        end
        $display("XCHECK FAIL  %0d of %0d samples", failures, samples);
        $fatal(1, "control outputs unknown or not held in reset");
    endtask

    initial begin
        #TIME_LIMIT;
        $display("XCHECK FAIL  run did not end by %0d ps", TIME_LIMIT);
        $fatal(1, "time limit");
    end

endmodule
