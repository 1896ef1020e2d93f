// ============================================================================
// tcf_warp_cordic.sv : vectoring CORDIC, two iterations a stage
// ============================================================================

module tcf_warp_cordic (
    input  logic [7:0]         stage_clock,
    input  logic signed [23:0] x_in,
    input  logic signed [23:0] y_in,
    input  logic [15:0]        angle_in,
    output logic signed [23:0] x_out,
    output logic [15:0]        angle_out
);

    // Arctangent table as a function, because Icarus rejects array
    // parameters
    function automatic logic [15:0] atan_step(input int i);
        case (i)
            0:       atan_step = 16'd8192;
            1:       atan_step = 16'd4836;
            2:       atan_step = 16'd2555;
            3:       atan_step = 16'd1297;
            4:       atan_step = 16'd651;
            5:       atan_step = 16'd326;
            6:       atan_step = 16'd163;
            7:       atan_step = 16'd81;
            8:       atan_step = 16'd41;
            9:       atan_step = 16'd20;
            10:      atan_step = 16'd10;
            11:      atan_step = 16'd5;
            12:      atan_step = 16'd3;
            13:      atan_step = 16'd1;
            14:      atan_step = 16'd1;
            default: atan_step = 16'd0;
        endcase
    endfunction

    logic signed [23:0] x_stage [9];
    logic signed [23:0] y_stage [8];
    logic [15:0]        angle_stage [9];

    assign x_stage[0]     = x_in;
    assign y_stage[0]     = y_in;
    assign angle_stage[0] = angle_in;

    for (genvar k = 0; k < 8; k++) begin : g_stage
        localparam int FIRST  = 2 * k;
        localparam int SECOND = 2 * k + 1;

        localparam logic [15:0] ATAN_FIRST  = atan_step(FIRST);
        localparam logic [15:0] ATAN_SECOND = atan_step(SECOND);

        logic               first_up;
        logic               second_up;
        logic signed [23:0] x_mid;
        logic signed [23:0] y_mid;
        logic [15:0]        angle_mid;
        logic signed [23:0] x_next;
        logic [15:0]        angle_next;

        // Iteration 2k
        assign first_up  = !y_stage[k][23];
        assign x_mid     = first_up ? x_stage[k] + (y_stage[k] >>> FIRST)
                                    : x_stage[k] - (y_stage[k] >>> FIRST);
        assign y_mid     = first_up ? y_stage[k] - (x_stage[k] >>> FIRST)
                                    : y_stage[k] + (x_stage[k] >>> FIRST);
        assign angle_mid = first_up ? angle_stage[k] + ATAN_FIRST
                                    : angle_stage[k] - ATAN_FIRST;

        // Iteration 2k+1
        assign second_up  = !y_mid[23];
        assign x_next     = second_up ? x_mid + (y_mid >>> SECOND)
                                      : x_mid - (y_mid >>> SECOND);
        assign angle_next = second_up ? angle_mid + ATAN_SECOND
                                      : angle_mid - ATAN_SECOND;

        logic signed [23:0] x_register;
        logic [15:0]        angle_register;

        always_ff @(posedge stage_clock[k]) begin
            x_register     <= x_next;
            angle_register <= angle_next;
        end

        assign x_stage[k+1]     = x_register;
        assign angle_stage[k+1] = angle_register;

        // The last Y is never used, so the final stage keeps none
        if (k < 7) begin : g_y
            logic signed [23:0] y_register;

            always_ff @(posedge stage_clock[k]) begin
                y_register <= second_up ? y_mid - (x_mid >>> SECOND)
                                        : y_mid + (x_mid >>> SECOND);
            end

            assign y_stage[k+1] = y_register;
        end
    end

    assign x_out     = x_stage[8];
    assign angle_out = angle_stage[8];

endmodule
