// Audio stamped interpolation

module audio_interpolator (
    input  wire         clk,
    input  wire         rst,

    input  wire         fire,
    input  wire [15:0]  sample_count,
    input  wire [31:0]  pulse_number,
    input  wire [15:0]  pulse_interval,

    // newest filter output of a probe
    input  wire         next_write,
    input  wire [2:0]   next_probe,
    input  wire [15:0]  next_forward,
    input  wire [15:0]  next_reverse,

    // request from the I2S master and the answer words, left then right per probe
    input  wire         request,
    output reg          answer,
    output reg  [255:0] answer_words,

    output reg          stamp_valid,
    output reg  [15:0]  stamp,
    output reg  [31:0]  stamp_pulse,
    output reg  [31:0]  request_count
);

    // channel c is probe c / 2, forward when c is even
    reg [15:0] next_word     [0:15];
    reg [15:0] last_word     [0:15];
    reg [15:0] previous_word [0:15];

    localparam IDLE   = 2'd0;
    localparam DIVIDE = 2'd1;
    localparam BLEND  = 2'd2;
    localparam FINISH = 2'd3;

    reg [1:0]  state;
    reg        shift_pending;
    reg        request_pending;
    reg [15:0] remainder;
    reg [15:0] fraction;
    reg [4:0]  step;
    reg [15:0] divisor;
    reg [4:0]  channel;

    // blend pipeline: operands, difference, product, rounding, sum
    reg        valid1, valid2, valid3, valid4;
    reg [3:0]  channel1, channel2, channel3, channel4;
    reg signed [15:0] last1;
    reg signed [16:0] difference2;
    reg signed [15:0] previous1, previous2, previous3, previous4;
    reg signed [33:0] product3;
    reg [15:0] rounded4;

    wire [16:0] remainder_next = {remainder, 1'b0} - {1'b0, divisor};

    wire shift_now = (fire || shift_pending) && state == IDLE;
    wire start_now = request_pending && !fire && !shift_pending && state == IDLE;

    integer c;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (c = 0; c < 16; c = c + 1) begin
                next_word[c]     <= 16'd0;
                last_word[c]     <= 16'd0;
                previous_word[c] <= 16'd0;
            end
        end else begin
            if (shift_now) begin
                for (c = 0; c < 16; c = c + 1) begin
                    previous_word[c] <= last_word[c];
                    last_word[c]     <= next_word[c];
                end
            end
            if (next_write) begin
                next_word[{next_probe, 1'b0}] <= next_forward;
                next_word[{next_probe, 1'b1}] <= next_reverse;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            shift_pending   <= 1'b0;
            request_pending <= 1'b0;
            remainder       <= 16'd0;
            fraction        <= 16'd0;
            step            <= 5'd0;
            divisor         <= 16'd0;
            channel         <= 5'd0;
            answer          <= 1'b0;
            stamp_valid     <= 1'b0;
            stamp           <= 16'd0;
            stamp_pulse     <= 32'd0;
            request_count   <= 32'd0;
        end else begin
            answer      <= 1'b0;
            stamp_valid <= 1'b0;

            if (request)
                request_pending <= 1'b1;

            // a fire during a blend waits until the blend is over
            if (fire && state != IDLE)
                shift_pending <= 1'b1;
            else if (shift_now)
                shift_pending <= 1'b0;

            case (state)
                IDLE: begin
                    if (start_now) begin
                        request_pending <= request;
                        stamp_valid     <= 1'b1;
                        stamp           <= sample_count;
                        stamp_pulse     <= pulse_number;
                        divisor         <= pulse_interval;
                        remainder       <= sample_count;
                        fraction        <= 16'd0;
                        step            <= 5'd0;
                        state           <= DIVIDE;
                    end
                end

                // one quotient bit per cycle, clamped when stamp >= PRI
                DIVIDE: begin
                    step <= step + 5'd1;
                    if (step == 5'd0 && remainder >= divisor) begin
                        fraction <= 16'hFFFF;
                        step     <= 5'd16;
                    end else if (step == 5'd16) begin
                        channel <= 5'd0;
                        state   <= BLEND;
                    end else if ({remainder, 1'b0} >= {1'b0, divisor}) begin
                        remainder <= remainder_next[15:0];
                        fraction  <= {fraction[14:0], 1'b1};
                    end else begin
                        remainder <= {remainder[14:0], 1'b0};
                        fraction  <= {fraction[14:0], 1'b0};
                    end
                end

                BLEND: begin
                    channel <= channel + 5'd1;
                    step    <= 5'd0;
                    if (channel == 5'd15)
                        state <= FINISH;
                end

                // let the last channel leave the pipeline
                default: begin
                    step <= step + 5'd1;
                    if (step == 5'd3) begin
                        answer        <= 1'b1;
                        request_count <= request_count + 32'd1;
                        state         <= IDLE;
                    end
                end
            endcase
        end
    end

    // Blend each channel: previous + round(d f / 65536). The rounding adds
    // bit 15 of the product to its upper half, which is the same as adding
    // 32,768 before the shift.
    wire unused_product = &{1'b0, product3[33:32], product3[14:0], remainder_next[16]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid1 <= (state == BLEND);
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    always @(posedge clk) begin
        channel1    <= channel[3:0];
        previous1   <= previous_word[channel[3:0]];
        last1       <= last_word[channel[3:0]];
        channel2    <= channel1;
        previous2   <= previous1;
        difference2 <= $signed({last1[15], last1}) - $signed({previous1[15], previous1});
        channel3    <= channel2;
        previous3   <= previous2;
        product3    <= difference2 * $signed({1'b0, fraction});
        channel4    <= channel3;
        previous4   <= previous3;
        rounded4    <= product3[31:16] + {15'd0, product3[15]};
        if (valid4)
            answer_words[channel4 * 16 +: 16] <= previous4 + rounded4;
    end

`ifndef SYNTHESIS
    // The answer words cross to clk_audio as a handshake word, so the last
    // channel must be written no later than the edge that raises the answer.
    always @(posedge clk) begin
        if (!rst && valid4 && state != BLEND && state != FINISH) begin
            $display("%t audio interpolator: channel %0d written after the answer", $time, channel4);
            $stop;
        end
    end
`endif

endmodule
