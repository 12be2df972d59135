// ADC lane check

module adc_lane_check (
    input  wire        clk,
    input  wire        rst,

    // probe words of the FIFO output register
    input  wire [63:0] sample_word,
    input  wire        sample_started,
    input  wire        frame_error,

    input  wire [13:0] check_pattern,
    input  wire        check_compare,
    input  wire        check_decide,
    input  wire        check_continuous,
    input  wire        check_unchecked,
    input  wire        check_clear,

    output reg  [7:0]  lane_fault,
    output reg  [11:0] check_result,
    output reg         check_done,
    output reg  [23:0] check_rotation,
    output reg  [7:0]  lane_mismatch,
    output wire [3:0]  channel_flag
);

    function [6:0] rotate_right;
        input [6:0] word;
        input [2:0] amount;
        begin
            rotate_right = (word >> amount) | (word << (3'd7 - amount));
        end
    endfunction

    // compare every lane with its half of the pattern
    reg  [7:0] differs;
    reg  [6:0] received [0:7];
    reg  [6:0] expected [0:7];
    integer lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            received[lane] = lane[0] ? sample_word[16*(lane/2) +: 7] : sample_word[16*(lane/2) + 7 +: 7];
            expected[lane] = lane[0] ? check_pattern[6:0] : check_pattern[13:7];
            differs[lane] = received[lane] != expected[lane];
        end
    end

    wire word_bad  = !sample_started || sample_word[15] || frame_error;
    wire comparing = check_compare || (check_continuous && sample_started && !sample_word[15]);

    // collect the lanes that failed and their first wrong word
    reg  [7:0] failed;
    reg        void_seen;
    reg  [6:0] first_word [0:7];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            failed <= 8'd0;
            void_seen <= 1'b0;
            lane_mismatch <= 8'd0;
        end else begin
            lane_mismatch <= comparing ? differs : 8'd0;
            if (check_decide) begin
                failed <= 8'd0;
                void_seen <= 1'b0;
            end else if (check_compare) begin
                failed <= failed | differs;
                void_seen <= void_seen || word_bad;
            end
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            if (check_compare && differs[lane] && !failed[lane])
                first_word[lane] <= received[lane];
    end

    // find the rotation of each failed lane, 7 when none matches
    reg [2:0] rotation [0:7];
    integer step;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            rotation[lane] = 3'd7;
            for (step = 6; step >= 1; step = step - 1)
                if (first_word[lane] == rotate_right(expected[lane], step[2:0]))
                    rotation[lane] = step[2:0];
        end
    end

    // apply the result
    // A clear in the cycle of check_done is held off, because the register
    // block takes the result in that cycle and keeps it over the clear.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lane_fault <= 8'd0;
            check_result <= 12'd0;
            check_done <= 1'b0;
            check_rotation <= 24'd0;
        end else begin
            check_done <= check_decide;
            if (check_decide) begin
                check_result <= {3'd0, void_seen, void_seen ? 8'd0 : failed};
                for (lane = 0; lane < 8; lane = lane + 1)
                    check_rotation[3*lane +: 3] <= failed[lane] ? rotation[lane] : 3'd0;
                if (!void_seen)
                    lane_fault <= failed;
            end else if (check_clear && !check_done) begin
                lane_fault <= 8'd0;
            end
        end
    end

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : flags
            assign channel_flag[channel] = lane_fault[2*channel] || lane_fault[2*channel+1] ||
                                           check_continuous || check_unchecked;
        end
    endgenerate

endmodule
