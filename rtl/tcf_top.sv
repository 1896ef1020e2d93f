// ============================================================================
// tcf_top.sv : temporal consistency filter top level
// ============================================================================

module tcf_top #(
    parameter logic [5:0] NODE_ID = 6'd1
) (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        prev_valid,
    output logic        prev_ready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] prev_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        cur_valid,
    output logic        cur_ready,
    input  logic [71:0] cur_data,
    output logic        out_valid,
    output logic [79:0] out_data,
    input  logic        ring_in_valid,
    input  logic [63:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [63:0] ring_out_data,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_reset;
    logic ring_reset;
    logic core_reset_ring;
    logic ring_reset_core;

    tcf_reset u_reset (
        .core_clk        (core_clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (core_rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_reset      (core_reset),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core)
    );

    // One register per partition, so each can sit next to its partition
    logic       warp_rst_n;
    logic [3:0] bank_rst_n;

    always_ff @(posedge core_clk) begin
        warp_rst_n <= !core_reset;
        bank_rst_n <= {4{!core_reset}};
    end

    // The top's flops see the reset register one edge after it asserts, so
    // the handshakes are forced low by the register itself to meet the reset
    // timing at the pins. The flops behind them reset at the next edge.
    logic prev_ready_q;
    logic cur_ready_q;
    logic out_valid_q;

    assign prev_ready = prev_ready_q && !core_reset;
    assign cur_ready  = cur_ready_q && !core_reset;
    assign out_valid  = out_valid_q && !core_reset;

    // ------------------------------------------------------------------------
    // Register ring node
    // ------------------------------------------------------------------------
    logic        cfg_valid_top;
    logic        cfg_valid_warp;
    logic [3:0]  cfg_valid_bank;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic [31:0] cfg_rdata_top;
    logic [31:0] cfg_rdata_warp;
    logic [31:0] cfg_rdata_bank [4];

    tcf_ring_node #(
        .NODE_ID (NODE_ID)
    ) u_ring (
        .ring_clk        (ring_clk),
        .core_clk        (core_clk),
        .ring_reset      (ring_reset),
        .core_reset      (core_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .cfg_valid_top   (cfg_valid_top),
        .cfg_valid_warp  (cfg_valid_warp),
        .cfg_valid_bank  (cfg_valid_bank),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata_top   (cfg_rdata_top),
        .cfg_rdata_warp  (cfg_rdata_warp),
        .cfg_rdata_bank0 (cfg_rdata_bank[0]),
        .cfg_rdata_bank1 (cfg_rdata_bank[1]),
        .cfg_rdata_bank2 (cfg_rdata_bank[2]),
        .cfg_rdata_bank3 (cfg_rdata_bank[3])
    );

    // ------------------------------------------------------------------------
    // Top registers
    // ------------------------------------------------------------------------
    logic [3:0] max_shift;
    logic [3:0] status;
    logic       count_frame;
    logic       count_point;
    logic       count_malformed;
    logic       count_truncated;
    logic [3:0] count_shift;
    logic [3:0] count_outside;
    logic [3:0] count_behind;
    logic [3:0] count_late;

    tcf_top_regs u_regs (
        .core_clk        (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid_top),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata_top),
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

    // ------------------------------------------------------------------------
    // Warp
    // ------------------------------------------------------------------------
    logic        warp_valid;
    logic [45:0] warp_data;
    logic        pt_hold;
    logic        xform_open;
    logic        pt_valid;
    // The fractions of the point's position select nothing at the top
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] pt_col;
    logic [15:0] pt_row;
    // verilator lint_on UNUSEDSIGNAL
    logic [17:0] pt_range;
    logic [7:0]  pt_conf;
    logic [11:0] pt_src;
    logic        pt_empty;
    logic [3:0]  warp_scan_in;
    logic [3:0]  warp_scan_out;

    tcf_warp u_warp (
        .core_clk   (core_clk),
        .rst_n      (warp_rst_n),
        .scan_en    (scan_en),
        .scan_in    (warp_scan_in),
        .scan_out   (warp_scan_out),
        .prev_valid (warp_valid),
        .prev_data  (warp_data),
        .pt_hold    (pt_hold),
        .xform_open (xform_open),
        .pt_valid   (pt_valid),
        .pt_col     (pt_col),
        .pt_row     (pt_row),
        .pt_range   (pt_range),
        .pt_conf    (pt_conf),
        .pt_src     (pt_src),
        .pt_empty   (pt_empty),
        .cfg_valid  (cfg_valid_warp),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata_warp)
    );

    // ------------------------------------------------------------------------
    // Fan-out and splat queues
    // ------------------------------------------------------------------------
    logic             push;
    logic [11:0]      push_column;
    logic [6:0]       push_row;
    logic [17:0]      push_range;
    logic [7:0]       push_conf;
    logic [11:0]      push_source;
    logic [3:0]       push_noop;
    logic [3:0]       pop;
    logic [3:0]       head_valid;
    logic [3:0]       head_noop;
    logic [3:0][11:0] head_column;
    logic [3:0][9:0]  head_pixel;
    logic [3:0]       head_epoch;
    logic [3:0][17:0] head_range;
    logic [3:0][7:0]  head_conf;
    logic [3:0][11:0] head_source;
    logic             almost_full;

    tcf_top_fanout u_fanout (
        .core_clk      (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .max_shift     (max_shift),
        .pt_valid      (pt_valid),
        .pt_target     (pt_col[15:4]),
        .pt_upper_row  (pt_row[15:8]),
        .pt_range      (pt_range),
        .pt_conf       (pt_conf),
        .pt_src        (pt_src),
        .pt_empty      (pt_empty),
        .push          (push),
        .push_column   (push_column),
        .push_row      (push_row),
        .push_range    (push_range),
        .push_conf     (push_conf),
        .push_source   (push_source),
        .push_noop     (push_noop),
        .count_shift   (count_shift),
        .count_outside (count_outside)
    );

    tcf_top_queue u_queue (
        .core_clk    (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .push        (push),
        .push_column (push_column),
        .push_row    (push_row),
        .push_range  (push_range),
        .push_conf   (push_conf),
        .push_source (push_source),
        .push_noop   (push_noop),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_noop   (head_noop),
        .head_column (head_column),
        .head_pixel  (head_pixel),
        .head_epoch  (head_epoch),
        .head_range  (head_range),
        .head_conf   (head_conf),
        .head_source (head_source),
        .almost_full (almost_full)
    );

    // ------------------------------------------------------------------------
    // Window sequencer
    // ------------------------------------------------------------------------
    logic [3:0]       op_valid;
    logic [3:0][1:0]  op_kind;
    logic [3:0][9:0]  op_pixel;
    logic [3:0]       op_epoch;
    logic [3:0][17:0] op_range0;
    logic [3:0][7:0]  op_conf0;
    logic [3:0][17:0] op_range1;
    logic [3:0][7:0]  op_conf1;
    logic             vote_valid;
    logic [71:0]      vote_pixel;

    tcf_top_sequencer u_sequencer (
        .core_clk        (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .max_shift       (max_shift),
        .prev_valid      (prev_valid),
        .prev_data       (prev_data[45:0]),
        .prev_ready      (prev_ready_q),
        .cur_valid       (cur_valid),
        .cur_data        (cur_data),
        .cur_ready       (cur_ready_q),
        .warp_valid      (warp_valid),
        .warp_data       (warp_data),
        .pt_valid        (pt_valid),
        .pt_hold         (pt_hold),
        .xform_open      (xform_open),
        .push            (push),
        .push_source     (push_source),
        .almost_full     (almost_full),
        .head_valid      (head_valid),
        .head_noop       (head_noop),
        .head_column     (head_column),
        .head_pixel      (head_pixel),
        .head_epoch      (head_epoch),
        .head_range      (head_range),
        .head_conf       (head_conf),
        .head_source     (head_source),
        .pop             (pop),
        .op_valid        (op_valid),
        .op_kind         (op_kind),
        .op_pixel        (op_pixel),
        .op_epoch        (op_epoch),
        .op_range0       (op_range0),
        .op_conf0        (op_conf0),
        .op_range1       (op_range1),
        .op_conf1        (op_conf1),
        .vote_valid      (vote_valid),
        .vote_pixel      (vote_pixel),
        .status          (status),
        .count_frame     (count_frame),
        .count_point     (count_point),
        .count_malformed (count_malformed),
        .count_truncated (count_truncated),
        .count_behind    (count_behind),
        .count_late      (count_late)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    logic [3:0]      res_valid;
    logic [3:0][7:0] res_conf0;
    logic [3:0][1:0] res_status0;
    logic [3:0][7:0] res_conf1;
    logic [3:0][1:0] res_status1;
    logic [3:0]      bank_scan_in [4];
    logic [3:0]      bank_scan_out [4];

    tcf_bank u_bank0 (
        .core_clk    (core_clk),
        .rst_n       (bank_rst_n[0]),
        .scan_en     (scan_en),
        .scan_in     (bank_scan_in[0]),
        .scan_out    (bank_scan_out[0]),
        .op_valid    (op_valid[0]),
        .op_kind     (op_kind[0]),
        .op_pixel    (op_pixel[0]),
        .op_epoch    (op_epoch[0]),
        .op_range0   (op_range0[0]),
        .op_conf0    (op_conf0[0]),
        .op_range1   (op_range1[0]),
        .op_conf1    (op_conf1[0]),
        .res_valid   (res_valid[0]),
        .res_conf0   (res_conf0[0]),
        .res_status0 (res_status0[0]),
        .res_conf1   (res_conf1[0]),
        .res_status1 (res_status1[0]),
        .cfg_valid   (cfg_valid_bank[0]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata_bank[0])
    );

    tcf_bank u_bank1 (
        .core_clk    (core_clk),
        .rst_n       (bank_rst_n[1]),
        .scan_en     (scan_en),
        .scan_in     (bank_scan_in[1]),
        .scan_out    (bank_scan_out[1]),
        .op_valid    (op_valid[1]),
        .op_kind     (op_kind[1]),
        .op_pixel    (op_pixel[1]),
        .op_epoch    (op_epoch[1]),
        .op_range0   (op_range0[1]),
        .op_conf0    (op_conf0[1]),
        .op_range1   (op_range1[1]),
        .op_conf1    (op_conf1[1]),
        .res_valid   (res_valid[1]),
        .res_conf0   (res_conf0[1]),
        .res_status0 (res_status0[1]),
        .res_conf1   (res_conf1[1]),
        .res_status1 (res_status1[1]),
        .cfg_valid   (cfg_valid_bank[1]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata_bank[1])
    );

    tcf_bank u_bank2 (
        .core_clk    (core_clk),
        .rst_n       (bank_rst_n[2]),
        .scan_en     (scan_en),
        .scan_in     (bank_scan_in[2]),
        .scan_out    (bank_scan_out[2]),
        .op_valid    (op_valid[2]),
        .op_kind     (op_kind[2]),
        .op_pixel    (op_pixel[2]),
        .op_epoch    (op_epoch[2]),
        .op_range0   (op_range0[2]),
        .op_conf0    (op_conf0[2]),
        .op_range1   (op_range1[2]),
        .op_conf1    (op_conf1[2]),
        .res_valid   (res_valid[2]),
        .res_conf0   (res_conf0[2]),
        .res_status0 (res_status0[2]),
        .res_conf1   (res_conf1[2]),
        .res_status1 (res_status1[2]),
        .cfg_valid   (cfg_valid_bank[2]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata_bank[2])
    );

    tcf_bank u_bank3 (
        .core_clk    (core_clk),
        .rst_n       (bank_rst_n[3]),
        .scan_en     (scan_en),
        .scan_in     (bank_scan_in[3]),
        .scan_out    (bank_scan_out[3]),
        .op_valid    (op_valid[3]),
        .op_kind     (op_kind[3]),
        .op_pixel    (op_pixel[3]),
        .op_epoch    (op_epoch[3]),
        .op_range0   (op_range0[3]),
        .op_conf0    (op_conf0[3]),
        .op_range1   (op_range1[3]),
        .op_conf1    (op_conf1[3]),
        .res_valid   (res_valid[3]),
        .res_conf0   (res_conf0[3]),
        .res_status0 (res_status0[3]),
        .res_conf1   (res_conf1[3]),
        .res_status1 (res_status1[3]),
        .cfg_valid   (cfg_valid_bank[3]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata_bank[3])
    );

    // ------------------------------------------------------------------------
    // Gather and output
    // ------------------------------------------------------------------------
    tcf_top_gather u_gather (
        .core_clk    (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .vote_valid  (vote_valid),
        .vote_pixel  (vote_pixel),
        .res_valid   (res_valid),
        .res_conf0   (res_conf0),
        .res_status0 (res_status0),
        .res_conf1   (res_conf1),
        .res_status1 (res_status1),
        .out_valid   (out_valid_q),
        .out_data    (out_data)
    );

    // ------------------------------------------------------------------------
    // Scan chains
    // ------------------------------------------------------------------------
    // Chains 0 to 3 pass u_bank0, u_bank1 and u_warp, chains 4 to 6 pass
    // u_bank2 and u_bank3. The top's own flops are stitched in at the head of
    // each chain after synthesis, the ring_clk flops alone on chain 7.
    assign bank_scan_in[0] = scan_in[3:0];
    assign bank_scan_in[1] = bank_scan_out[0];
    assign warp_scan_in    = bank_scan_out[1];
    assign scan_out[3:0]   = warp_scan_out;

    assign bank_scan_in[2]    = {bank_scan_out[3][2], scan_in[6:4]};
    assign bank_scan_in[3]    = bank_scan_out[2];
    assign scan_out[6:4]      = {bank_scan_out[3][3], bank_scan_out[3][1:0]};
    assign scan_out[7]        = scan_in[7];

endmodule
