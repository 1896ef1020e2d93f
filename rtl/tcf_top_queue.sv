// ============================================================================
// tcf_top_queue.sv : four splat queues on shared entry storage
// ============================================================================

module tcf_top_queue (
    input  logic             core_clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             push,
    input  logic [11:0]      push_column,
    input  logic [6:0]       push_row,
    input  logic [17:0]      push_range,
    input  logic [7:0]       push_conf,
    input  logic [11:0]      push_source,
    input  logic [3:0]       push_noop,
    input  logic [3:0]       pop,
    output logic [3:0]       head_valid,
    output logic [3:0]       head_noop,
    output logic [3:0][11:0] head_column,
    output logic [3:0][9:0]  head_pixel,
    output logic [3:0]       head_epoch,
    output logic [3:0][17:0] head_range,
    output logic [3:0][7:0]  head_conf,
    output logic [3:0][11:0] head_source,
    output logic             almost_full
);

    localparam int          DEPTH     = 16;
    localparam logic [4:0]  THRESHOLD = 5'd13;

    // Every point pushes one entry into each queue in the same cycle, so the
    // queues share one write pointer and one copy of the point. Each queue
    // keeps its own read pointer and its own no-operation mark.
    typedef struct packed {
        logic [3:0]  noop;
        logic [11:0] source;
        logic [7:0]  conf;
        logic [17:0] range;
        logic [6:0]  row;
        logic [11:0] column;
    } entry_t;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    logic [4:0]      write_ptr;
    logic [3:0][4:0] read_ptr;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            write_ptr <= '0;
        end else if (push) begin
            write_ptr <= write_ptr + 5'd1;
        end
    end

    // A pop is decided late, from the current-scan pins, so it is only
    // registered here (popped) and the pointer steps in the next cycle. The
    // read pointer is the held pointer, or the held step when the last cycle
    // popped, which is the same value that a pointer loaded at the pop holds.
    for (genvar k = 0; k < 4; k++) begin : g_read
        logic [4:0] held_ptr;
        logic [4:0] held_step;
        logic       popped;

        assign read_ptr[k] = popped ? held_step : held_ptr;

        always_ff @(posedge core_clk) begin
            if (reset) begin
                held_ptr  <= 5'd0;
                held_step <= 5'd1;
                popped    <= 1'b0;
            end else begin
                held_ptr  <= read_ptr[k];
                held_step <= read_ptr[k] + 5'd1;
                popped    <= pop[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------
    entry_t entry [DEPTH];
    entry_t push_entry;

    assign push_entry.noop   = push_noop;
    assign push_entry.source = push_source;
    assign push_entry.conf   = push_conf;
    assign push_entry.range  = push_range;
    assign push_entry.row    = push_row;
    assign push_entry.column = push_column;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic   entry_clk;
        entry_t stored;

        tcf_clock_gate u_entry_gate (
            .clk       (core_clk),
            .enable    (push && (write_ptr[3:0] == 4'(index))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_entry;
        end

        assign entry[index] = stored;
    end

    // ------------------------------------------------------------------------
    // Heads
    // ------------------------------------------------------------------------
    logic [3:0] fill_high;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [1:0] bank;
            entry_t     head;
            logic [4:0] fill;
            logic [5:0] beam_upper;
            logic       column_step;
            logic [11:0] column;
            logic [4:0] pointer;
            logic [3:0] noop;

            bank    = 2'(k);
            pointer = read_ptr[k];
            head    = entry[pointer[3:0]];
            noop    = head.noop;
            fill    = write_ptr - pointer;

            // Banks 0 and 1 hold the even beam, which is the lower row plus
            // one when the lower row is odd
            beam_upper  = head.row[6:1] + {5'd0, head.row[0] && !bank[1]};
            column_step = bank[0] ^ beam_upper[0] ^ head.column[0];
            column      = head.column + {11'd0, column_step};

            head_valid[k]  = (fill != 5'd0);
            head_noop[k]   = noop[k];
            head_column[k] = column;
            head_pixel[k]  = {column[4:1], beam_upper};
            head_epoch[k]  = column[5];
            head_range[k]  = head.range;
            head_conf[k]   = head.conf;
            head_source[k] = head.source;
            fill_high[k]   = (fill >= THRESHOLD);
        end
    end

    assign almost_full = |fill_high;

endmodule
