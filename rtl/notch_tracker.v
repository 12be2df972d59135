// Wall tracker update engine

module notch_tracker (
    input  wire               clk,
    input  wire               rst,

    input  wire               start,
    input  wire [1:0]         mode,
    input  wire signed [39:0] correlation_re,
    input  wire signed [39:0] correlation_im,
    input  wire [23:0]        theta_in,
    input  wire [19:0]        ratio,
    input  wire [15:0]        pole,
    input  wire [3:0]         smoothing,

    output reg                done,
    output reg  [23:0]        theta_out,
    output reg  signed [17:0] zero_re,
    output reg  signed [17:0] zero_im,
    output reg  signed [17:0] pole_re,
    output reg  signed [17:0] pole_im
);

    localparam MODE_UPDATE  = 2'd1;
    localparam MODE_RESCALE = 2'd2;

    localparam [3:0] IDLE        = 4'd0,
                     NORMALIZE   = 4'd1,
                     SMOOTH_STEP = 4'd2,
                     VECTOR_INIT = 4'd3,
                     VECTOR      = 4'd4,
                     SMOOTH      = 4'd5,
                     SCALE       = 4'd6,
                     ROTATE_INIT = 4'd7,
                     ROTATE      = 4'd8,
                     ROTATE_OUT  = 4'd9,
                     POLE_MUL    = 4'd10,
                     POLE_OUT    = 4'd11,
                     SCALE_OUT   = 4'd12,
                     SMOOTH_ADD  = 4'd13;

    localparam signed [26:0] CORDIC_START = 27'sd636751;

    reg [3:0] state;
    reg [4:0] step;

    reg signed [39:0] re, im;
    reg [23:0] theta;
    reg [19:0] ratio_bits;
    reg [15:0] pole_bits;
    reg [15:0] pole_value;
    reg [3:0]  shift;

    reg signed [26:0] x, y;
    reg [19:0] z;

    reg signed [43:0] product, multiplicand;
    reg signed [34:0] pole_acc_re, pole_acc_im;
    reg signed [34:0] pole_term_re, pole_term_im;

    // CORDIC angle table, 2^20 per cycle
    function [19:0] angle;
        input [4:0] index;
        begin
            case (index)
                5'd0:  angle = 20'd131072;
                5'd1:  angle = 20'd77376;
                5'd2:  angle = 20'd40884;
                5'd3:  angle = 20'd20753;
                5'd4:  angle = 20'd10417;
                5'd5:  angle = 20'd5213;
                5'd6:  angle = 20'd2607;
                5'd7:  angle = 20'd1304;
                5'd8:  angle = 20'd652;
                5'd9:  angle = 20'd326;
                5'd10: angle = 20'd163;
                5'd11: angle = 20'd81;
                5'd12: angle = 20'd41;
                5'd13: angle = 20'd20;
                5'd14: angle = 20'd10;
                5'd15: angle = 20'd5;
                5'd16: angle = 20'd3;
                5'd17: angle = 20'd1;
                default: angle = 20'd0;
            endcase
        end
    endfunction

    function signed [17:0] clamp_phasor;
        input signed [26:0] value;
        reg signed [26:0] rounded;
        begin
            rounded = (value + 27'sd8) >>> 4;
            if (rounded > 27'sd65536)
                clamp_phasor = 18'sd65536;
            else if (rounded < -27'sd65536)
                clamp_phasor = -18'sd65536;
            else
                clamp_phasor = rounded[17:0];
        end
    endfunction

    // CORDIC micro-rotation, shared by vectoring and rotation
    // The shift of each micro-rotation, its angle and the kind of pass are
    // set a cycle ahead in registers of their own (the shift as a one-hot
    // word), so that only the select of the shifted words and the adders lie
    // between the x and y registers.
    reg        vectoring;
    reg [17:0] shift_select;
    reg [19:0] angle_now;

    wire counter_clockwise = vectoring ? y[26] : ~z[19];

    reg signed [26:0] x_shifted, y_shifted;
    integer shift_index;

    always @(*) begin
        x_shifted = 27'sd0;
        y_shifted = 27'sd0;
        for (shift_index = 0; shift_index < 18; shift_index = shift_index + 1) begin
            if (shift_select[shift_index]) begin
                x_shifted = x_shifted | (x >>> shift_index);
                y_shifted = y_shifted | (y >>> shift_index);
            end
        end
    end

    reg [19:0] phase_error;
    reg signed [23:0] smooth_step;

    wire signed [17:0] phasor_re = clamp_phasor(x);
    wire signed [17:0] phasor_im = clamp_phasor(y);

    wire signed [26:0] re_top = {{3{re[39]}}, re[39:16]};
    wire signed [26:0] im_top = {{3{im[39]}}, im[39:16]};

    wire [31:0] re_sign_run = re[38:7] ^ {32{re[39]}};
    wire [31:0] im_sign_run = im[38:7] ^ {32{im[39]}};
    reg shift_allowed;

    // the top 2^(5 - step) + 1 bits of both words equal their sign bits
    always @(*) begin
        case (step)
            5'd0: shift_allowed = (re_sign_run | im_sign_run) == 32'd0;
            5'd1: shift_allowed = (re_sign_run[31:16] | im_sign_run[31:16]) == 16'd0;
            5'd2: shift_allowed = (re_sign_run[31:24] | im_sign_run[31:24]) == 8'd0;
            5'd3: shift_allowed = (re_sign_run[31:28] | im_sign_run[31:28]) == 4'd0;
            5'd4: shift_allowed = (re_sign_run[31:30] | im_sign_run[31:30]) == 2'd0;
            default: shift_allowed = re_sign_run[31] == 1'b0 && im_sign_run[31] == 1'b0;
        endcase
    end

    // Select the six normalization shifts by a case on the step, because a
    // general shift by 32 >> step builds a six-level shifter on the critical path.
    reg signed [39:0] re_normalized, im_normalized;

    always @(*) begin
        case (step)
            5'd0: begin re_normalized = re <<< 32; im_normalized = im <<< 32; end
            5'd1: begin re_normalized = re <<< 16; im_normalized = im <<< 16; end
            5'd2: begin re_normalized = re <<< 8;  im_normalized = im <<< 8;  end
            5'd3: begin re_normalized = re <<< 4;  im_normalized = im <<< 4;  end
            5'd4: begin re_normalized = re <<< 2;  im_normalized = im <<< 2;  end
            5'd5: begin re_normalized = re <<< 1;  im_normalized = im <<< 1;  end
            default: begin re_normalized = re; im_normalized = im; end
        endcase
    end

    // the rounding drops the low 16 bits, and the top bit is a copy of bit 33
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [34:0] pole_rounded_re = pole_acc_re + 35'sd32768;
    wire signed [34:0] pole_rounded_im = pole_acc_im + 35'sd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            state <= IDLE;
            step <= 5'd0;
            vectoring <= 1'b0;
        end else begin
            case (state)
                IDLE: if (start) begin
                    re <= correlation_re;
                    im <= correlation_im;
                    theta <= theta_in;
                    ratio_bits <= ratio;
                    pole_value <= pole;
                    shift <= smoothing;
                    multiplicand <= {{20{theta_in[23]}}, theta_in};
                    product <= 44'sd0;
                    step <= 5'd0;
                    if (mode == MODE_RESCALE)
                        state <= SCALE;
                    else if (mode == MODE_UPDATE && (correlation_re != 40'sd0 || correlation_im != 40'sd0))
                        state <= NORMALIZE;
                    else
                        state <= ROTATE_INIT;
                end

                // normalize by 32, 16, 8, 4, 2 and 1 while both keep their sign
                NORMALIZE: begin
                    if (shift_allowed) begin
                        re <= re_normalized;
                        im <= im_normalized;
                    end
                    step <= step + 5'd1;
                    if (step == 5'd5)
                        state <= VECTOR_INIT;
                end

                // take the angle of the correlation
                VECTOR_INIT: begin
                    if (re[39]) begin
                        x <= -re_top;
                        y <= -im_top;
                        z <= 20'h80000;
                    end else begin
                        x <= re_top;
                        y <= im_top;
                        z <= 20'h00000;
                    end
                    step <= 5'd0;
                    shift_select <= 18'd1;
                    angle_now <= angle(5'd0);
                    vectoring <= 1'b1;
                    state <= VECTOR;
                end

                VECTOR, ROTATE: begin
                    if (counter_clockwise) begin
                        x <= x - y_shifted;
                        y <= y + x_shifted;
                        z <= z - angle_now;
                    end else begin
                        x <= x + y_shifted;
                        y <= y - x_shifted;
                        z <= z + angle_now;
                    end
                    step <= step + 5'd1;
                    shift_select <= {shift_select[16:0], 1'b0};
                    angle_now <= angle(step + 5'd1);
                    if (step == 5'd17) begin
                        vectoring <= 1'b0;
                        state <= vectoring ? SMOOTH : ROTATE_OUT;
                    end
                end

                // the smoothing takes three cycles to stay off the critical path
                SMOOTH: begin
                    phase_error <= z - theta[23:4];
                    state <= SMOOTH_STEP;
                end
                SMOOTH_STEP: begin
                    smooth_step <= $signed({phase_error, 4'b0000}) >>> shift;
                    state <= SMOOTH_ADD;
                end
                SMOOTH_ADD: begin
                    theta <= theta + smooth_step;
                    state <= ROTATE_INIT;
                end

                // rescale by the frequency ratio
                SCALE: begin
                    if (ratio_bits[0])
                        product <= product + multiplicand;
                    multiplicand <= multiplicand <<< 1;
                    ratio_bits <= ratio_bits >> 1;
                    step <= step + 5'd1;
                    if (step == 5'd19)
                        state <= SCALE_OUT;
                end
                SCALE_OUT: begin
                    theta <= product[39:16];
                    state <= ROTATE_INIT;
                end

                // make the phasor of the new phase
                ROTATE_INIT: begin
                    if (theta[23] ^ theta[22]) begin
                        x <= -CORDIC_START;
                        z <= theta[23:4] ^ 20'h80000;
                    end else begin
                        x <= CORDIC_START;
                        z <= theta[23:4];
                    end
                    y <= 27'sd0;
                    step <= 5'd0;
                    shift_select <= 18'd1;
                    angle_now <= angle(5'd0);
                    state <= ROTATE;
                end

                ROTATE_OUT: begin
                    zero_re <= phasor_re;
                    zero_im <= phasor_im;
                    pole_term_re <= {{17{phasor_re[17]}}, phasor_re};
                    pole_term_im <= {{17{phasor_im[17]}}, phasor_im};
                    pole_acc_re <= 35'sd0;
                    pole_acc_im <= 35'sd0;
                    pole_bits <= pole_value;
                    step <= 5'd0;
                    state <= POLE_MUL;
                end

                // pole = radius * phasor, by shift and add
                POLE_MUL: begin
                    if (pole_bits[0]) begin
                        pole_acc_re <= pole_acc_re + pole_term_re;
                        pole_acc_im <= pole_acc_im + pole_term_im;
                    end
                    pole_term_re <= pole_term_re <<< 1;
                    pole_term_im <= pole_term_im <<< 1;
                    pole_bits <= pole_bits >> 1;
                    step <= step + 5'd1;
                    if (step == 5'd15)
                        state <= POLE_OUT;
                end

                POLE_OUT: begin
                    pole_re <= pole_rounded_re[33:16];
                    pole_im <= pole_rounded_im[33:16];
                    theta_out <= theta;
                    done <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end


endmodule
