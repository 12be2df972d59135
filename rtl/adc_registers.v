// ADC registers

module adc_registers (
    input  wire         clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         reg_stb,
    input  wire         reg_we,
    input  wire [19:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // serial control at 0x00180 to 0x001FF
    output wire         serial_stb,
    input  wire         serial_ack,
    input  wire [31:0]  serial_rdata,
    input  wire         check_clear,
    output wire [1:0]   check_failed,

    output wire [66:0]  left_control,
    output wire         left_restart,
    input  wire [127:0] left_status,
    input  wire [7:0]   left_frame_loss_increment,
    input  wire [7:0]   left_training_increment,
    input  wire         left_slip_event,
    input  wire [3:0]   left_phase_count,
    input  wire [1:0]   left_word_flags,
    input  wire [7:0]   left_lane_fault,
    input  wire         left_check_done,
    input  wire [11:0]  left_check_result,
    input  wire [23:0]  left_check_rotation,
    input  wire [7:0]   left_lane_mismatch,
    input  wire         left_check_skipped,

    output wire [66:0]  right_control,
    output wire         right_restart,
    input  wire [127:0] right_status,
    input  wire [7:0]   right_frame_loss_increment,
    input  wire [7:0]   right_training_increment,
    input  wire         right_slip_event,
    input  wire [3:0]   right_phase_count,
    input  wire [1:0]   right_word_flags,
    input  wire [7:0]   right_lane_fault,
    input  wire         right_check_done,
    input  wire [11:0]  right_check_result,
    input  wire [23:0]  right_check_rotation,
    input  wire [7:0]   right_lane_mismatch,
    input  wire         right_check_skipped
);

    localparam STATUS = 6'h00;
    localparam CONTROL = 6'h01;
    localparam SLIP_COUNT = 6'h02;
    localparam FRAME_LOSS_COUNT = 6'h03;
    localparam TRAINING_COUNT = 6'h04;
    localparam FRAME_ERROR_COUNT = 6'h05;
    localparam FILL = 6'h06;
    localparam DELAY = 6'h10;
    localparam CHECK_STATUS = 6'h20;
    localparam CHECK_ROTATION = 6'h21;
    localparam CHECK_COUNT = 6'h22;
    localparam CHECK_FAIL_COUNT = 6'h23;
    localparam CHECK_SKIP_COUNT = 6'h24;
    localparam LANE_ERRORS = 6'h28;
    localparam ENTRIES = 25;

    // Side inputs as arrays
    wire [127:0] status [0:1];
    wire [7:0]   loss_increment [0:1];
    wire [7:0]   training_increment [0:1];
    wire [1:0]   slip_event = {right_slip_event, left_slip_event};
    wire [3:0]   phase_count [0:1];
    wire [1:0]   frame_error_word = {right_word_flags[0] & ~right_word_flags[1],
                                     left_word_flags[0] & ~left_word_flags[1]};
    wire [66:0]  control [0:1];
    wire [1:0]   restart;
    wire [31:0]  side_rdata [0:1];
    wire [7:0]   lane_fault [0:1];
    wire [1:0]   check_done = {right_check_done, left_check_done};
    wire [11:0]  check_result [0:1];
    wire [23:0]  check_rotation [0:1];
    wire [7:0]   lane_mismatch [0:1];
    wire [1:0]   check_skipped = {right_check_skipped, left_check_skipped};

    assign lane_fault[0] = left_lane_fault;
    assign lane_fault[1] = right_lane_fault;
    assign check_result[0] = left_check_result;
    assign check_result[1] = right_check_result;
    assign check_rotation[0] = left_check_rotation;
    assign check_rotation[1] = right_check_rotation;
    assign lane_mismatch[0] = left_lane_mismatch;
    assign lane_mismatch[1] = right_lane_mismatch;

    assign status[0] = left_status;
    assign status[1] = right_status;
    assign loss_increment[0] = left_frame_loss_increment;
    assign loss_increment[1] = right_frame_loss_increment;
    assign training_increment[0] = left_training_increment;
    assign training_increment[1] = right_training_increment;
    assign phase_count[0] = left_phase_count;
    assign phase_count[1] = right_phase_count;
    assign left_control = control[0];
    assign right_control = control[1];
    assign left_restart = restart[0];
    assign right_restart = restart[1];

    wire       serial_range = (reg_addr[19:7] == 13'h0003);

    assign serial_stb = reg_stb && serial_range;

    // one select per register, in read order
    function [ENTRIES-1:0] entry_of;
        input [5:0] offset;
        begin
            entry_of = {ENTRIES{1'b0}};
            case (offset)
            STATUS:            entry_of[0] = 1'b1;
            CONTROL:           entry_of[1] = 1'b1;
            SLIP_COUNT:        entry_of[2] = 1'b1;
            FRAME_LOSS_COUNT:  entry_of[3] = 1'b1;
            TRAINING_COUNT:    entry_of[4] = 1'b1;
            FRAME_ERROR_COUNT: entry_of[5] = 1'b1;
            FILL:              entry_of[6] = 1'b1;
            CHECK_STATUS:      entry_of[7] = 1'b1;
            CHECK_ROTATION:    entry_of[8] = 1'b1;
            CHECK_COUNT:       entry_of[9] = 1'b1;
            CHECK_FAIL_COUNT:  entry_of[10] = 1'b1;
            CHECK_SKIP_COUNT:  entry_of[11] = 1'b1;
            default: begin
                if (offset >= LANE_ERRORS && offset < LANE_ERRORS + 6'd4)
                    entry_of[{3'b011, offset[1:0]}] = 1'b1;
                if (offset >= DELAY && offset < DELAY + 6'd9)
                    entry_of[{1'b1, offset[3:0]}] = 1'b1;
            end
            endcase
        end
    endfunction

    // Register every access beside the block and answer it one cycle
    // later, because the slice's address net crosses the die and the read
    // multiplexer behind it set clk_sample at grade 7.
    reg        access_stb, access_own;
    reg        access_we, access_in_range, access_side;
    reg [ENTRIES-1:0] pick;
    reg [10:0] access_wdata;
    wire       unused = &{1'b0, reg_wdata[31:11], access_wdata[7]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            access_stb <= 1'b0;
            access_own <= 1'b0;
        end else begin
            access_stb <= reg_stb && reg_addr[19:7] == 13'h0002;
            access_own <= reg_stb && !serial_range;
        end
    end

    always @(posedge clk) begin
        access_we       <= reg_we;
        access_in_range <= reg_addr[19:7] == 13'h0002;
        access_side     <= reg_addr[6];
        pick            <= entry_of(reg_addr[5:0]);
        access_wdata    <= reg_wdata[10:0];
    end

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : adc
            wire selected = access_stb && (access_side == side);
            wire write = selected && access_we;

            reg        retrain_toggle;
            reg [2:0]  target_offset;
            reg [6:0]  tap_target [0:8];
            reg        restart_pulse;
            reg [15:0] slip_count, loss_count, training_count;
            reg [31:0] frame_error_count;

            wire clear = write && pick[1] && access_wdata[10];
            integer lane;

            // Settings
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    retrain_toggle <= 1'b0;
                    target_offset <= 3'd3;
                    restart_pulse <= 1'b0;
                end else begin
                    restart_pulse <= write && pick[1] && access_wdata[9];
                    if (write && pick[1]) begin
                        target_offset <= access_wdata[2:0];
                        if (access_wdata[8])
                            retrain_toggle <= ~retrain_toggle;
                    end
                end
            end

            // Keep the tap targets through a reset of clk_sample, which
            // would otherwise undo the lane training. They are 0 from
            // configuration.
            integer first_lane;

            initial
                for (first_lane = 0; first_lane < 9; first_lane = first_lane + 1)
                    tap_target[first_lane] = 7'd0;

            always @(posedge clk) begin
                for (lane = 0; lane < 9; lane = lane + 1)
                    if (write && pick[16 + lane])
                        tap_target[lane] <= access_wdata[6:0];
            end

            assign control[side] = {tap_target[8], tap_target[7], tap_target[6], tap_target[5],
                                    tap_target[4], tap_target[3], tap_target[2], tap_target[1],
                                    tap_target[0], target_offset, retrain_toggle};
            assign restart[side] = restart_pulse;

            // Clear the counters through the flip-flops' synchronous reset
            // instead of a LUT in front of every bit. The reset of clk_sample
            // takes the same path, and an event in the clearing cycle is kept.
            wire       clear_counts = rst || clear;
            wire       clear_checks = rst || check_clear;
            wire       slip_in = slip_event[side] && !rst;
            wire [7:0] loss_in = rst ? 8'd0 : loss_increment[side];
            wire [7:0] training_in = rst ? 8'd0 : training_increment[side];
            wire       frame_error_in = frame_error_word[side] && !rst;

            always @(posedge clk) begin
                if (clear_counts) begin
                    slip_count <= {15'd0, slip_in};
                    loss_count <= {8'd0, loss_in};
                    training_count <= {8'd0, training_in};
                    frame_error_count <= {31'd0, frame_error_in};
                end else begin
                    slip_count <= slip_count + {15'd0, slip_event[side]};
                    loss_count <= loss_count + {8'd0, loss_increment[side]};
                    training_count <= training_count + {8'd0, training_increment[side]};
                    frame_error_count <= frame_error_count + {31'd0, frame_error_word[side]};
                end
            end

            // Lane check results, a result in the clearing cycle is kept
            reg [2:0]  outcome;
            reg [7:0]  failed_last;
            reg [23:0] rotation;
            reg [31:0] check_count;
            reg [15:0] fail_count, skip_count;
            reg [15:0] lane_errors [0:7];
            reg        failed_strobe;

            integer rotation_lane;

            wire result_void = check_result[side][8];
            wire result_fail = !result_void && check_result[side][7:0] != 8'd0;
            wire checked = check_done[side] && !result_void && !rst;
            wire check_failed_now = check_done[side] && result_fail;
            wire check_skipped_now = (check_skipped[side] || (check_done[side] && result_void)) && !rst;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    outcome <= 3'd0;
                    failed_last <= 8'd0;
                    rotation <= 24'd0;
                    failed_strobe <= 1'b0;
                end else begin
                    failed_strobe <= check_failed_now;
                    if (check_skipped[side])
                        outcome <= 3'd3;
                    else if (check_done[side])
                        outcome <= result_void ? 3'd4 : result_fail ? 3'd2 : 3'd1;
                    else if (check_clear)
                        outcome <= 3'd0;
                    if (checked)
                        failed_last <= check_result[side][7:0];
                    else if (check_clear)
                        failed_last <= 8'd0;
                    for (rotation_lane = 0; rotation_lane < 8; rotation_lane = rotation_lane + 1) begin
                        if (check_failed_now && check_result[side][rotation_lane])
                            rotation[3*rotation_lane +: 3] <= check_rotation[side][3*rotation_lane +: 3];
                        else if (check_clear)
                            rotation[3*rotation_lane +: 3] <= 3'd0;
                    end
                end
            end

            always @(posedge clk) begin
                if (clear_checks) begin
                    check_count <= {31'd0, checked};
                    fail_count <= {15'd0, check_failed_now && !rst};
                    skip_count <= {15'd0, check_skipped_now};
                end else begin
                    check_count <= check_count + {31'd0, checked};
                    fail_count <= fail_count + {15'd0, check_failed_now};
                    skip_count <= skip_count + {15'd0, check_skipped_now};
                end
            end

            // count mismatched words, holding at 65,535 on the carry out
            genvar error_lane;
            for (error_lane = 0; error_lane < 8; error_lane = error_lane + 1) begin : errors
                wire [16:0] incremented = {1'b0, lane_errors[error_lane]} + 17'd1;

                always @(posedge clk) begin
                    if (clear_checks)
                        lane_errors[error_lane] <= {15'd0, lane_mismatch[side][error_lane] && !rst};
                    else if (lane_mismatch[side][error_lane] && !incremented[16])
                        lane_errors[error_lane] <= incremented[15:0];
                end
            end

            assign check_failed[side] = failed_strobe;

            // Read data, an OR of the selected register
            wire [127:0] s = status[side];
            wire [32*ENTRIES-1:0] entry;
            wire         unused_status = &{1'b0, s[127:119], s[23:8]};
            reg  [31:0]  read_value;
            integer      k;

            assign entry[32*0 +: 32] = {13'd0, s[118:116], phase_count[side], 1'b0, s[7:5], 1'b0, s[4:2],
                                        1'b0, s[96], s[1], s[0]};
            assign entry[32*1 +: 32] = {29'd0, target_offset};
            assign entry[32*2 +: 32] = {16'd0, slip_count};
            assign entry[32*3 +: 32] = {16'd0, loss_count};
            assign entry[32*4 +: 32] = {16'd0, training_count};
            assign entry[32*5 +: 32] = frame_error_count;
            assign entry[32*6 +: 32] = {9'd0, s[115:109], 1'b0, s[108:102], 3'd0, s[101:97]};
            assign entry[32*7 +: 32] = {13'd0, outcome, failed_last, lane_fault[side]};
            assign entry[32*8 +: 32] = {8'd0, rotation};
            assign entry[32*9 +: 32] = check_count;
            assign entry[32*10 +: 32] = {16'd0, fail_count};
            assign entry[32*11 +: 32] = {16'd0, skip_count};

            genvar pair, delay_entry;
            for (pair = 0; pair < 4; pair = pair + 1) begin : error_read
                assign entry[32*(12 + pair) +: 32] = {lane_errors[2*pair+1], lane_errors[2*pair]};
            end
            for (delay_entry = 0; delay_entry < 9; delay_entry = delay_entry + 1) begin : delay_read
                assign entry[32*(16 + delay_entry) +: 32] = {15'd0, s[24 + delay_entry], 1'b0,
                                                             s[33 + 7*delay_entry +: 7], 1'b0,
                                                             tap_target[delay_entry]};
            end

            always @(*) begin
                read_value = 32'd0;
                for (k = 0; k < ENTRIES; k = k + 1)
                    read_value = read_value | (entry[32*k +: 32] & {32{pick[k]}});
            end

            assign side_rdata[side] = read_value;
        end
    endgenerate

    // Answer own strobes in the second cycle, the serial control its own range
    reg        own_ack;
    reg [31:0] own_rdata;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            own_ack <= 1'b0;
            own_rdata <= 32'd0;
        end else begin
            own_ack <= access_own;
            if (access_own)
                own_rdata <= access_in_range ? side_rdata[access_side] : 32'd0;
        end
    end

    assign reg_ack = own_ack || serial_ack;
    assign reg_rdata = serial_ack ? serial_rdata : own_rdata;

endmodule
