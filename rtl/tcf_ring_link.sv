// ============================================================================
// tcf_ring_link.sv : ring side of the register ring node
// ============================================================================

module tcf_ring_link #(
    parameter logic [5:0] NODE_ID = 6'd1
) (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        core_reset_ring,
    input  logic        scan_en,
    input  logic        ring_in_valid,
    input  logic [63:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [63:0] ring_out_data,
    output logic        request_toggle,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [31:0] held_data,
    input  logic        acknowledge_toggle,
    input  logic        response_bad,
    input  logic [31:0] response_data
);

    localparam logic [1:0] STATUS_OK    = 2'd0;
    localparam logic [1:0] STATUS_RESET = 2'd1;
    localparam logic [1:0] STATUS_BUSY  = 2'd2;
    localparam logic [1:0] STATUS_BAD   = 2'd3;

    // ------------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------------
    logic        pin_valid;
    logic [63:0] pin_data;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        pin_data <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Packet fields
    // ------------------------------------------------------------------------
    logic [31:0] pin_word;
    logic [11:0] pin_address;
    logic [3:0]  pin_tag;
    logic [5:0]  pin_node;
    logic [1:0]  pin_kind;
    logic        pin_request;

    assign pin_word    = pin_data[31:0];
    assign pin_address = pin_data[43:32];
    assign pin_tag     = pin_data[47:44];
    assign pin_node    = pin_data[53:48];
    assign pin_kind    = pin_data[57:56];
    assign pin_request = pin_valid & !pin_kind[1] & (pin_node == NODE_ID);

    // ------------------------------------------------------------------------
    // Acknowledge synchronizer
    // ------------------------------------------------------------------------
    logic acknowledge_ring;

    tcf_sync u_sync_acknowledge (
        .clk (ring_clk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_ring)
    );

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------
    logic       pending;
    logic       answer_ready;
    logic [1:0] answer_status;
    logic [3:0] request_tag;
    logic       busy;
    logic       start;
    logic       complete;
    logic       abort;

    assign busy     = pending | answer_ready | (acknowledge_ring != request_toggle);
    assign start    = pin_request & !core_reset_ring & !busy;
    assign abort    = pending & core_reset_ring;
    assign complete = pending & !core_reset_ring & (acknowledge_ring == request_toggle);

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            request_toggle <= 1'b0;
            pending        <= 1'b0;
        end else if (start) begin
            request_toggle <= !request_toggle;
            pending        <= 1'b1;
        end else if (abort | complete) begin
            pending        <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (abort) begin
            answer_status <= STATUS_RESET;
        end else if (complete) begin
            answer_status <= response_bad ? STATUS_BAD : STATUS_OK;
        end
    end

    // ------------------------------------------------------------------------
    // Held request
    // ------------------------------------------------------------------------
    // Request words stay put until the next start, so the core side can
    // sample them at any time while its synchronized toggle differs.
    logic request_clock;

    tcf_clock_gate u_gate_request (
        .clk       (ring_clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_write   <= pin_kind[0];
        request_address <= pin_address;
        request_tag     <= pin_tag;
    end

    // The data word carries the write data to the core and then the read
    // data back. It reloads only once the acknowledge has been seen, when
    // the core side no longer reads it.
    logic held_clock;

    tcf_clock_gate u_gate_held (
        .clk       (ring_clk),
        .enable    (start | abort | complete),
        .scan_en   (scan_en),
        .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (start) begin
            held_data <= pin_word;
        end else if (abort) begin
            held_data <= '0;
        end else begin
            held_data <= response_data;
        end
    end

    // ------------------------------------------------------------------------
    // Output slot
    // ------------------------------------------------------------------------
    logic        refuse;
    logic        insert;
    logic [1:0]  refuse_status;
    logic [63:0] refuse_packet;
    logic [63:0] answer_packet;

    assign refuse        = pin_request & (core_reset_ring | busy);
    assign insert        = answer_ready & !pin_valid;
    assign refuse_status = core_reset_ring ? STATUS_RESET : STATUS_BUSY;

    assign refuse_packet = {6'd0, 1'b1, pin_kind[0], refuse_status, NODE_ID,
                            pin_tag, pin_address, 32'd0};
    assign answer_packet = {6'd0, 1'b1, request_write, answer_status, NODE_ID,
                            request_tag, request_address, held_data};

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            answer_ready <= 1'b0;
        end else if (abort | complete) begin
            answer_ready <= 1'b1;
        end else if (insert) begin
            answer_ready <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= (pin_valid & !start) | insert;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (refuse) begin
            ring_out_data <= refuse_packet;
        end else if (insert) begin
            ring_out_data <= answer_packet;
        end else begin
            ring_out_data <= pin_data;
        end
    end

endmodule
