// Profile fit and flow integrator

module profile_fit (
    input  wire         clk,
    input  wire         rst,

    input  wire         interval_start,
    input  wire [7:0]   mode_load,
    input  wire [31:0]  pulse_number,

    input  wire         echo_valid,
    input  wire [8:0]   echo_slot,
    input  wire [31:0]  echo_power,
    input  wire [31:0]  echo_interval,
    input  wire [5:0]   echo_count,

    input  wire         est_valid,
    input  wire [8:0]   est_slot,
    input  wire [31:0]  est_interval,
    input  wire [31:0]  est_power,
    input  wire [15:0]  est_freq,
    input  wire [7:0]   est_flags,

    input  wire [255:0] active_frequency,
    input  wire [127:0] active_decimation,
    input  wire [15:0]  pulse_interval,

    input  wire         reg_stb,
    input  wire         reg_we,
    input  wire [19:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    output reg          wall_valid,
    output reg  [2:0]   wall_probe,
    output reg  [31:0]  wall_interval,
    output reg  [15:0]  wall_proximal,
    output reg  [15:0]  wall_distal,

    output reg          result_valid,
    output reg  [2:0]   result_probe
);

    integer i;
    integer j;

    // Settings registers

    reg [10:0] angle_shadow   [0:7];
    reg [3:0]  window_shadow  [0:7];
    reg [5:0]  first_shadow   [0:7];
    reg [5:0]  last_shadow    [0:7];
    reg [5:0]  gap_shadow     [0:7];
    reg [4:0]  shift_shadow   [0:7];
    reg [31:0] floor_shadow   [0:7];
    reg [5:0]  minimum_shadow [0:7];

    reg [10:0] angle_active   [0:7];
    reg [3:0]  window_active  [0:7];
    reg [5:0]  first_active   [0:7];
    reg [5:0]  last_active    [0:7];
    reg [5:0]  gap_active     [0:7];
    reg [4:0]  shift_active   [0:7];
    reg [31:0] floor_active   [0:7];
    reg [5:0]  minimum_active [0:7];

    wire       settings_hit = reg_addr[19:11] == 9'h002 && reg_addr[7:4] == 4'h5;
    wire [2:0] settings_probe = reg_addr[10:8];
    // The write decode carries no reset term, because the domain reset
    // reaches the unit over a net across the die. A write strobed in reset
    // can reach only the read-back RAM, whose written bits the reset clears.
    wire       settings_write = reg_stb && reg_we && settings_hit;

    always @(posedge clk) begin
        if (rst) begin
            for (i = 0; i < 8; i = i + 1) begin
                angle_shadow[i] <= 11'd960;
                window_shadow[i] <= 4'd3;
                first_shadow[i] <= 6'd0;
                last_shadow[i] <= 6'd63;
                gap_shadow[i] <= 6'd8;
                shift_shadow[i] <= 5'd16;
                floor_shadow[i] <= 32'd1;
                minimum_shadow[i] <= 6'd6;
                angle_active[i] <= 11'd960;
                window_active[i] <= 4'd3;
                first_active[i] <= 6'd0;
                last_active[i] <= 6'd63;
                gap_active[i] <= 6'd8;
                shift_active[i] <= 5'd16;
                floor_active[i] <= 32'd1;
                minimum_active[i] <= 6'd6;
            end
        end else begin
            // load at the interval boundary
            if (interval_start) begin
                for (i = 0; i < 8; i = i + 1) begin
                    angle_active[i] <= angle_shadow[i];
                    window_active[i] <= window_shadow[i];
                    first_active[i] <= first_shadow[i];
                    last_active[i] <= last_shadow[i];
                    gap_active[i] <= gap_shadow[i];
                    shift_active[i] <= shift_shadow[i];
                    floor_active[i] <= floor_shadow[i];
                    minimum_active[i] <= minimum_shadow[i];
                end
            end

            // take host writes into the shadows
            if (reg_stb && reg_we && settings_hit) begin
                case (reg_addr[3:0])
                    4'h0: angle_shadow[settings_probe] <= reg_wdata[10:0];
                    4'h1: window_shadow[settings_probe] <= reg_wdata[3:0];
                    4'h2: begin
                        first_shadow[settings_probe] <= reg_wdata[5:0];
                        last_shadow[settings_probe] <= reg_wdata[13:8];
                    end
                    4'h3: gap_shadow[settings_probe] <= reg_wdata[5:0];
                    4'h4: shift_shadow[settings_probe] <= reg_wdata[4:0];
                    4'h5: floor_shadow[settings_probe] <= reg_wdata;
                    4'h6: minimum_shadow[settings_probe] <= reg_wdata[5:0];
                    default: ;
                endcase
            end
        end
    end

    // Echo power input

    reg [31:0] echo_ram [0:511];
    reg [8:0]  echo_read_address;
    reg [31:0] echo_read_early;
    reg [31:0] echo_read_data;

    always @(posedge clk) begin
        if (echo_valid && !rst)
            echo_ram[echo_slot] <= echo_power;
        echo_read_early <= echo_ram[echo_read_address];
        echo_read_data <= echo_read_early;
    end

    reg        echo_started;
    reg        echo_ok;
    reg [8:0]  echo_expected;
    reg [31:0] echo_block_interval;
    reg        echo_post;
    reg [2:0]  echo_post_probe;
    reg [31:0] echo_post_interval;
    reg        echo_post_ok;

    wire echo_word_ok = echo_count != 6'd0;
    wire echo_continues = echo_started && echo_ok && echo_slot == echo_expected &&
                          echo_interval == echo_block_interval;

    always @(posedge clk) begin
        if (rst) begin
            echo_started <= 1'b0;
            echo_ok <= 1'b0;
            echo_expected <= 9'd0;
            echo_block_interval <= 32'd0;
            echo_post <= 1'b0;
            echo_post_probe <= 3'd0;
            echo_post_interval <= 32'd0;
            echo_post_ok <= 1'b0;
        end else begin
            echo_post <= 1'b0;
            if (echo_valid) begin
                echo_expected <= echo_slot + 9'd1;
                if (echo_slot[5:0] == 6'd0) begin
                    echo_started <= 1'b1;
                    echo_ok <= echo_word_ok;
                    echo_block_interval <= echo_interval;
                end else begin
                    echo_ok <= echo_continues && echo_word_ok;
                end

                // post a wall job at the last gate
                if (echo_slot[5:0] == 6'd63) begin
                    echo_started <= 1'b0;
                    echo_post <= 1'b1;
                    echo_post_probe <= echo_slot[8:6];
                    echo_post_interval <= echo_interval;
                    echo_post_ok <= echo_continues && echo_word_ok;
                end
            end
        end
    end

    // Estimator input

    reg        est_stage_valid;
    reg [8:0]  est_stage_slot;
    reg [31:0] est_stage_interval;
    reg [31:0] est_stage_power;
    reg [15:0] est_stage_freq;
    reg        est_stage_flag;
    reg        est_stage_change;
    reg        est_stage_select;
    reg [31:0] est_stage_floor;
    reg [4:0]  est_stage_shift;

    always @(posedge clk) begin
        if (rst)
            est_stage_valid <= 1'b0;
        else
            est_stage_valid <= est_valid;
        est_stage_slot <= est_slot;
        est_stage_interval <= est_interval;
        est_stage_power <= est_power;
        est_stage_freq <= est_freq;
        est_stage_flag <= est_flags[0];
        est_stage_change <= est_flags[2];
        est_stage_select <= est_flags[6];
        est_stage_floor <= floor_active[est_slot[8:6]];
        est_stage_shift <= shift_active[est_slot[8:6]];
    end

    reg        est_late_valid;
    reg [8:0]  est_late_slot;
    reg [31:0] est_late_interval;
    reg [15:0] est_late_freq;
    reg        est_late_flag;
    reg        est_late_change;
    reg        est_late_select;
    reg        est_late_below;
    reg [31:0] est_late_scaled;

    always @(posedge clk) begin
        if (rst)
            est_late_valid <= 1'b0;
        else
            est_late_valid <= est_stage_valid;
        est_late_slot <= est_stage_slot;
        est_late_interval <= est_stage_interval;
        est_late_freq <= est_stage_freq;
        est_late_flag <= est_stage_flag;
        est_late_change <= est_stage_change;
        est_late_select <= est_stage_select;
        est_late_below <= est_stage_power < est_stage_floor;
        est_late_scaled <= est_stage_power >> est_stage_shift;
    end

    wire [7:0] est_weight = est_late_below ? 8'd0 :
                            est_late_scaled[31:8] != 24'd0 ? 8'd255 :
                            est_late_scaled[7:0] == 8'd0 ? 8'd1 : est_late_scaled[7:0];

    reg [23:0] est_ram [0:511];
    reg [8:0]  est_read_address;
    reg [23:0] est_read_early;
    reg [23:0] est_read_data;

    always @(posedge clk) begin
        if (est_late_valid)
            est_ram[est_late_slot] <= {est_weight, est_late_freq};
        est_read_early <= est_ram[est_read_address];
        est_read_data <= est_read_early;
    end

    reg        est_started;
    reg        est_ok;
    reg        est_spectra;
    reg        est_change;
    reg        est_select;
    reg [8:0]  est_expected;
    reg [31:0] est_block_interval;
    reg        est_post;
    reg [2:0]  est_post_probe;
    reg [31:0] est_post_interval;
    reg        est_post_complete;
    reg        est_post_spectra;
    reg        est_post_change;
    reg        est_post_select;

    wire est_continues = est_started && est_ok && est_late_slot == est_expected &&
                         est_late_interval == est_block_interval;

    always @(posedge clk) begin
        if (rst) begin
            est_started <= 1'b0;
            est_ok <= 1'b0;
            est_spectra <= 1'b0;
            est_expected <= 9'd0;
            est_block_interval <= 32'd0;
            est_post <= 1'b0;
            est_post_probe <= 3'd0;
            est_post_interval <= 32'd0;
            est_post_complete <= 1'b0;
            est_post_spectra <= 1'b0;
            est_post_change <= 1'b0;
            est_post_select <= 1'b0;
            est_change <= 1'b0;
        end else begin
            est_post <= 1'b0;
            if (est_late_valid) begin
                est_expected <= est_late_slot + 9'd1;
                if (est_late_slot[5:0] == 6'd0) begin
                    est_started <= 1'b1;
                    est_ok <= 1'b1;
                    est_spectra <= est_late_flag;
                    est_change <= est_late_change;
                    est_select <= est_late_select;
                    est_block_interval <= est_late_interval;
                end else begin
                    est_ok <= est_continues;
                    est_spectra <= est_spectra && est_late_flag;
                    est_change <= est_change || est_late_change;
                end

                // Post a fit job at the last gate, with the select of its gate 0 word
                // and the mode change reason of any of its words. The reason starts
                // afresh after a post, because a block need not begin at gate 0.
                if (est_late_slot[5:0] == 6'd63) begin
                    est_started <= 1'b0;
                    est_post <= 1'b1;
                    est_post_probe <= est_late_slot[8:6];
                    est_post_interval <= est_late_interval;
                    est_post_complete <= est_continues;
                    est_post_spectra <= est_spectra && est_late_flag;
                    est_post_change <= est_change || est_late_change;
                    est_post_select <= est_continues && est_select;
                    est_change <= 1'b0;
                end
            end
        end
    end

    // Angle table

    // Hold the cosine of 14 to 76 degrees, so that the sine of 30 + i is entry 46 - i
    function [15:0] angle_table(input [5:0] index);
        case (index)
            6'd0: angle_table = 16'd63589;     6'd1: angle_table = 16'd63303;
            6'd2: angle_table = 16'd62997;     6'd3: angle_table = 16'd62672;
            6'd4: angle_table = 16'd62328;     6'd5: angle_table = 16'd61966;
            6'd6: angle_table = 16'd61584;     6'd7: angle_table = 16'd61183;
            6'd8: angle_table = 16'd60764;     6'd9: angle_table = 16'd60326;
            6'd10: angle_table = 16'd59870;    6'd11: angle_table = 16'd59396;
            6'd12: angle_table = 16'd58903;    6'd13: angle_table = 16'd58393;
            6'd14: angle_table = 16'd57865;    6'd15: angle_table = 16'd57319;
            6'd16: angle_table = 16'd56756;    6'd17: angle_table = 16'd56175;
            6'd18: angle_table = 16'd55578;    6'd19: angle_table = 16'd54963;
            6'd20: angle_table = 16'd54332;    6'd21: angle_table = 16'd53684;
            6'd22: angle_table = 16'd53020;    6'd23: angle_table = 16'd52339;
            6'd24: angle_table = 16'd51643;    6'd25: angle_table = 16'd50931;
            6'd26: angle_table = 16'd50203;    6'd27: angle_table = 16'd49461;
            6'd28: angle_table = 16'd48703;    6'd29: angle_table = 16'd47930;
            6'd30: angle_table = 16'd47143;    6'd31: angle_table = 16'd46341;
            6'd32: angle_table = 16'd45525;    6'd33: angle_table = 16'd44695;
            6'd34: angle_table = 16'd43852;    6'd35: angle_table = 16'd42995;
            6'd36: angle_table = 16'd42126;    6'd37: angle_table = 16'd41243;
            6'd38: angle_table = 16'd40348;    6'd39: angle_table = 16'd39441;
            6'd40: angle_table = 16'd38521;    6'd41: angle_table = 16'd37590;
            6'd42: angle_table = 16'd36647;    6'd43: angle_table = 16'd35693;
            6'd44: angle_table = 16'd34729;    6'd45: angle_table = 16'd33754;
            6'd46: angle_table = 16'd32768;    6'd47: angle_table = 16'd31772;
            6'd48: angle_table = 16'd30767;    6'd49: angle_table = 16'd29753;
            6'd50: angle_table = 16'd28729;    6'd51: angle_table = 16'd27697;
            6'd52: angle_table = 16'd26656;    6'd53: angle_table = 16'd25607;
            6'd54: angle_table = 16'd24550;    6'd55: angle_table = 16'd23486;
            6'd56: angle_table = 16'd22415;    6'd57: angle_table = 16'd21336;
            6'd58: angle_table = 16'd20252;    6'd59: angle_table = 16'd19161;
            6'd60: angle_table = 16'd18064;    6'd61: angle_table = 16'd16962;
            default: angle_table = 16'd15855;
        endcase
    endfunction

    // Work registers

    localparam [5:0] R_S0 = 6'd0,  R_S1 = 6'd1,  R_S2 = 6'd2,  R_S3 = 6'd3,  R_S4 = 6'd4;
    localparam [5:0] R_T0 = 6'd5,  R_T1 = 6'd6,  R_T2 = 6'd7;
    localparam [5:0] R_C00 = 6'd8, R_C01 = 6'd9, R_C02 = 6'd10, R_C11 = 6'd11, R_C12 = 6'd12,
                     R_C22 = 6'd13;
    localparam [5:0] R_DET = 6'd14, R_N0 = 6'd15, R_N2 = 6'd16, R_N4 = 6'd17, R_FLOW = 6'd18,
                     R_DK = 6'd19;

    localparam [5:0] R_A0 = 6'd32, R_A2 = 6'd33, R_A4 = 6'd34, R_U = 6'd35, R_U2 = 6'd36,
                     R_U3 = 6'd37, R_U4 = 6'd38, R_V = 6'd39, R_Y = 6'd40, R_SQ = 6'd44,
                     R_KA = 6'd45, R_SS = 6'd46, R_SEP = 6'd47, R_RAD = 6'd48, R_FC = 6'd49,
                     R_G = 6'd50, R_G6 = 6'd51, R_G3 = 6'd52, R_G2 = 6'd53;

    // Operands held outside the work registers
    localparam [5:0] K_SIN = 6'd20, K_COS = 6'd21, K_FTW = 6'd22, K_PRI = 6'd23, K_DEC = 6'd24,
                     K_385 = 6'd25, K_ONE = 6'd26, K_FLOW = 6'd27, K_SIX = 6'd28, K_THREE = 6'd29,
                     K_TWO = 6'd30, K_ZERO = 6'd31;
    localparam [5:0] K_WEIGHT = 6'd56, K_FREQ = 6'd57, K_OFFSET = 6'd58;

    localparam [1:0] OP_MUL = 2'd0, OP_MAC = 2'd1, OP_MSUB = 2'd2;
    localparam [1:0] SAT_NONE = 2'd0, SAT_S24 = 2'd1, SAT_U16 = 2'd2, SAT_S32 = 2'd3;

    // A product may start from a rounding constant instead of the accumulator
    localparam [1:0] ROUND_NONE = 2'd0, ROUND_19 = 2'd1, ROUND_22 = 2'd2, ROUND_29 = 2'd3;

    // Keep one block RAM copy of the work registers per read port, all written together
    (* ram_style = "block" *) reg [34:0] work_a [0:63];
    (* ram_style = "block" *) reg [34:0] work_b [0:63];
    (* ram_style = "block" *) reg [71:0] work_c [0:63];

    reg        store_valid;
    reg [5:0]  store_address;
    reg [71:0] store_value;

    reg [7:0]  gate_weight;
    reg [15:0] gate_freq;
    reg [15:0] gate_distance;
    reg [15:0] job_sin;
    reg [15:0] job_cos;
    reg [31:0] job_ftw;
    reg [15:0] job_pri;
    reg [9:0]  job_decimation;

    // Engine issue
    reg        issue_valid;
    reg [1:0]  issue_op;
    reg [5:0]  issue_a;
    reg [5:0]  issue_b;
    reg [5:0]  issue_dst;
    reg [5:0]  issue_shift;
    reg [1:0]  issue_round;
    reg [1:0]  issue_sat;

    // Each port decodes only the constants that the sequencer gives it
    function signed [34:0] operand_a(input [5:0] select);
        begin
            case (select)
                K_FTW:    operand_a = {3'd0, job_ftw};
                K_PRI:    operand_a = {19'd0, job_pri};
                K_WEIGHT: operand_a = {27'd0, gate_weight};
                K_FREQ:   operand_a = {{19{gate_freq[15]}}, gate_freq};
                K_OFFSET: operand_a = {{19{gate_distance[15]}}, gate_distance};
                default:  operand_a = 35'd0;
            endcase
        end
    endfunction

    function signed [34:0] operand_b(input [5:0] select);
        begin
            case (select)
                K_SIN:    operand_b = {19'd0, job_sin};
                K_COS:    operand_b = {19'd0, job_cos};
                K_DEC:    operand_b = {25'd0, job_decimation};
                K_385:    operand_b = 35'd385;
                K_ONE:    operand_b = 35'd262144;
                K_FLOW:   operand_b = 35'd1131878040;
                K_SIX:    operand_b = 35'd6;
                K_THREE:  operand_b = 35'd3;
                K_TWO:    operand_b = 35'd2;
                K_OFFSET: operand_b = {{19{gate_distance[15]}}, gate_distance};
                default:  operand_b = 35'd0;
            endcase
        end
    endfunction

    wire constant_a = (!issue_a[5] && issue_a >= K_SIN) || issue_a >= K_WEIGHT;
    wire constant_b = (!issue_b[5] && issue_b >= K_SIN) || issue_b >= K_WEIGHT;

    // Engine pipeline

    reg               read_valid;
    reg               read_constant_a;
    reg               read_constant_b;
    reg signed [34:0] read_value_a;
    reg signed [34:0] read_value_b;
    reg [34:0]        work_a_early;
    reg [34:0]        work_b_early;
    reg [71:0]        work_c_early;

    reg               load_valid;
    reg               load_constant_a;
    reg               load_constant_b;
    reg signed [34:0] load_value_a;
    reg signed [34:0] load_value_b;
    reg [34:0]        work_a_data;
    reg [34:0]        work_b_data;
    reg [71:0]        work_c_data;

    reg               fetch_valid;
    reg signed [34:0] fetch_a;
    reg signed [34:0] fetch_b;
    reg signed [71:0] fetch_acc;

    wire signed [17:0] a_high = fetch_a[34:17];
    wire signed [17:0] a_low  = {1'b0, fetch_a[16:0]};
    wire signed [17:0] b_high = fetch_b[34:17];
    wire signed [17:0] b_low  = {1'b0, fetch_b[16:0]};

    reg               part_valid;
    reg signed [35:0] part_hh;
    reg signed [35:0] part_hl;
    reg signed [35:0] part_lh;
    reg signed [35:0] part_ll;

    reg               mid_valid;
    reg signed [36:0] mid_cross;
    reg signed [35:0] mid_hh;
    reg [33:0]        mid_ll;

    reg               carry_valid;
    reg signed [37:0] carry_cross;
    reg signed [35:0] carry_hh;
    reg [16:0]        carry_ll;

    reg               product_valid;
    reg signed [71:0] product;

    reg               sum_valid;
    reg signed [71:0] sum;

    reg               shifted_valid;
    reg signed [71:0] shifted;

    reg               wb_valid;
    reg [5:0]         wb_dst;
    reg signed [71:0] wb_value;

    // Stage controls travel with the data, index 1 in the read stage
    reg [1:0] op_pipe    [1:7];
    reg [5:0] dst_pipe   [1:9];
    reg [5:0] shift_pipe [1:8];
    reg [1:0] round_pipe [1:2];
    reg [1:0] sat_pipe   [1:9];
    reg signed [71:0] acc_pipe [4:7];

    wire signed [71:0] product_next =
        {{2{carry_hh[35]}}, carry_hh, 34'd0} + {{17{carry_cross[37]}}, carry_cross, 17'd0} +
        {55'd0, carry_ll};

    reg signed [71:0] round_constant;
    always @* begin
        case (round_pipe[2])
            ROUND_19: round_constant = 72'sd524288;
            ROUND_22: round_constant = 72'sd4194304;
            ROUND_29: round_constant = 72'sd536870912;
            default:  round_constant = 72'sd0;
        endcase
    end

    wire fits_s24 = shifted[71:23] == {49{1'b0}} || shifted[71:23] == {49{1'b1}};
    wire fits_s32 = shifted[71:31] == {41{1'b0}} || shifted[71:31] == {41{1'b1}};
    wire fits_u16 = shifted[71:16] == {56{1'b0}};

    // Saturate into 32 bits and sign-extend, since no saturated result is wider
    reg [31:0] saturated;
    always @* begin
        case (sat_pipe[9])
            SAT_S24: saturated = fits_s24 ? shifted[31:0] : shifted[71] ? 32'hFF800000 : 32'h007FFFFF;
            SAT_U16: saturated = shifted[71] ? 32'd0 : fits_u16 ? shifted[31:0] : 32'h0000FFFF;
            default: saturated = fits_s32 ? shifted[31:0] : shifted[71] ? 32'h80000000 : 32'h7FFFFFFF;
        endcase
    end

    integer k;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            load_valid <= 1'b0;
            fetch_valid <= 1'b0;
            part_valid <= 1'b0;
            mid_valid <= 1'b0;
            carry_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            shifted_valid <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            load_valid <= read_valid;
            fetch_valid <= load_valid;
            part_valid <= fetch_valid;
            mid_valid <= part_valid;
            carry_valid <= mid_valid;
            product_valid <= carry_valid;
            sum_valid <= product_valid;
            shifted_valid <= sum_valid;
            wb_valid <= shifted_valid;
        end

        // pass the controls down the stages
        op_pipe[1] <= issue_op;
        dst_pipe[1] <= issue_dst;
        shift_pipe[1] <= issue_shift;
        round_pipe[1] <= issue_round;
        sat_pipe[1] <= issue_sat;
        round_pipe[2] <= round_pipe[1];
        for (k = 2; k <= 7; k = k + 1)
            op_pipe[k] <= op_pipe[k - 1];
        for (k = 2; k <= 8; k = k + 1)
            shift_pipe[k] <= shift_pipe[k - 1];
        for (k = 2; k <= 9; k = k + 1) begin
            dst_pipe[k] <= dst_pipe[k - 1];
            sat_pipe[k] <= sat_pipe[k - 1];
        end

        // read the work registers, holding constant operands alongside
        work_a_early <= work_a[issue_a];
        work_b_early <= work_b[issue_b];
        work_c_early <= work_c[issue_dst];
        read_constant_a <= constant_a;
        read_constant_b <= constant_b;
        read_value_a <= operand_a(issue_a);
        read_value_b <= operand_b(issue_b);

        // register the block RAM outputs
        work_a_data <= work_a_early;
        work_b_data <= work_b_early;
        work_c_data <= work_c_early;
        load_constant_a <= read_constant_a;
        load_constant_b <= read_constant_b;
        load_value_a <= read_value_a;
        load_value_b <= read_value_b;

        // choose the operands and the starting sum
        fetch_a <= load_constant_a ? load_value_a : work_a_data;
        fetch_b <= load_constant_b ? load_value_b : work_b_data;
        fetch_acc <= op_pipe[2] == OP_MUL ? round_constant : work_c_data;

        // multiply the four parts
        part_hh <= a_high * b_high;
        part_hl <= a_high * b_low;
        part_lh <= a_low * b_high;
        part_ll <= a_low * b_low;
        acc_pipe[4] <= fetch_acc;

        // add the cross terms
        mid_cross <= {part_hl[35], part_hl} + {part_lh[35], part_lh};
        mid_hh <= part_hh;
        mid_ll <= part_ll[33:0];
        acc_pipe[5] <= acc_pipe[4];

        // fold the upper half of the low part into the cross terms
        carry_cross <= {mid_cross[36], mid_cross} + {21'd0, mid_ll[33:17]};
        carry_hh <= mid_hh;
        carry_ll <= mid_ll[16:0];
        acc_pipe[6] <= acc_pipe[5];

        // assemble the product
        product <= product_next;
        acc_pipe[7] <= acc_pipe[6];

        // accumulate
        sum <= op_pipe[7] == OP_MSUB ? acc_pipe[7] - product : acc_pipe[7] + product;

        // shift and saturate
        shifted <= sum >>> shift_pipe[8];

        wb_dst <= dst_pipe[9];
        wb_value <= sat_pipe[9] == SAT_NONE ? shifted : {{40{saturated[31]}}, saturated};
    end

    // Write the work registers from the engine or the sequencer
    wire        work_write = wb_valid || store_valid;
    wire [5:0]  work_address = wb_valid ? wb_dst : store_address;
    wire [71:0] work_value = wb_valid ? wb_value : store_value;

    always @(posedge clk) begin
        if (work_write) begin
            work_a[work_address] <= work_value[34:0];
            work_b[work_address] <= work_value[34:0];
            work_c[work_address] <= work_value;
        end
    end

    wire engine_busy = issue_valid | read_valid | load_valid | fetch_valid | part_valid | mid_valid |
                       carry_valid | product_valid | sum_valid | shifted_valid | wb_valid;

    // Divider

    localparam [1:0] Q8 = 2'd0, Q18 = 2'd1, Q31 = 2'd2;
    localparam [1:0] DIV_IDLE = 2'd0, DIV_SCALE = 2'd1, DIV_CHECK = 2'd2, DIV_LOOP = 2'd3;

    reg        div_start;
    reg [95:0] div_dividend;
    reg [47:0] div_divisor;
    reg [4:0]  div_scale;
    reg [1:0]  div_width;

    reg [1:0]  div_phase;
    reg [95:0] div_x;
    reg [47:0] div_y;
    reg [4:0]  div_left;
    reg [1:0]  div_q;
    reg [47:0] div_remainder;
    reg [31:0] div_low;
    reg [5:0]  div_count;
    reg [30:0] div_quotient;

    wire div_busy = div_start || div_phase != DIV_IDLE;

    // Callers shift every dividend left by 31 - Q, so the high part is always bits 95:31
    wire [64:0] div_high = div_x[95:31];
    wire [31:0] div_low_initial = {div_x[30:0], 1'b0};
    wire [5:0]  div_bits = div_q == Q8 ? 6'd8 : div_q == Q18 ? 6'd18 : 6'd31;

    reg [64:0] div_high_held;
    reg [31:0] div_low_held;
    reg [5:0]  div_bits_held;

    wire div_overflow = div_y == 48'd0 || div_high_held[64:48] != 17'd0 || div_high_held[47:0] >= div_y;
    wire [48:0] div_trial = {div_remainder, div_low[31]} - {1'b0, div_y};

    always @(posedge clk) begin
        if (rst) begin
            div_phase <= DIV_IDLE;
        end else if (div_start) begin
            div_x <= div_dividend;
            div_y <= div_divisor;
            div_left <= div_scale;
            div_q <= div_width;
            div_phase <= DIV_SCALE;
        end else begin
            case (div_phase)
                DIV_SCALE: begin
                    if (div_left != 5'd0) begin
                        div_x <= {div_x[94:0], 1'b0};
                        div_left <= div_left - 5'd1;
                    end else begin
                        div_phase <= DIV_CHECK;
                    end
                    div_high_held <= div_high;
                    div_low_held <= div_low_initial;
                    div_bits_held <= div_bits;
                end
                DIV_CHECK: begin
                    div_count <= div_bits_held;
                    div_remainder <= div_high_held[47:0];
                    div_low <= div_low_held;
                    div_quotient <= 31'd0;
                    if (div_overflow) begin
                        div_quotient <= div_q == Q8 ? 31'h000000FF :
                                        div_q == Q18 ? 31'h0003FFFF : 31'h7FFFFFFF;
                        div_phase <= DIV_IDLE;
                    end else begin
                        div_phase <= DIV_LOOP;
                    end
                end
                DIV_LOOP: begin
                    if (!div_trial[48]) begin
                        div_remainder <= div_trial[47:0];
                        div_quotient <= {div_quotient[29:0], 1'b1};
                    end else begin
                        div_remainder <= {div_remainder[46:0], div_low[31]};
                        div_quotient <= {div_quotient[29:0], 1'b0};
                    end
                    div_low <= {div_low[30:0], 1'b0};
                    div_count <= div_count - 6'd1;
                    if (div_count == 6'd1)
                        div_phase <= DIV_IDLE;
                end
                default: ;
            endcase
        end
    end

    // Mode settings of the last two intervals

    // Sample the mode inputs once they have settled after the boundary, because the
    // estimator results of an interval arrive after the next boundary has passed
    localparam [6:0] MODE_SAMPLE_DELAY = 7'd72;

    (* ram_style = "distributed" *) reg [47:0] mode_saved [0:15];
    // Hold the two-entry arrays in flip-flops, which costs less than distributed RAM
    (* ram_style = "logic" *) reg [15:0] mode_saved_pri      [0:1];
    (* ram_style = "logic" *) reg [31:0] mode_saved_interval [0:1];
    reg [1:0]  mode_saved_valid;
    reg [6:0]  mode_countdown;
    reg        mode_window;
    reg [31:0] mode_interval;

    // The fit job start waits on mode_sampling through a wide clock enable, so
    // the count window is registered rather than decoded from the count.
    wire [2:0] mode_probe = mode_countdown[2:0] - 3'd1;
    wire       mode_sampling = !interval_start && mode_window;

    // Share one probe selection of the mode inputs with the fit job start, which waits for the sampling
    reg  [2:0]  job_probe;
    wire [2:0]  mode_select = mode_sampling ? mode_probe : job_probe;
    wire [31:0] mode_frequency = active_frequency[{mode_select, 5'd0} +: 32];
    wire [15:0] mode_decimation = active_decimation[{mode_select, 4'd0} +: 16];

    always @(posedge clk) begin
        if (rst) begin
            mode_countdown <= 7'd0;
            mode_window <= 1'b0;
            mode_saved_valid <= 2'b00;
        end else if (interval_start) begin
            mode_countdown <= MODE_SAMPLE_DELAY;
            mode_window <= (MODE_SAMPLE_DELAY <= 7'd8);
            mode_interval <= {5'd0, pulse_number[31:5]};
            mode_saved_valid[pulse_number[5]] <= 1'b0;
        end else if (mode_countdown != 7'd0) begin
            mode_countdown <= mode_countdown - 7'd1;
            mode_window <= (mode_countdown >= 7'd2 && mode_countdown <= 7'd9);
            if (mode_countdown == 7'd1) begin
                mode_saved_pri[mode_interval[0]] <= pulse_interval;
                mode_saved_interval[mode_interval[0]] <= mode_interval;
                mode_saved_valid[mode_interval[0]] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && mode_sampling)
            mode_saved[{mode_interval[0], mode_probe}] <= {mode_decimation, mode_frequency};
    end

    // Wall store, averages and published results

    reg        wall_present  [0:15];
    reg [31:0] wall_stored_interval [0:15];
    reg        wall_echo_good [0:15];
    reg        wall_found    [0:15];
    reg [15:0] wall_stored_proximal [0:15];
    reg [15:0] wall_stored_distal   [0:15];

    // Keep the averages in distributed RAM, with a flag per probe for the zero after reset
    (* ram_style = "distributed" *) reg [40:0] average_ram [0:7];
    reg [7:0]  average_kept;
    reg [7:0]  restart_pending;

    // Result blocks at 0 to 255 and the settings read-back at 256 + 16 probe + offset
    (* ram_style = "block" *) reg [31:0] readback_ram [0:511];
    reg [7:0]  result_bank;
    reg [7:0]  result_present;

    // Sequencer

    localparam [6:0]
        S_IDLE        = 7'd0,
        S_WALL_START  = 7'd2,
        S_WALL_SCAN   = 7'd3,
        S_WALL_PASS   = 7'd4,
        S_WALL_TERMS  = 7'd6,
        S_WALL_DIVIDE = 7'd7,
        S_WALL_PLACE  = 7'd8,
        S_WALL_STORE  = 7'd9,
        S_FIT_START   = 7'd10,
        S_FIT_ANGLE   = 7'd11,
        S_FIT_TABLE   = 7'd12,
        S_FIT_LOOKUP  = 7'd13,
        S_RADIUS_1    = 7'd14,
        S_RADIUS_2    = 7'd15,
        S_RADIUS_3    = 7'd16,
        S_RADIUS_4    = 7'd17,
        S_SCALE_1     = 7'd18,
        S_SCALE_2     = 7'd19,
        S_SCALE_3     = 7'd20,
        S_SCALE_4     = 7'd21,
        S_GATE_NEXT   = 7'd22,
        S_GATE_READ   = 7'd23,
        S_GATE_LATE   = 7'd24,
        S_GATE_LOAD   = 7'd25,
        S_GATE_1      = 7'd26,
        S_GATE_2      = 7'd27,
        S_GATE_3      = 7'd28,
        S_GATE_4      = 7'd29,
        S_GATE_5      = 7'd30,
        S_GATE_6      = 7'd31,
        S_GATE_7      = 7'd32,
        S_GATE_8      = 7'd33,
        S_GATE_9      = 7'd34,
        S_GATE_10     = 7'd35,
        S_GATE_11     = 7'd36,
        S_GATE_12     = 7'd37,
        S_GATE_13     = 7'd38,
        S_GATE_14     = 7'd39,
        S_GATE_15     = 7'd40,
        S_SOLVE       = 7'd41,
        S_COFACTOR    = 7'd42,
        S_NORM_OR     = 7'd43,
        S_NORM_COUNT  = 7'd44,
        S_FIT_SETTLE  = 7'd45,
        S_NORM_MOVE   = 7'd46,
        S_DET_1       = 7'd47,
        S_DET_2       = 7'd48,
        S_DET_3       = 7'd49,
        S_DET_CHECK   = 7'd50,
        S_NUMERATOR   = 7'd51,
        S_COEFF_START = 7'd52,
        S_COEFF_DONE  = 7'd53,
        S_FLOW_1      = 7'd54,
        S_FLOW_2      = 7'd55,
        S_FLOW_3      = 7'd56,
        S_FLOW_4      = 7'd57,
        S_FLOW_5      = 7'd58,
        S_FLOW_6      = 7'd59,
        S_AVERAGE_1   = 7'd60,
        S_AVERAGE_2   = 7'd61,
        S_AVERAGE_3   = 7'd62,
        S_AVERAGE_4   = 7'd63,
        S_PUBLISH     = 7'd64,
        S_DONE        = 7'd65,
        S_AVERAGE_5   = 7'd66,
        S_AVERAGE_6   = 7'd67,
        S_FIT_CLEAR   = 7'd69,
        S_SCALE_PEEK  = 7'd70,
        S_SCALE_HOLD  = 7'd71,
        S_GATE_PEEK   = 7'd74,
        S_NORM_GATHER = 7'd75,
        S_DET_PEEK    = 7'd76,
        S_COEFF_DET   = 7'd77,
        S_COEFF_HOLD  = 7'd78,
        S_COLLECT     = 7'd79,
        S_COLLECT_TAKE = 7'd80,
        S_FIT_MODE    = 7'd81;

    localparam [1:0] GROUP_C = 2'd0, GROUP_T = 2'd1, GROUP_D = 2'd2;

    // A fit must reach r^2 = 0.36 because the quartic term is unreliable on the middle alone
    localparam [17:0] REACH = 18'd94371;

    reg [6:0]  step;
    reg        waiting;
    reg [1:0]  pausing;
    reg        step_run;
    reg [4:0]  counter;

    reg [7:0]  wall_pending;
    reg [31:0] wall_job_interval [0:7];
    reg [7:0]  wall_job_ok;
    reg [7:0]  fit_pending;
    reg [31:0] fit_job_interval [0:7];
    reg [7:0]  fit_job_complete;
    reg [7:0]  fit_job_spectra;
    reg [7:0]  fit_job_change;
    reg [7:0]  fit_job_select;

    reg [31:0] job_interval;
    reg        job_echo_ok;
    reg        job_complete;
    reg        job_spectra;
    reg        job_change;
    reg        job_select;
    reg        job_mode_missing;
    reg [10:0] job_angle;
    reg [3:0]  job_window;
    reg [5:0]  job_first;
    reg [5:0]  job_last;
    reg [5:0]  job_gap;
    reg [5:0]  job_minimum;

    // wall search
    reg [7:0]  scan_issue;
    reg        rank_win;
    reg        rank_last;
    reg [5:0]  rank_gate;
    reg [31:0] rank_before;
    reg [31:0] rank_value;
    reg [31:0] rank_after;
    reg        scan_request;
    reg        scan_request_early;
    reg        scan_request_late;
    reg [5:0]  scan_gate_early;
    reg [5:0]  scan_gate_late;
    reg [31:0] scan_older;
    reg [31:0] scan_old;
    reg        scan_second;
    reg        best_found [0:1];
    reg [5:0]  best_gate [0:1];
    reg [31:0] best_before;
    reg [31:0] best_peak;
    reg [31:0] best_after;
    reg [15:0] place_first_position;
    reg [15:0] place_proximal;
    reg [15:0] place_distal;
    reg signed [32:0] place_slope;
    reg [34:0] place_curve;
    reg [5:0]  place_gate;

    // fit job
    reg        job_echo_bad;
    reg        job_walls_missing;
    reg        job_walls_good;
    reg [15:0] job_proximal;
    reg [15:0] job_distal;
    reg        job_fit_run;
    reg        job_fit_good;
    reg [5:0]  job_count;
    reg [17:0] job_reach;
    reg [6:0]  gate;
    reg [10:0] angle_clamped;
    reg [5:0]  table_address;
    reg [15:0] table_value;
    reg [15:0] table_low;
    reg [15:0] table_step;
    reg [3:0]  angle_fraction;
    reg [1:0]  norm_group;
    reg [71:0] norm_or;
    reg [5:0]  norm_shift;
    reg [5:0]  norm_shift_t;
    reg [2:0]  norm_index;
    reg [6:0]  norm_next;
    reg [1:0]  coeff_index;
    reg        coeff_negative;
    reg signed [40:0] average_target;
    reg signed [40:0] average_old;
    reg signed [41:0] average_difference;
    reg signed [41:0] average_step;
    reg signed [41:0] average_rounded;
    reg signed [40:0] average_new;
    reg        average_restart;
    reg [31:0] flow_average;
    reg [3:0]  publish_word;
    reg [27:0] job_ss;
    reg [34:0] job_det;
    reg [32:0] result_flow;
    reg        job_valid;

    function [71:0] magnitude_bits(input [71:0] value);
        magnitude_bits = value[71] ? ~value : value;
    endfunction

    wire [2:0] group_size = norm_group == GROUP_C ? 3'd6 : norm_group == GROUP_T ? 3'd3 : 3'd1;
    wire [5:0] group_base = norm_group == GROUP_C ? R_C00 : norm_group == GROUP_T ? R_T0 : R_DET;

    // peak test on the word arriving now, centred on the gate before it
    // Judge the shape of each window as it arrives, then rank it a cycle later
    wire [5:0] scan_centre = scan_gate_late - 6'd1;

    reg        candidate_valid;
    reg        candidate_last;
    reg        candidate_peak;
    reg [5:0]  candidate_gate;
    reg [31:0] candidate_before;
    reg [31:0] candidate_value;
    reg [31:0] candidate_after;

    always @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
        end else begin
            candidate_valid <= scan_request_late && scan_gate_late >= 6'd2;
            candidate_last <= scan_request_late && scan_gate_late == 6'd63;
        end
        if (scan_request_late) begin
            scan_older <= scan_old;
            scan_old <= echo_read_data;
        end
        candidate_peak <= scan_centre > job_first && scan_centre < job_last &&
                          scan_old > scan_older && scan_old >= echo_read_data;
        candidate_gate <= scan_centre;
        candidate_before <= scan_older;
        candidate_value <= scan_old;
        candidate_after <= echo_read_data;
    end

    wire [5:0] scan_distance = candidate_gate > best_gate[0] ? candidate_gate - best_gate[0] :
                                                               best_gate[0] - candidate_gate;
    wire scan_allowed = !scan_second || scan_distance >= job_gap;
    wire scan_better = !best_found[scan_second] || candidate_value > best_peak;

    wire [15:0] place_position = place_slope[32] ? {2'd0, place_gate, 8'd0} - {8'd0, div_quotient[7:0]} :
                                                   {2'd0, place_gate, 8'd0} + {8'd0, div_quotient[7:0]};

    wire [16:0] gate_span = {2'd0, gate[5:0], 9'd0} - ({1'b0, job_proximal} + {1'b0, job_distal});
    wire [15:0] gate_offset = gate_span[15:0];
    wire [47:0] job_saved_mode = mode_saved[{job_interval[0], job_probe}];
    wire [5:0]  angle_index = angle_clamped[9:4] - 6'd30;

    task issue;
        input [1:0] op;
        input [5:0] a;
        input [5:0] b;
        input [5:0] dst;
        input [5:0] shift;
        input [1:0] round;
        input [1:0] sat;
        begin
            issue_valid <= 1'b1;
            issue_op <= op;
            issue_a <= a;
            issue_b <= b;
            issue_dst <= dst;
            issue_shift <= shift;
            issue_round <= round;
            issue_sat <= sat;
        end
    endtask

    // Read a work register into work_c_data, ready when the next step runs
    task peek;
        input [5:0] address;
        input [6:0] next;
        begin
            issue_dst <= address;
            step <= next;
            pausing <= 2'd2;
            step_run <= 1'b0;
        end
    endtask

    task store;
        input [5:0]  address;
        input [71:0] value;
        begin
            store_valid <= 1'b1;
            store_address <= address;
            store_value <= value;
        end
    endtask

    task wait_then;
        input [6:0] next;
        begin
            step <= next;
            waiting <= 1'b1;
            step_run <= 1'b0;
        end
    endtask

    // The stored separation and signed coefficient are formed in registers
    // ahead of the steps that store them. The walls are fixed from
    // S_FIT_ANGLE on, and the quotient is final in the cycle that ends the
    // wait for the divider.
    reg [15:0] job_separation;
    reg [71:0] coeff_value;

    always @(posedge clk) begin
        job_separation <= job_distal - job_proximal;
        coeff_value <= coeff_negative ? -{41'd0, div_quotient} : {41'd0, div_quotient};
    end

    always @(posedge clk)
        table_value <= angle_table(table_address);

    // The sequencer reaches across the whole unit, so it takes its reset from
    // a copy of its own that can be placed beside it. The copy asserts with
    // rst and releases a cycle after it. Nothing reaches the sequencer in that
    // cycle, because every unit that feeds it leaves reset on the same edge
    // as rst and needs at least one cycle before its first output.
    wire rst_sequencer;

    reset_stage sequencer_reset (
        .clk(clk), .rst_in(rst), .d(rst), .q(rst_sequencer)
    );

    always @(posedge clk)
        if (!rst && step == S_AVERAGE_5 && step_run)
            average_ram[job_probe] <= average_new;

    always @(posedge clk) begin
        issue_valid <= 1'b0;
        div_start <= 1'b0;
        scan_request <= 1'b0;
        scan_request_early <= scan_request;
        scan_request_late <= scan_request_early;
        scan_gate_early <= echo_read_address[5:0];
        scan_gate_late <= scan_gate_early;
        wall_valid <= 1'b0;
        result_valid <= 1'b0;

        store_valid <= 1'b0;

        if (rst_sequencer) begin
            step <= S_IDLE;
            waiting <= 1'b0;
            pausing <= 2'd0;
            step_run <= 1'b1;
            wall_pending <= 8'd0;
            fit_pending <= 8'd0;
            result_bank <= 8'd0;
            result_present <= 8'd0;
            average_kept <= 8'd0;
            scan_request_early <= 1'b0;
            scan_request_late <= 1'b0;
            for (j = 0; j < 16; j = j + 1)
                wall_present[j] <= 1'b0;
            restart_pending <= 8'hFF;
        end else begin
            // queue completed blocks
            if (echo_post) begin
                wall_pending[echo_post_probe] <= 1'b1;
                wall_job_interval[echo_post_probe] <= echo_post_interval;
                wall_job_ok[echo_post_probe] <= echo_post_ok;
            end
            if (est_post) begin
                fit_pending[est_post_probe] <= 1'b1;
                fit_job_interval[est_post_probe] <= est_post_interval;
                fit_job_complete[est_post_probe] <= est_post_complete;
                fit_job_spectra[est_post_probe] <= est_post_spectra;
                fit_job_change[est_post_probe] <= est_post_change;
                fit_job_select[est_post_probe] <= est_post_select;
            end

            // Hold the step while the engine or the divider works, or for a peek.
            // step_run is set exactly when neither holds, a cycle ahead, so
            // that the steps do not wait on the decode of both.
            if (!step_run) begin
                if (waiting) begin
                    if (!engine_busy && !div_busy) begin
                        waiting <= 1'b0;
                        step_run <= pausing == 2'd0;
                    end
                end else begin
                    pausing <= pausing - 2'd1;
                    step_run <= pausing == 2'd1;
                end
            end else case (step)
                S_IDLE: begin
                    if (wall_pending != 8'd0) begin
                        for (j = 7; j >= 0; j = j - 1)
                            if (wall_pending[j])
                                job_probe <= j[2:0];
                        step <= S_WALL_START;
                    end else if (fit_pending != 8'd0) begin
                        for (j = 7; j >= 0; j = j - 1)
                            if (fit_pending[j])
                                job_probe <= j[2:0];
                        step <= S_FIT_START;
                    end
                end

                // Wall job

                S_WALL_START: begin
                    if (!(echo_post && echo_post_probe == job_probe))
                        wall_pending[job_probe] <= 1'b0;
                    job_interval <= wall_job_interval[job_probe];
                    job_echo_ok <= wall_job_ok[job_probe];
                    job_first <= first_active[job_probe];
                    job_last <= last_active[job_probe];
                    job_gap <= gap_active[job_probe] < 6'd2 ? 6'd2 : gap_active[job_probe];
                    best_found[0] <= 1'b0;
                    best_found[1] <= 1'b0;
                    scan_second <= 1'b0;
                    scan_issue <= 8'd0;
                    rank_win <= 1'b0;
                    rank_last <= 1'b0;
                    step <= wall_job_ok[job_probe] ? S_WALL_SCAN : S_WALL_STORE;
                end

                // Read a word every other cycle, so that a candidate is ranked in one cycle and
                // taken in the next before the following candidate meets the best peak
                S_WALL_SCAN: begin
                    if (!scan_issue[7]) begin
                        if (!scan_issue[0]) begin
                            echo_read_address <= {job_probe, scan_issue[6:1]};
                            scan_request <= 1'b1;
                        end
                        scan_issue <= scan_issue + 8'd1;
                    end

                    rank_win <= candidate_valid && candidate_peak && scan_allowed && scan_better;
                    rank_last <= candidate_last;
                    rank_gate <= candidate_gate;
                    rank_before <= candidate_before;
                    rank_value <= candidate_value;
                    rank_after <= candidate_after;

                    // keep the best peak of the pass
                    if (rank_win) begin
                        best_found[scan_second] <= 1'b1;
                        best_gate[scan_second] <= rank_gate;
                        best_before <= rank_before;
                        best_peak <= rank_value;
                        best_after <= rank_after;
                    end
                    if (rank_last)
                        step <= S_WALL_PASS;
                end

                // Place the wall of each pass before the next pass overwrites its peak
                S_WALL_PASS: step <= best_found[scan_second] ? S_WALL_TERMS : S_WALL_STORE;

                S_WALL_TERMS: begin
                    place_gate <= best_gate[scan_second];
                    place_slope <= {1'b0, best_after} - {1'b0, best_before};
                    place_curve <= {1'b0, best_peak, 2'b00} - {2'd0, best_before, 1'b0} -
                                   {2'd0, best_after, 1'b0};
                    step <= S_WALL_DIVIDE;
                end

                S_WALL_DIVIDE: begin
                    div_dividend <= ({54'd0, place_slope[32] ? -place_slope : place_slope, 9'd0} +
                                     {61'd0, place_curve}) << 23;
                    div_divisor <= {12'd0, place_curve, 1'b0};
                    div_scale <= 5'd0;
                    div_width <= Q8;
                    div_start <= 1'b1;
                    wait_then(S_WALL_PLACE);
                end

                S_WALL_PLACE: begin
                    if (!scan_second) begin
                        place_first_position <= place_position;
                        scan_second <= 1'b1;
                        scan_issue <= 8'd0;
                        step <= S_WALL_SCAN;
                    end else if (best_gate[1] < best_gate[0]) begin
                        place_proximal <= place_position;
                        place_distal <= place_first_position;
                        step <= S_WALL_STORE;
                    end else begin
                        place_proximal <= place_first_position;
                        place_distal <= place_position;
                        step <= S_WALL_STORE;
                    end
                end

                S_WALL_STORE: begin
                    wall_present[{job_probe, job_interval[0]}] <= 1'b1;
                    wall_stored_interval[{job_probe, job_interval[0]}] <= job_interval;
                    wall_echo_good[{job_probe, job_interval[0]}] <= job_echo_ok;
                    wall_found[{job_probe, job_interval[0]}] <= job_echo_ok && best_found[1];
                    if (job_echo_ok && best_found[1]) begin
                        wall_stored_proximal[{job_probe, job_interval[0]}] <= place_proximal;
                        wall_stored_distal[{job_probe, job_interval[0]}] <= place_distal;
                        wall_valid <= 1'b1;
                        wall_probe <= job_probe;
                        wall_interval <= job_interval;
                        wall_proximal <= place_proximal;
                        wall_distal <= place_distal;
                    end
                    step <= S_IDLE;
                end

                // Fit job

                S_FIT_START: begin
                    if (!mode_sampling) begin
                        if (!(est_post && est_post_probe == job_probe))
                            fit_pending[job_probe] <= 1'b0;
                        job_interval <= fit_job_interval[job_probe];
                        job_complete <= fit_job_complete[job_probe];
                        job_spectra <= fit_job_spectra[job_probe];
                        job_change <= fit_job_change[job_probe];
                        job_select <= fit_job_select[job_probe];
                        job_angle <= angle_active[job_probe];
                        job_window <= window_active[job_probe];
                        job_minimum <= minimum_active[job_probe] < 6'd3 ? 6'd3 : minimum_active[job_probe];
                        job_ftw <= mode_frequency;
                        job_pri <= pulse_interval;
                        job_decimation <= mode_decimation > 16'd1023 ? 10'd1023 :
                                          mode_decimation[9:0];
                        job_count <= 6'd0;
                        job_reach <= 18'd0;
                        job_fit_good <= 1'b0;
                        counter <= 5'd0;
                        step <= S_FIT_MODE;
                    end
                end

                // Take the mode sampled for the interval of the spectra. Without one
                // the fit is skipped, because the inputs at the job start can carry
                // the frequency word of a later interval.
                S_FIT_MODE: begin
                    job_mode_missing <= 1'b1;
                    if (mode_saved_valid[job_interval[0]] &&
                        mode_saved_interval[job_interval[0]] == job_interval) begin
                        job_mode_missing <= 1'b0;
                        job_ftw <= job_saved_mode[31:0];
                        job_pri <= mode_saved_pri[job_interval[0]];
                        job_decimation <= job_saved_mode[47:32] > 16'd1023 ? 10'd1023 :
                                          job_saved_mode[41:32];
                    end
                    step <= S_FIT_CLEAR;
                end

                S_FIT_CLEAR: begin
                    store({1'b0, counter}, 72'd0);
                    counter <= counter + 5'd1;
                    if (counter == 5'd7)
                        step <= S_FIT_ANGLE;
                end

                S_FIT_ANGLE: begin
                    angle_clamped <= job_angle < 11'd480 ? 11'd480 :
                                     job_angle > 11'd1200 ? 11'd1200 : job_angle;
                    job_echo_bad <= !wall_present[{job_probe, job_interval[0]}] ||
                                    wall_stored_interval[{job_probe, job_interval[0]}] != job_interval ||
                                    !wall_echo_good[{job_probe, job_interval[0]}];
                    job_walls_missing <= !wall_found[{job_probe, job_interval[0]}];
                    job_proximal <= wall_stored_proximal[{job_probe, job_interval[0]}];
                    job_distal <= wall_stored_distal[{job_probe, job_interval[0]}];
                    step <= S_FIT_TABLE;
                end

                S_FIT_TABLE: begin
                    table_address <= angle_index + 6'd16;
                    angle_fraction <= angle_clamped[3:0];
                    job_walls_missing <= !job_echo_bad && job_walls_missing;
                    job_walls_good <= !job_echo_bad && !job_walls_missing;
                    counter <= 5'd0;
                    step <= S_FIT_LOOKUP;
                end

                // Read the four entries through one registered table, each two cycles after its address
                S_FIT_LOOKUP: begin
                    counter <= counter + 5'd1;
                    case (counter[2:0])
                        3'd0: table_address <= angle_index + 6'd17;
                        3'd1: begin
                            table_address <= 6'd46 - angle_index;
                            table_low <= table_value;
                        end
                        3'd2: begin
                            table_address <= 6'd45 - angle_index;
                            table_step <= interpolation(table_value, table_low, angle_fraction);
                        end
                        3'd3: begin
                            job_cos <= table_low + table_step;
                            table_low <= table_value;
                        end
                        3'd4: table_step <= interpolation(table_value, table_low, angle_fraction);
                        default: begin
                            job_sin <= table_low + table_step;
                            step <= S_FIT_SETTLE;
                        end
                    endcase
                end

                S_FIT_SETTLE: begin
                    job_fit_run <= job_walls_good && job_complete && job_spectra && !job_mode_missing;
                    store(R_SEP, {56'd0, job_separation});
                    step <= job_walls_good ? S_RADIUS_1 : S_COLLECT;
                end

                // radius
                S_RADIUS_1: begin
                    issue(OP_MUL, R_SEP, K_DEC, R_RAD, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_RADIUS_2);
                end
                S_RADIUS_2: begin
                    issue(OP_MUL, R_RAD, K_385, R_RAD, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_RADIUS_3);
                end
                S_RADIUS_3: begin
                    issue(OP_MUL, R_RAD, K_SIN, R_RAD, 6'd30, ROUND_29, SAT_U16);
                    wait_then(S_RADIUS_4);
                end
                S_RADIUS_4: begin
                    issue(OP_MUL, R_SEP, R_SEP, R_SS, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(job_fit_run ? S_SCALE_1 : S_COLLECT);
                end

                // velocity scale
                S_SCALE_1: begin
                    issue(OP_MUL, K_FTW, K_COS, R_FC, 6'd16, ROUND_NONE, SAT_NONE);
                    wait_then(S_SCALE_2);
                end
                S_SCALE_2: begin
                    issue(OP_MUL, K_PRI, R_FC, R_DK, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_SCALE_PEEK);
                end
                S_SCALE_PEEK: peek(R_SS, S_SCALE_HOLD);
                S_SCALE_HOLD: begin
                    job_ss <= work_c_data[27:0];
                    peek(R_DK, S_SCALE_3);
                end
                S_SCALE_3: begin
                    div_dividend <= 96'd100925440000000 << 20;
                    div_divisor <= work_c_data[47:0];
                    div_scale <= 5'd0;
                    div_width <= Q31;
                    div_start <= 1'b1;
                    wait_then(S_SCALE_4);
                end
                S_SCALE_4: begin
                    store(R_KA, {41'd0, div_quotient});
                    gate <= 7'd0;
                    step <= S_GATE_NEXT;
                end

                // gates between the walls
                S_GATE_NEXT: begin
                    if (gate[6]) begin
                        wait_then(S_SOLVE);
                    end else if ({2'd0, gate[5:0], 8'd0} > job_proximal && {2'd0, gate[5:0], 8'd0} < job_distal) begin
                        est_read_address <= {job_probe, gate[5:0]};
                        step <= S_GATE_READ;
                    end else begin
                        gate <= gate + 7'd1;
                    end
                end
                S_GATE_READ: step <= S_GATE_LATE;
                S_GATE_LATE: step <= S_GATE_LOAD;
                S_GATE_LOAD: begin
                    if (est_read_data[23:16] == 8'd0) begin
                        gate <= gate + 7'd1;
                        step <= S_GATE_NEXT;
                    end else begin
                        gate_weight <= est_read_data[23:16];
                        gate_freq <= est_read_data[15:0];
                        gate_distance <= gate_offset;
                        step <= S_GATE_1;
                    end
                end
                S_GATE_1: begin
                    issue(OP_MUL, K_OFFSET, K_OFFSET, R_SQ, 6'd0, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_2;
                end
                S_GATE_2: begin
                    issue(OP_MUL, K_FREQ, R_KA, R_V, 6'd20, ROUND_19, SAT_S24);
                    wait_then(S_GATE_PEEK);
                end
                S_GATE_PEEK: peek(R_SQ, S_GATE_3);
                S_GATE_3: begin
                    div_dividend <= {37'd0, work_c_data[27:0], 31'd0};
                    div_divisor <= {20'd0, job_ss};
                    div_scale <= 5'd0;
                    div_width <= Q18;
                    div_start <= 1'b1;
                    issue(OP_MUL, K_WEIGHT, R_V, R_Y, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_GATE_4);
                end
                S_GATE_4: begin
                    store(R_U, {41'd0, div_quotient});
                    if (div_quotient[17:0] > job_reach)
                        job_reach <= div_quotient[17:0];
                    step <= S_GATE_5;
                end
                S_GATE_5: begin
                    issue(OP_MUL, R_U, R_U, R_U2, 6'd18, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_6;
                end
                S_GATE_6: begin
                    issue(OP_MAC, K_WEIGHT, K_ONE, R_S0, 6'd0, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_7;
                end
                S_GATE_7: begin
                    issue(OP_MAC, K_WEIGHT, R_U, R_S1, 6'd0, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_8;
                end
                S_GATE_8: begin
                    issue(OP_MAC, R_Y, K_ONE, R_T0, 6'd0, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_9;
                end
                S_GATE_9: begin
                    issue(OP_MAC, R_Y, R_U, R_T1, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_GATE_10);
                end
                S_GATE_10: begin
                    issue(OP_MUL, R_U2, R_U, R_U3, 6'd18, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_11;
                end
                S_GATE_11: begin
                    issue(OP_MUL, R_U2, R_U2, R_U4, 6'd18, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_12;
                end
                S_GATE_12: begin
                    issue(OP_MAC, K_WEIGHT, R_U2, R_S2, 6'd0, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_13;
                end
                S_GATE_13: begin
                    issue(OP_MAC, R_Y, R_U2, R_T2, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_GATE_14);
                end
                S_GATE_14: begin
                    issue(OP_MAC, K_WEIGHT, R_U3, R_S3, 6'd0, ROUND_NONE, SAT_NONE);
                    step <= S_GATE_15;
                end
                // The last two sums stay in flight into the next gate, which touches neither
                S_GATE_15: begin
                    issue(OP_MAC, K_WEIGHT, R_U4, R_S4, 6'd0, ROUND_NONE, SAT_NONE);
                    job_count <= job_count + 6'd1;
                    gate <= gate + 7'd1;
                    step <= S_GATE_NEXT;
                end

                // cofactors, one product pair each
                S_SOLVE: begin
                    if (job_count < job_minimum || job_reach < REACH) begin
                        step <= S_COLLECT;
                    end else begin
                        counter <= 5'd0;
                        step <= S_COFACTOR;
                    end
                end
                S_COFACTOR: begin
                    counter <= counter + 5'd1;
                    case (counter)
                        5'd0:  issue(OP_MUL,  R_S2, R_S4, R_C00, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd1:  issue(OP_MUL,  R_S2, R_S3, R_C01, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd2:  issue(OP_MUL,  R_S1, R_S3, R_C02, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd3:  issue(OP_MUL,  R_S0, R_S4, R_C11, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd4:  issue(OP_MUL,  R_S1, R_S2, R_C12, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd5: begin
                            issue(OP_MUL, R_S0, R_S2, R_C22, 6'd0, ROUND_NONE, SAT_NONE);
                            wait_then(S_COFACTOR);
                        end
                        5'd6:  issue(OP_MSUB, R_S3, R_S3, R_C00, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd7:  issue(OP_MSUB, R_S1, R_S4, R_C01, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd8:  issue(OP_MSUB, R_S2, R_S2, R_C02, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd9:  issue(OP_MSUB, R_S2, R_S2, R_C11, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd10: issue(OP_MSUB, R_S0, R_S3, R_C12, 6'd0, ROUND_NONE, SAT_NONE);
                        default: begin
                            issue(OP_MSUB, R_S1, R_S1, R_C22, 6'd0, ROUND_NONE, SAT_NONE);
                            norm_group <= GROUP_C;
                            norm_next <= S_DET_1;
                            wait_then(S_NORM_OR);
                        end
                    endcase
                end

                // scale a group into 35-bit operands
                S_NORM_OR: begin
                    norm_or <= 72'd0;
                    norm_shift <= 6'd0;
                    norm_index <= 3'd0;
                    peek(group_base, S_NORM_GATHER);
                end
                S_NORM_GATHER: begin
                    norm_or <= norm_or | magnitude_bits(work_c_data);
                    norm_index <= norm_index + 3'd1;
                    if (norm_index + 3'd1 == group_size)
                        step <= S_NORM_COUNT;
                    else
                        peek(group_base + {3'd0, norm_index} + 6'd1, S_NORM_GATHER);
                end

                // count the shift one bit per cycle rather than through a priority encoder
                S_NORM_COUNT: begin
                    if (norm_or[71:34] != 38'd0) begin
                        norm_or <= {1'b0, norm_or[71:1]};
                        norm_shift <= norm_shift + 6'd1;
                    end else begin
                        if (norm_group == GROUP_T)
                            norm_shift_t <= norm_shift;
                        norm_index <= 3'd0;
                        step <= S_NORM_MOVE;
                    end
                end
                S_NORM_MOVE: begin
                    norm_index <= norm_index + 3'd1;
                    case (norm_group)
                        GROUP_C: begin
                            issue(OP_MAC, K_ZERO, K_ZERO, R_C00 + {3'd0, norm_index}, norm_shift, ROUND_NONE, SAT_NONE);
                            if (norm_index == 3'd5)
                                wait_then(norm_next);
                        end
                        GROUP_T: begin
                            issue(OP_MAC, K_ZERO, K_ZERO, R_T0 + {3'd0, norm_index}, norm_shift, ROUND_NONE, SAT_NONE);
                            if (norm_index == 3'd2)
                                wait_then(norm_next);
                        end
                        default: begin
                            issue(OP_MAC, K_ZERO, K_ZERO, norm_index == 3'd0 ? R_DET : R_N0 + {3'd0, norm_index} - 6'd1,
                                  norm_shift, ROUND_NONE, SAT_NONE);
                            if (norm_index == 3'd3)
                                wait_then(norm_next);
                        end
                    endcase
                end

                // determinant
                S_DET_1: begin
                    issue(OP_MUL, R_S0, R_C00, R_DET, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_DET_2);
                end
                S_DET_2: begin
                    issue(OP_MAC, R_S1, R_C01, R_DET, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_DET_3);
                end
                S_DET_3: begin
                    issue(OP_MAC, R_S2, R_C02, R_DET, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_DET_PEEK);
                end
                S_DET_PEEK: peek(R_DET, S_DET_CHECK);
                S_DET_CHECK: begin
                    if ($signed(work_c_data) <= 72'sd0) begin
                        step <= S_COLLECT;
                    end else begin
                        norm_group <= GROUP_T;
                        norm_next <= S_NUMERATOR;
                        counter <= 5'd0;
                        step <= S_NORM_OR;
                    end
                end

                // numerators
                S_NUMERATOR: begin
                    counter <= counter + 5'd1;
                    case (counter)
                        5'd0: issue(OP_MUL, R_C00, R_T0, R_N0, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd1: issue(OP_MUL, R_C01, R_T0, R_N2, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd2: begin
                            issue(OP_MUL, R_C02, R_T0, R_N4, 6'd0, ROUND_NONE, SAT_NONE);
                            wait_then(S_NUMERATOR);
                        end
                        5'd3: issue(OP_MAC, R_C01, R_T1, R_N0, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd4: issue(OP_MAC, R_C11, R_T1, R_N2, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd5: begin
                            issue(OP_MAC, R_C12, R_T1, R_N4, 6'd0, ROUND_NONE, SAT_NONE);
                            wait_then(S_NUMERATOR);
                        end
                        5'd6: issue(OP_MAC, R_C02, R_T2, R_N0, 6'd0, ROUND_NONE, SAT_NONE);
                        5'd7: issue(OP_MAC, R_C12, R_T2, R_N2, 6'd0, ROUND_NONE, SAT_NONE);
                        default: begin
                            issue(OP_MAC, R_C22, R_T2, R_N4, 6'd0, ROUND_NONE, SAT_NONE);
                            norm_group <= GROUP_D;
                            norm_next <= S_COEFF_DET;
                            coeff_index <= 2'd0;
                            wait_then(S_NORM_OR);
                        end
                    endcase
                end

                // coefficients
                S_COEFF_DET: peek(R_DET, S_COEFF_HOLD);
                S_COEFF_HOLD: begin
                    job_det <= work_c_data[34:0];
                    peek(R_N0, S_COEFF_START);
                end
                S_COEFF_START: begin
                    coeff_negative <= work_c_data[71];
                    div_dividend <= {24'd0, work_c_data[71] ? -work_c_data : work_c_data};
                    div_divisor <= {13'd0, job_det};
                    div_scale <= norm_shift_t[4:0];
                    div_width <= Q31;
                    div_start <= 1'b1;
                    wait_then(S_COEFF_DONE);
                end
                S_COEFF_DONE: begin
                    store(R_A0 + {4'd0, coeff_index}, coeff_value);
                    coeff_index <= coeff_index + 2'd1;
                    if (coeff_index == 2'd2) begin
                        job_fit_good <= 1'b1;
                        step <= S_FLOW_1;
                    end else begin
                        peek(R_N2 + {4'd0, coeff_index}, S_COEFF_START);
                    end
                end

                // flow
                S_FLOW_1: begin
                    issue(OP_MUL, R_RAD, R_RAD, R_G, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_FLOW_2);
                end
                S_FLOW_2: begin
                    issue(OP_MUL, R_G, K_FLOW, R_G, 6'd32, ROUND_NONE, SAT_NONE);
                    counter <= 5'd0;
                    wait_then(S_FLOW_3);
                end
                S_FLOW_3: begin
                    counter <= counter + 5'd1;
                    case (counter[1:0])
                        2'd0: issue(OP_MUL, R_G, K_SIX, R_G6, 6'd0, ROUND_NONE, SAT_NONE);
                        2'd1: issue(OP_MUL, R_G, K_THREE, R_G3, 6'd0, ROUND_NONE, SAT_NONE);
                        default: begin
                            issue(OP_MUL, R_G, K_TWO, R_G2, 6'd0, ROUND_NONE, SAT_NONE);
                            wait_then(S_FLOW_4);
                        end
                    endcase
                end
                S_FLOW_4: begin
                    issue(OP_MUL, R_G6, R_A0, R_FLOW, 6'd0, ROUND_22, SAT_NONE);
                    wait_then(S_FLOW_5);
                end
                S_FLOW_5: begin
                    issue(OP_MAC, R_G3, R_A2, R_FLOW, 6'd0, ROUND_NONE, SAT_NONE);
                    wait_then(S_FLOW_6);
                end
                S_FLOW_6: begin
                    issue(OP_MAC, R_G2, R_A4, R_FLOW, 6'd23, ROUND_NONE, SAT_S32);
                    wait_then(S_COLLECT);
                end

                // write words 3 to 7 into the idle bank straight from the work registers
                S_COLLECT: begin
                    publish_word <= 4'd3;
                    peek(R_RAD, S_COLLECT_TAKE);
                end
                S_COLLECT_TAKE: begin
                    if (!settings_write) begin
                        publish_word <= publish_word + 4'd1;
                        case (publish_word)
                            4'd3: peek(R_A0, S_COLLECT_TAKE);
                            4'd4: peek(R_A2, S_COLLECT_TAKE);
                            4'd5: peek(R_A4, S_COLLECT_TAKE);
                            4'd6: peek(R_FLOW, S_COLLECT_TAKE);
                            default: begin
                                result_flow <= work_c_data[32:0];
                                step <= S_AVERAGE_1;
                            end
                        endcase
                    end
                end

                // average
                S_AVERAGE_1: begin
                    job_valid <= job_fit_run && job_fit_good;
                    average_old <= average_kept[job_probe] ? average_ram[job_probe] : 41'sd0;
                    average_target <= {result_flow, 8'd0};
                    average_restart <= restart_pending[job_probe];
                    step <= S_AVERAGE_2;
                end
                S_AVERAGE_2: begin
                    average_difference <= {average_target[40], average_target} -
                                          {average_old[40], average_old};
                    step <= S_AVERAGE_3;
                end
                S_AVERAGE_3: begin
                    average_step <= average_difference >>> job_window;
                    step <= S_AVERAGE_4;
                end
                S_AVERAGE_4: begin
                    if (!job_valid)
                        average_new <= average_old;
                    else if (average_restart)
                        average_new <= average_target;
                    else
                        average_new <= average_old + average_step[40:0];
                    step <= S_AVERAGE_5;
                end
                S_AVERAGE_5: begin
                    average_kept[job_probe] <= 1'b1;

                    // A result whose spectra carry the mode change reason restarts the
                    // average at the next valid result, whatever its interval.
                    if (job_valid)
                        restart_pending[job_probe] <= 1'b0;
                    if (job_change)
                        restart_pending[job_probe] <= 1'b1;
                    average_rounded <= {average_new[40], average_new} + 42'sd128;
                    step <= S_AVERAGE_6;
                end
                S_AVERAGE_6: begin
                    flow_average <= saturate_average(average_rounded);
                    publish_word <= 4'd0;
                    step <= S_PUBLISH;
                end

                // write the block into the idle bank, then flip
                // give way to a host settings write, which takes the read-back RAM port
                S_PUBLISH: begin
                    if (!settings_write) begin
                        publish_word <= publish_word == 4'd2 ? 4'd8 : publish_word + 4'd1;
                        if (publish_word == 4'd8)
                            step <= S_DONE;
                    end
                end
                S_DONE: begin
                    result_bank[job_probe] <= !result_bank[job_probe];
                    result_present[job_probe] <= 1'b1;
                    result_valid <= 1'b1;
                    result_probe <= job_probe;
                    step <= S_IDLE;
                end

                default: step <= S_IDLE;
            endcase
        end
    end

    // The low bits of these function variables drop out in the final shift
    /* verilator lint_off UNUSEDSIGNAL */
    function [15:0] interpolation(input [15:0] high, input [15:0] low, input [3:0] fraction);
        reg signed [16:0] difference;
        reg signed [20:0] scaled;
        begin
            difference = {1'b0, high} - {1'b0, low};
            scaled = (fraction[0] ? {{4{difference[16]}}, difference} : 21'sd0) +
                     (fraction[1] ? {{3{difference[16]}}, difference, 1'b0} : 21'sd0) +
                     (fraction[2] ? {{2{difference[16]}}, difference, 2'b0} : 21'sd0) +
                     (fraction[3] ? {difference[16], difference, 3'b0} : 21'sd0);
            interpolation = scaled[19:4];
        end
    endfunction

    function [31:0] saturate_average(input [41:0] rounded_state);
        reg signed [33:0] whole;
        begin
            whole = rounded_state[41:8];
            if (whole > 34'sd2147483647)
                saturate_average = 32'h7FFFFFFF;
            else if (whole < -34'sd2147483648)
                saturate_average = 32'h80000000;
            else
                saturate_average = whole[31:0];
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
    // Check that step_run follows both holds
    always @(posedge clk) begin
        if (!rst && step_run != (!waiting && pausing == 2'd0)) begin
            $display("%t profile fit: step_run %b with waiting %b and pausing %0d", $time,
                     step_run, waiting, pausing);
            $stop;
        end
    end
`endif

    // Result words

    reg [31:0] publish_value;
    always @* begin
        case (publish_word)
            4'd0: publish_value = job_interval;
            4'd1: publish_value = {8'd0, 2'd0, job_count, 5'd0,
                                   job_mode_missing,
                                   job_select,
                                   job_fit_run && !job_fit_good,
                                   !job_complete,
                                   job_complete && !job_spectra,
                                   job_walls_missing,
                                   job_echo_bad,
                                   job_walls_good,
                                   job_valid && average_restart,
                                   !job_valid,
                                   job_valid};
            4'd2: publish_value = job_walls_good ? {job_distal, job_proximal} : 32'd0;
            4'd3: publish_value = job_walls_good ? {16'd0, work_c_data[15:0]} : 32'd0;
            4'd8: publish_value = flow_average;
            default: publish_value = job_fit_run && job_fit_good ? work_c_data[31:0] : 32'd0;
        endcase
    end

    wire collect_write = step == S_COLLECT_TAKE && !rst && step_run;

    reg [31:0] settings_mask;
    always @* begin
        case (reg_addr[3:0])
            4'h0: settings_mask = 32'h000007FF;
            4'h1: settings_mask = 32'h0000000F;
            4'h2: settings_mask = 32'h00003F3F;
            4'h3: settings_mask = 32'h0000003F;
            4'h4: settings_mask = 32'h0000001F;
            4'h5: settings_mask = 32'hFFFFFFFF;
            4'h6: settings_mask = 32'h0000003F;
            default: settings_mask = 32'h00000000;
        endcase
    end

    always @(posedge clk) begin
        if (settings_write)
            readback_ram[{2'b10, settings_probe, reg_addr[3:0]}] <= reg_wdata & settings_mask;
        else if (step == S_PUBLISH || collect_write)
            readback_ram[{1'b0, !result_bank[job_probe], job_probe, publish_word}] <= publish_value;
    end

    // Bits that are carried but never read
    wire unused_bits = &{1'b0, pulse_number[4:0], norm_or[0], est_flags[7], est_flags[5:3], est_flags[1], part_ll[35:34], angle_clamped[10],
                         norm_shift_t[5], average_step[41], gate_span[16], mode_load};

    // Register reads

    reg        read_latched;
    reg [2:0]  read_latched_probe;
    reg        read_latched_bank;
    reg        read_stage;
    reg        read_stage_late;
    reg        read_word0;
    reg        read_settings;
    reg        read_settings_late;
    reg        read_results;
    reg        read_results_late;
    reg [2:0]  read_probe;
    reg        read_result_present;
    reg [31:0] readback_early;
    reg [31:0] readback_value;
    reg        read_written;
    reg        read_written_late;
    reg [31:0] read_default;
    reg [31:0] read_default_late;
    reg [63:0] settings_written;

    wire results_hit = reg_addr[19:12] == 8'h21 && reg_addr[11:7] == 5'd0 && reg_addr[3:0] < 4'd9;
    wire [5:0] settings_slot = {settings_probe, reg_addr[2:0]};

    // The RAM is addressed in the strobe cycle, so take the bank state of the next cycle
    wire       read_capture = read_stage && read_results && read_word0;
    wire       latched_next = read_capture || read_latched;
    wire [2:0] latched_probe_next = read_capture ? read_probe : read_latched_probe;
    wire       latched_bank_next = read_capture ? result_bank[read_probe] : read_latched_bank;
    wire [2:0] address_probe = reg_addr[6:4];
    wire       publish_flip = step == S_DONE && step_run && job_probe == address_probe;
    wire       block_bank = reg_addr[3:0] != 4'd0 && latched_next && latched_probe_next == address_probe ?
                            latched_bank_next : result_bank[address_probe] ^ publish_flip;
    wire [8:0] readback_address = settings_hit ? {2'b10, settings_probe, reg_addr[3:0]} :
                                  {1'b0, block_bank && !rst, address_probe, reg_addr[3:0]};

    always @(posedge clk) begin
        readback_early <= readback_ram[readback_address];
        readback_value <= readback_early;
    end

    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            read_stage <= 1'b0;
            read_stage_late <= 1'b0;
            read_latched <= 1'b0;
            read_latched_probe <= 3'd0;
            read_latched_bank <= 1'b0;
            settings_written <= 64'd0;
        end else begin
            // note which settings hold a host value rather than the default
            if (settings_write && reg_addr[3:0] < 4'd7)
                settings_written[settings_slot] <= 1'b1;

            // decode the access
            read_stage <= reg_stb;
            read_settings <= settings_hit && !reg_we;
            read_results <= results_hit && !reg_we;
            read_word0 <= reg_addr[3:0] == 4'd0;
            read_probe <= reg_addr[6:4];
            read_written <= reg_addr[3:0] < 4'd7 && settings_written[settings_slot];
            case (reg_addr[3:0])
                4'h0: read_default <= 32'd960;
                4'h1: read_default <= 32'd3;
                4'h2: read_default <= 32'h00003F00;
                4'h3: read_default <= 32'd8;
                4'h4: read_default <= 32'd16;
                4'h5: read_default <= 32'd1;
                4'h6: read_default <= 32'd6;
                default: read_default <= 32'd0;
            endcase

            // a read of word 0 fixes the bank for the rest of the block
            read_stage_late <= read_stage;
            read_settings_late <= read_settings;
            read_written_late <= read_written;
            read_default_late <= read_default;
            read_results_late <= read_results;
            read_result_present <= result_present[read_probe];
            if (read_capture) begin
                read_latched <= 1'b1;
                read_latched_probe <= read_probe;
                read_latched_bank <= result_bank[read_probe];
            end

            reg_ack <= read_stage_late;
            reg_rdata <= read_settings_late ? (read_written_late ? readback_value : read_default_late) :
                         read_results_late && read_result_present ? readback_value : 32'd0;
        end
    end

endmodule
