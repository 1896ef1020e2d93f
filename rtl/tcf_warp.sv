// ============================================================================
// tcf_warp.sv : previous-frame point warp partition
// ============================================================================

module tcf_warp (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out,
    input  logic        prev_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [45:0] prev_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        pt_hold,
    input  logic        xform_open,
    output logic        pt_valid,
    output logic [15:0] pt_col,
    output logic [15:0] pt_row,
    output logic [17:0] pt_range,
    output logic [7:0]  pt_conf,
    output logic [11:0] pt_src,
    output logic        pt_empty,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata
);

    localparam int          STAGES     = 36;
    localparam logic [15:0] SINE_45    = 16'd23170;
    localparam logic [17:0] RANGE_MAX  = 18'h3FFFF;

    // ------------------------------------------------------------------------
    // Reset, stall and scan
    // ------------------------------------------------------------------------
    logic reset;
    logic stall;
    logic transform_open;

    always_ff @(posedge core_clk) begin
        reset          <= !rst_n;
        stall          <= pt_hold;
        transform_open <= xform_open;
    end

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Valid chain and stage clocks
    // ------------------------------------------------------------------------
    // The input pins arrive late in the cycle, so they feed stage 1 registers
    // only. Stage 1 therefore loads in every cycle without a stall.
    logic              s1_valid;
    logic [STAGES:2]   chain_valid;
    logic [STAGES:1]   valid;
    logic [STAGES:1]   stage_clock;
    logic              offered;
    logic              loaded;

    tcf_clock_gate u_gate_input (
        .clk       (core_clk),
        .enable    (!stall | reset),
        .scan_en   (scan_en),
        .gated_clk (stage_clock[1])
    );

    always_ff @(posedge stage_clock[1]) begin
        s1_valid <= prev_valid & !reset;
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            chain_valid <= '0;
        end else if (!stall) begin
            chain_valid <= valid[STAGES-1:1];
        end
    end

    assign valid = {chain_valid, s1_valid};

    for (genvar k = 2; k <= STAGES; k++) begin : g_gate
        tcf_clock_gate u_gate (
            .clk       (core_clk),
            .enable    (!stall & (valid[k-1] | valid[k])),
            .scan_en   (scan_en),
            .gated_clk (stage_clock[k])
        );
    end

    // Busy state of the cycle before
    always_ff @(posedge core_clk) begin
        if (reset) begin
            offered <= 1'b0;
            loaded  <= 1'b0;
        end else begin
            offered <= prev_valid;
            loaded  <= |valid;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    logic signed [15:0] yaw;
    logic signed [15:0] pitch;
    logic signed [15:0] roll;
    logic signed [15:0] tx;
    logic signed [15:0] ty;
    logic signed [15:0] tz;
    logic [2:0]         table_write;
    logic [7:0]         table_index;
    logic [63:0]        table_data;

    tcf_warp_config u_config (
        .core_clk       (core_clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .busy           (offered | loaded),
        .transform_open (transform_open),
        .yaw            (yaw),
        .pitch          (pitch),
        .roll           (roll),
        .tx             (tx),
        .ty             (ty),
        .tz             (tz),
        .table_write    (table_write),
        .table_index    (table_index),
        .table_data     (table_data)
    );

    // ------------------------------------------------------------------------
    // Point side data
    // ------------------------------------------------------------------------
    // Empty flag, source column and confidence ride along unchanged
    logic [20:0] side [2:STAGES];

    for (genvar k = 3; k <= STAGES; k++) begin : g_side
        logic [20:0] value;

        always_ff @(posedge stage_clock[k]) begin
            value <= side[k-1];
        end

        assign side[k] = value;
    end

    // ------------------------------------------------------------------------
    // Stage 1: input register
    // ------------------------------------------------------------------------
    logic [17:0] s1_range;
    logic [7:0]  s1_conf;
    logic [6:0]  s1_beam;
    logic [11:0] s1_column;

    always_ff @(posedge stage_clock[1]) begin
        s1_range  <= prev_data[17:0];
        s1_conf   <= prev_data[25:18];
        s1_beam   <= prev_data[32:26];
        s1_column <= prev_data[44:33];
    end

    // Azimuth table index
    logic [9:0] s1_sine_column;
    logic       s1_flat;

    assign s1_sine_column = s1_column[9] ? 10'd512 - {1'b0, s1_column[8:0]}
                                         : {1'b0, s1_column[8:0]};
    assign s1_flat        = s1_sine_column[9];

    // ------------------------------------------------------------------------
    // Stage 2: beam-direction and azimuth-sine reads
    // ------------------------------------------------------------------------
    logic [17:0] s2_range;
    logic [6:0]  s2_beam;
    logic [20:0] s2_side;
    logic [7:0]  s2_sine_word;
    logic        s2_sine_half;
    logic        s2_flat;
    logic [2:0]  s2_octant;

    always_ff @(posedge stage_clock[2]) begin
        s2_range     <= s1_range;
        s2_beam      <= s1_beam;
        s2_sine_word <= s1_sine_column[8:1];
        s2_sine_half <= s1_sine_column[0];
        s2_flat      <= s1_flat;
        s2_octant    <= s1_column[11:9];
        s2_side      <= {s1_range == 18'd0, s1_column, s1_conf};
    end

    assign side[2] = s2_side;

    // A stalled read repeats the address of the point held in stage 2, so the
    // macro output stays valid for it. The model returns noise otherwise.
    logic        beam_read;
    logic [6:0]  beam_address;
    logic [63:0] beam_data;
    logic        sine_read;
    logic [7:0]  sine_address;
    logic [63:0] sine_data;

    assign beam_read    = stall ? valid[2] : valid[1];
    assign beam_address = stall ? s2_beam : s1_beam;
    assign sine_read    = stall ? valid[2] & !s2_flat : valid[1] & !s1_flat;
    assign sine_address = stall ? s2_sine_word : s1_sine_column[8:1];

    tcf_sram_sp_128x64 u_beam_table (
        .clk     (core_clk),
        .enable  (beam_read | table_write[0]),
        .wr_en   (table_write[0]),
        .addr    (table_write[0] ? table_index[6:0] : beam_address),
        .wr_data (table_data),
        .rd_data (beam_data)
    );

    tcf_sram_sp_256x64 u_sine_table (
        .clk     (core_clk),
        .enable  (sine_read | table_write[1]),
        .wr_en   (table_write[1]),
        .addr    (table_write[1] ? table_index : sine_address),
        .wr_data (table_data),
        .rd_data (sine_data)
    );

    // ------------------------------------------------------------------------
    // Stage 3: azimuth word select
    // ------------------------------------------------------------------------
    logic [17:0]        s3_range;
    logic [2:0]         s3_octant;
    logic [15:0]        s3_sine;
    logic [15:0]        s3_cosine;
    logic signed [15:0] s3_sin_el;
    logic signed [15:0] s3_cos_el;
    logic signed [15:0] s3_z_off;
    logic signed [15:0] s3_r_off;

    always_ff @(posedge stage_clock[3]) begin
        s3_range  <= s2_range;
        s3_octant <= s2_octant;
        if (s2_flat) begin
            s3_sine   <= SINE_45;
            s3_cosine <= SINE_45;
        end else if (s2_sine_half) begin
            s3_sine   <= sine_data[47:32];
            s3_cosine <= sine_data[63:48];
        end else begin
            s3_sine   <= sine_data[15:0];
            s3_cosine <= sine_data[31:16];
        end
        s3_sin_el <= beam_data[15:0];
        s3_cos_el <= beam_data[31:16];
        s3_z_off  <= beam_data[47:32];
        s3_r_off  <= beam_data[63:48];
    end

    // ------------------------------------------------------------------------
    // Stage 4: octant mapping and effective range
    // ------------------------------------------------------------------------
    logic               swap;
    logic [15:0]        sine_magnitude;
    logic [15:0]        cosine_magnitude;
    logic signed [19:0] s4_range;
    logic signed [15:0] s4_sin_el;
    logic signed [15:0] s4_cos_el;
    logic signed [15:0] s4_z_off;
    logic signed [16:0] s4_sin_az;
    logic signed [16:0] s4_cos_az;

    assign swap             = s3_octant[0] ^ s3_octant[1];
    assign sine_magnitude   = swap ? s3_cosine : s3_sine;
    assign cosine_magnitude = swap ? s3_sine : s3_cosine;

    always_ff @(posedge stage_clock[4]) begin
        s4_range  <= $signed({2'b00, s3_range}) + 20'(s3_r_off);
        s4_sin_el <= s3_sin_el;
        s4_cos_el <= s3_cos_el;
        s4_z_off  <= s3_z_off;
        s4_sin_az <= s3_octant[2] ? -$signed({1'b0, sine_magnitude})
                                  : $signed({1'b0, sine_magnitude});
        s4_cos_az <= (s3_octant[2] ^ s3_octant[1]) ? -$signed({1'b0, cosine_magnitude})
                                                   : $signed({1'b0, cosine_magnitude});
    end

    // ------------------------------------------------------------------------
    // Stage 5: elevation partial products
    // ------------------------------------------------------------------------
    // Each 16-bit factor is split into an unsigned low byte and a signed high
    // byte, and the two halves are added in the next stage.
    logic signed [27:0] s5_cos_low;
    logic signed [27:0] s5_cos_high;
    logic signed [27:0] s5_sin_low;
    logic signed [27:0] s5_sin_high;
    logic signed [15:0] s5_z_off;
    logic signed [16:0] s5_sin_az;
    logic signed [16:0] s5_cos_az;

    always_ff @(posedge stage_clock[5]) begin
        s5_cos_low  <= s4_range * $signed({1'b0, s4_cos_el[7:0]});
        s5_cos_high <= s4_range * $signed(s4_cos_el[15:8]);
        s5_sin_low  <= s4_range * $signed({1'b0, s4_sin_el[7:0]});
        s5_sin_high <= s4_range * $signed(s4_sin_el[15:8]);
        s5_z_off    <= s4_z_off;
        s5_sin_az   <= s4_sin_az;
        s5_cos_az   <= s4_cos_az;
    end

    // ------------------------------------------------------------------------
    // Stage 6: horizontal distance and height
    // ------------------------------------------------------------------------
    // verilator lint_off UNUSEDSIGNAL
    logic signed [35:0] cos_product;
    logic signed [35:0] sin_product;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [20:0] s6_h;
    logic signed [20:0] s6_z;
    logic signed [16:0] s6_sin_az;
    logic signed [16:0] s6_cos_az;

    assign cos_product = 36'(s5_cos_low) + (36'(s5_cos_high) <<< 8);
    assign sin_product = 36'(s5_sin_low) + (36'(s5_sin_high) <<< 8);

    always_ff @(posedge stage_clock[6]) begin
        s6_h      <= cos_product[34:14];
        s6_z      <= $signed(sin_product[34:14]) + 21'(s5_z_off);
        s6_sin_az <= s5_sin_az;
        s6_cos_az <= s5_cos_az;
    end

    // ------------------------------------------------------------------------
    // Stage 7: azimuth partial products
    // ------------------------------------------------------------------------
    logic signed [29:0] s7_x_low;
    logic signed [28:0] s7_x_high;
    logic signed [29:0] s7_y_low;
    logic signed [28:0] s7_y_high;
    logic signed [20:0] s7_z;

    always_ff @(posedge stage_clock[7]) begin
        s7_x_low  <= s6_h * $signed({1'b0, s6_cos_az[8:0]});
        s7_x_high <= s6_h * $signed(s6_cos_az[16:9]);
        s7_y_low  <= s6_h * $signed({1'b0, s6_sin_az[8:0]});
        s7_y_high <= s6_h * $signed(s6_sin_az[16:9]);
        s7_z      <= s6_z;
    end

    // ------------------------------------------------------------------------
    // Stage 8: sensor point
    // ------------------------------------------------------------------------
    // verilator lint_off UNUSEDSIGNAL
    logic signed [37:0] x_product;
    logic signed [37:0] y_product;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [21:0] s8_x;
    logic signed [21:0] s8_y;
    logic signed [21:0] s8_z;

    assign x_product = 38'(s7_x_low) + (38'(s7_x_high) <<< 9);
    assign y_product = 38'(s7_y_low) + (38'(s7_y_high) <<< 9);

    always_ff @(posedge stage_clock[8]) begin
        s8_x <= x_product[36:15];
        s8_y <= y_product[36:15];
        s8_z <= 22'(s7_z);
    end

    // ------------------------------------------------------------------------
    // Stage 9: rotation partial products
    // ------------------------------------------------------------------------
    // Products in order: yaw*y, pitch*z, yaw*x, roll*z, pitch*x, roll*y
    logic signed [21:0] rotation_point [6];
    logic signed [15:0] rotation_angle [6];
    logic signed [29:0] s9_low [6];
    logic signed [29:0] s9_high [6];
    logic signed [21:0] s9_x;
    logic signed [21:0] s9_y;
    logic signed [21:0] s9_z;

    assign rotation_point = '{s8_y, s8_z, s8_x, s8_z, s8_x, s8_y};
    assign rotation_angle = '{yaw, pitch, yaw, roll, pitch, roll};

    always_ff @(posedge stage_clock[9]) begin
        for (int p = 0; p < 6; p++) begin
            s9_low[p]  <= rotation_point[p] * $signed({1'b0, rotation_angle[p][7:0]});
            s9_high[p] <= rotation_point[p] * $signed(rotation_angle[p][15:8]);
        end
        s9_x <= s8_x;
        s9_y <= s8_y;
        s9_z <= s8_z;
    end

    // ------------------------------------------------------------------------
    // Stage 10: rotation terms
    // ------------------------------------------------------------------------
    logic signed [37:0] rotation_product [6];
    logic signed [17:0] s10_term [6];
    logic signed [21:0] s10_x;
    logic signed [21:0] s10_y;
    logic signed [21:0] s10_z;

    always_comb begin
        for (int p = 0; p < 6; p++) begin
            rotation_product[p] = 38'(s9_low[p]) + (38'(s9_high[p]) <<< 8);
        end
    end

    always_ff @(posedge stage_clock[10]) begin
        for (int p = 0; p < 6; p++) begin
            s10_term[p] <= rotation_product[p][37:20];
        end
        s10_x <= s9_x;
        s10_y <= s9_y;
        s10_z <= s9_z;
    end

    // ------------------------------------------------------------------------
    // Stage 11: rotated and translated point
    // ------------------------------------------------------------------------
    logic signed [23:0] s11_x;
    logic signed [23:0] s11_y;
    logic signed [21:0] s11_z;

    always_ff @(posedge stage_clock[11]) begin
        s11_x <= 24'(s10_x) - 24'(s10_term[0]) + 24'(s10_term[1]) + 24'(tx);
        s11_y <= 24'(s10_y) + 24'(s10_term[2]) - 24'(s10_term[3]) + 24'(ty);
        s11_z <= s10_z - 22'(s10_term[4]) + 22'(s10_term[5]) + 22'(tz);
    end

    // ------------------------------------------------------------------------
    // Stage 12: CORDIC 1 half-plane rotation
    // ------------------------------------------------------------------------
    logic signed [23:0] s12_x;
    logic signed [23:0] s12_y;
    logic [15:0]        s12_angle;
    logic signed [21:0] s12_z;
    logic signed [21:0] z_carry [12:22];

    always_ff @(posedge stage_clock[12]) begin
        if (s11_x[23]) begin
            s12_x     <= -s11_x;
            s12_y     <= -s11_y;
            s12_angle <= 16'd32768;
        end else begin
            s12_x     <= s11_x;
            s12_y     <= s11_y;
            s12_angle <= 16'd0;
        end
        s12_z <= s11_z;
    end

    assign z_carry[12] = s12_z;

    for (genvar k = 13; k <= 22; k++) begin : g_z_carry
        logic signed [21:0] value;

        always_ff @(posedge stage_clock[k]) begin
            value <= z_carry[k-1];
        end

        assign z_carry[k] = value;
    end

    // ------------------------------------------------------------------------
    // Stages 13 to 20: CORDIC 1
    // ------------------------------------------------------------------------
    logic signed [23:0] planar_x;
    logic [15:0]        azimuth;

    tcf_warp_cordic u_cordic_azimuth (
        .stage_clock (stage_clock[20:13]),
        .x_in        (s12_x),
        .y_in        (s12_y),
        .angle_in    (s12_angle),
        .x_out       (planar_x),
        .angle_out   (azimuth)
    );

    // ------------------------------------------------------------------------
    // Stages 21 and 22: gain correction
    // ------------------------------------------------------------------------
    // The gain factor 39797 is split into bytes 0x9B and 0x75. X is never
    // negative after the half-plane rotation.
    logic [30:0] s21_low;
    logic [31:0] s21_high;
    logic [15:0] s21_azimuth;
    logic [15:0] azimuth_carry [21:STAGES];
    // verilator lint_off UNUSEDSIGNAL
    logic [39:0] rho_product;
    // verilator lint_on UNUSEDSIGNAL
    logic [23:0] s22_rho;

    always_ff @(posedge stage_clock[21]) begin
        s21_low           <= 31'($unsigned(planar_x)) * 31'd117;
        s21_high          <= 32'($unsigned(planar_x)) * 32'd155;
        s21_azimuth       <= azimuth;
    end

    assign azimuth_carry[21] = s21_azimuth;

    assign rho_product = 40'(s21_low) + (40'(s21_high) << 8);

    always_ff @(posedge stage_clock[22]) begin
        s22_rho <= rho_product[39:16];
    end

    for (genvar k = 22; k <= STAGES; k++) begin : g_azimuth_carry
        logic [15:0] value;

        always_ff @(posedge stage_clock[k]) begin
            value <= azimuth_carry[k-1];
        end

        assign azimuth_carry[k] = value;
    end

    // ------------------------------------------------------------------------
    // Stages 23 to 30: CORDIC 2
    // ------------------------------------------------------------------------
    logic signed [23:0] slant_x;
    logic [15:0]        elevation;

    tcf_warp_cordic u_cordic_elevation (
        .stage_clock (stage_clock[30:23]),
        .x_in        (s22_rho),
        .y_in        (24'(z_carry[22])),
        .angle_in    (16'd0),
        .x_out       (slant_x),
        .angle_out   (elevation)
    );

    // ------------------------------------------------------------------------
    // Stage 31: range partial products and elevation index
    // ------------------------------------------------------------------------
    logic signed [8:0] elevation_step;
    logic [30:0]       s31_low;
    logic [31:0]       s31_high;
    logic [6:0]        s31_row_word;
    logic [6:0]        s31_fraction;

    assign elevation_step = elevation[15:7];

    always_ff @(posedge stage_clock[31]) begin
        s31_low  <= 31'($unsigned(slant_x)) * 31'd117;
        s31_high <= 32'($unsigned(slant_x)) * 32'd155;
        if (elevation_step < -9'sd64) begin
            s31_row_word <= 7'd0;
            s31_fraction <= 7'd0;
        end else if (elevation_step > 9'sd63) begin
            s31_row_word <= 7'd127;
            s31_fraction <= 7'd127;
        end else begin
            s31_row_word <= {!elevation_step[6], elevation_step[5:0]};
            s31_fraction <= elevation[6:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 32: elevation-to-row read and range
    // ------------------------------------------------------------------------
    // verilator lint_off UNUSEDSIGNAL
    logic [39:0] range_product;
    // verilator lint_on UNUSEDSIGNAL
    logic [17:0] s32_range;
    logic [6:0]  s32_row_word;
    logic [6:0]  s32_fraction;

    assign range_product = 40'(s31_low) + (40'(s31_high) << 8);

    always_ff @(posedge stage_clock[32]) begin
        s32_range    <= (range_product[39:34] != '0) ? RANGE_MAX : range_product[33:16];
        s32_row_word <= s31_row_word;
        s32_fraction <= s31_fraction;
    end

    logic        row_read;
    logic [6:0]  row_address;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] row_data;
    // verilator lint_on UNUSEDSIGNAL

    assign row_read    = stall ? valid[32] : valid[31];
    assign row_address = stall ? s32_row_word : s31_row_word;

    tcf_sram_sp_128x64 u_row_table (
        .clk     (core_clk),
        .enable  (row_read | table_write[2]),
        .wr_en   (table_write[2]),
        .addr    (table_write[2] ? table_index[6:0] : row_address),
        .wr_data (table_data),
        .rd_data (row_data)
    );

    // ------------------------------------------------------------------------
    // Stage 33: row word capture
    // ------------------------------------------------------------------------
    logic [17:0]        s33_range;
    logic [6:0]         s33_fraction;
    logic [15:0]        s33_row0;
    logic signed [15:0] s33_slope;

    always_ff @(posedge stage_clock[33]) begin
        s33_range    <= s32_range;
        s33_fraction <= s32_fraction;
        s33_row0     <= row_data[15:0];
        s33_slope    <= row_data[31:16];
    end

    // ------------------------------------------------------------------------
    // Stage 34: slope partial products
    // ------------------------------------------------------------------------
    logic [17:0]        s34_range;
    logic [15:0]        s34_row0;
    logic signed [19:0] s34_low;
    logic signed [18:0] s34_high;

    always_ff @(posedge stage_clock[34]) begin
        s34_range <= s33_range;
        s34_row0  <= s33_row0;
        s34_low   <= s33_slope * $signed({1'b0, s33_fraction[3:0]});
        s34_high  <= s33_slope * $signed({1'b0, s33_fraction[6:4]});
    end

    // ------------------------------------------------------------------------
    // Stage 35: slope product
    // ------------------------------------------------------------------------
    // verilator lint_off UNUSEDSIGNAL
    logic signed [22:0] slope_product;
    // verilator lint_on UNUSEDSIGNAL
    logic [17:0]        s35_range;
    logic [15:0]        s35_row0;
    logic [15:0]        s35_row_step;

    assign slope_product = 23'(s34_low) + (23'(s34_high) <<< 4);

    always_ff @(posedge stage_clock[35]) begin
        s35_range    <= s34_range;
        s35_row0     <= s34_row0;
        s35_row_step <= slope_product[22:7];
    end

    // ------------------------------------------------------------------------
    // Stage 36: row and output register
    // ------------------------------------------------------------------------
    logic [17:0] s36_range;
    logic [15:0] s36_row;

    always_ff @(posedge stage_clock[36]) begin
        s36_range <= s35_range;
        s36_row   <= s35_row0 + s35_row_step;
    end

    assign pt_valid = valid[STAGES] & !stall;
    assign pt_col   = azimuth_carry[STAGES];
    assign pt_row   = s36_row;
    assign pt_range = s36_range;
    assign pt_empty = side[STAGES][20];
    assign pt_src   = side[STAGES][19:8];
    assign pt_conf  = side[STAGES][7:0];

endmodule
