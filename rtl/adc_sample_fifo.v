// ADC sample FIFO and slip monitor

module adc_sample_fifo (
    input  wire        write_clk,
    input  wire        write_rst,
    input  wire        write_valid,
    input  wire [56:0] write_data,
    input  wire        write_marker,
    input  wire        write_slip,

    input  wire        read_clk,
    input  wire        read_rst,
    input  wire        rst_sample,
    input  wire        restart_request,
    input  wire [3:0]  channel_flag,
    output reg  [63:0] sample_word,
    output reg         word_frame_error,
    output reg         started,
    output reg  [3:0]  phase_count,
    output reg         slip_event,
    output reg  [2:0]  slip_cause,
    output wire [4:0]  level,
    output wire [6:0]  fill_sum,
    output wire [6:0]  fill_reference
);

    localparam START_LEVEL = 5'd10;
    localparam NEAR_FULL_LEVEL = 5'd14;
    localparam SLIP_THRESHOLD = 8'sd3;

    localparam CAUSE_ALIGNMENT = 3'd1;
    localparam CAUSE_FILL = 3'd2;
    localparam CAUSE_LEVEL = 3'd3;
    localparam CAUSE_REQUEST = 3'd4;
    localparam CAUSE_RESET = 3'd5;

    function [4:0] gray_to_bin(input [4:0] gray);
        integer i;
        begin
            gray_to_bin[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
        end
    endfunction

    reg [56:0] storage [0:15];

    // Write side
    reg  [4:0] write_bin, write_gray;
    wire       flush_request_sync;
    wire [4:0] write_bin_next = write_bin + 5'd1;
    reg        flush_request;
    wire       slip_level;
    reg        writing;

    // Start writing on a marked slot after every flush
    wire write_enable = write_valid && !flush_request_sync && (writing || write_marker);

    always @(posedge write_clk) begin
        if (write_enable)
            storage[write_bin[3:0]] <= write_data;
    end

    always @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            write_bin <= 5'd0;
            write_gray <= 5'd0;
            writing <= 1'b0;
        end else if (flush_request_sync) begin
            write_bin <= 5'd0;
            write_gray <= 5'd0;
            writing <= 1'b0;
        end else if (write_enable) begin
            write_bin <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
            writing <= 1'b1;
        end
    end

    // The request resets high, so the write side holds its pointer until the
    // read side has finished its own reset and released the flush.
    sync_bits #(.RESET_VALUE(1'b1)) sync_flush_request (
        .clk(write_clk), .rst(write_rst), .d(flush_request), .q(flush_request_sync)
    );

    // Hold the flush for 16 write cycles before acknowledging it. A slot cut
    // across a bit-clock dropout of a multiple of seven bits shows a good
    // frame word, and it leaves the aligner within 16 cycles of the clock
    // coming back, so it is dropped here rather than written after a restart.
    reg [4:0] flush_count;
    reg       flush_acknowledge;

    always @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            flush_count <= 5'd0;
            flush_acknowledge <= 1'b0;
        end else begin
            flush_acknowledge <= flush_request_sync && flush_count[4];
            if (!flush_request_sync)
                flush_count <= 5'd0;
            else if (!flush_count[4])
                flush_count <= flush_count + 5'd1;
        end
    end

    toggle_send send_slip (
        .clk(write_clk), .rst(write_rst), .event_in(write_slip), .level(slip_level)
    );

    // Read side synchronizers
    wire [4:0] write_gray_sync;
    wire       flush_acknowledge_sync;
    wire       write_slip_event;

    sync_bits #(.WIDTH(5)) sync_write_pointer (
        .clk(read_clk), .rst(read_rst), .d(write_gray), .q(write_gray_sync)
    );

    sync_bits sync_flush_acknowledge (
        .clk(read_clk), .rst(read_rst), .d(flush_acknowledge), .q(flush_acknowledge_sync)
    );

    toggle_receive receive_slip (
        .clk(read_clk), .rst(read_rst), .level_in(slip_level), .event_out(write_slip_event)
    );

    // Fill level and its sum over the four read phases
    reg  [4:0] read_bin;
    wire [4:0] level_now = gray_to_bin(write_gray_sync) - read_bin;
    reg  [4:0] level_0, level_1, level_2, level_3;
    reg  [6:0] sum;

    always @(posedge read_clk) begin
        level_0 <= level_now;
        level_1 <= level_0;
        level_2 <= level_1;
        level_3 <= level_2;
        sum <= {2'b00, level_0} + {2'b00, level_1} + {2'b00, level_2} + {2'b00, level_3};
    end

    assign level = level_0;
    assign fill_sum = sum;

    // Read state
    localparam FLUSH = 2'd0, RELEASE = 2'd1, FILL = 2'd2, RUN = 2'd3;
    reg [1:0] state;

    reg        armed;
    reg [4:0]  run_cycles;
    reg [6:0]  reference;
    reg [11:0] window_count;
    reg [6:0]  window_min, window_max;

    wire signed [7:0] deviation = $signed({1'b0, sum}) - $signed({1'b0, reference});
    wire fill_slip = armed && (deviation >= SLIP_THRESHOLD || deviation <= -SLIP_THRESHOLD);
    wire level_slip = (level_now == 5'd0) || (level_now >= NEAR_FULL_LEVEL);

    // Compare the start window with the first written window
    // Every four cycles of steady writing raise the sum by 16, so a slot lost
    // between the first write and the start shows here, where it would
    // otherwise only delay the start and read the earlier slots late.
    reg        sum_written, first_taken;
    reg [6:0]  first_sum;
    reg [3:0]  window_gap;

    wire signed [7:0] growth = $signed({1'b0, sum}) - $signed({1'b0, first_sum}) -
                               $signed({2'b00, window_gap, 2'b00});
    wire start_slip = (state == RUN) && !armed && (run_cycles == 5'd1) &&
                      (!first_taken || window_gap == 4'd15 || growth >= 8'sd2 || growth <= -8'sd2);

    wire run_slip = write_slip_event || restart_request || fill_slip || level_slip || start_slip;
    wire fill_restart = write_slip_event || restart_request;
    wire start_now = (state == FILL) && !fill_restart && (level_now >= START_LEVEL);
    wire read_now = (state == RUN) && !run_slip;
    wire flush_now = ((state == RUN) && run_slip) || ((state == FILL) && fill_restart);

    assign fill_reference = reference;

    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            state <= FLUSH;
            flush_request <= 1'b1;
            read_bin <= 5'd0;
        end else begin
            case (state)
            FLUSH:
                if (flush_acknowledge_sync) begin
                    flush_request <= 1'b0;
                    state <= RELEASE;
                end
            RELEASE:
                if (!flush_acknowledge_sync)
                    state <= FILL;
            FILL:
                if (flush_now) begin
                    flush_request <= 1'b1;
                    state <= FLUSH;
                end else if (start_now) begin
                    state <= RUN;
                end
            default:
                if (flush_now) begin
                    flush_request <= 1'b1;
                    read_bin <= 5'd0;
                    state <= FLUSH;
                end else begin
                    read_bin <= read_bin + 5'd1;
                end
            endcase
        end
    end

    // Take the first window whose oldest level was written
    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            sum_written <= 1'b0;
            first_taken <= 1'b0;
            first_sum <= 7'd0;
            window_gap <= 4'd0;
        end else begin
            sum_written <= level_3 != 5'd0;
            if (level_1 == 5'd0) begin
                first_taken <= 1'b0;
            end else if (state != RUN && !first_taken && sum_written) begin
                first_taken <= 1'b1;
                first_sum <= sum;
                window_gap <= 4'd1;
            end else if (first_taken && window_gap != 4'd15) begin
                window_gap <= window_gap + 4'd1;
            end
        end
    end

    // Reference and drift tracking
    wire [6:0] next_min = (sum < window_min) ? sum : window_min;
    wire [6:0] next_max = (sum > window_max) ? sum : window_max;

    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            armed <= 1'b0;
            run_cycles <= 5'd0;
            reference <= 7'd0;
            window_count <= 12'd0;
            window_min <= 7'd0;
            window_max <= 7'd0;
        end else if (state != RUN || flush_now) begin
            armed <= 1'b0;
            run_cycles <= 5'd0;
        end else if (!armed) begin
            run_cycles <= run_cycles + 5'd1;

            // Take the reference from the levels up to the start
            // The four fill levels ending in the start cycle give the sum that
            // the same write pattern must show once a slot is read every cycle,
            // so a slot lost at any time after the start is a slip.
            if (run_cycles == 5'd1)
                reference <= sum + 7'd10;

            // Arm on the first sum of levels taken while reading
            if (run_cycles == 5'd5) begin
                armed <= 1'b1;
                window_count <= 12'd0;
                window_min <= sum;
                window_max <= sum;
            end
        end else if (window_count == 12'd4095) begin
            if (next_min > reference)
                reference <= reference + 7'd1;
            else if (next_max < reference)
                reference <= reference - 7'd1;
            window_count <= 12'd0;
            window_min <= sum;
            window_max <= sum;
        end else begin
            window_count <= window_count + 12'd1;
            window_min <= next_min;
            window_max <= next_max;
        end
    end

    // Probe words
    reg        first_pending;
    wire [56:0] read_data = storage[read_bin[3:0]];
    wire       frame_error = read_data[56];

    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            started <= 1'b0;
            first_pending <= 1'b0;
            sample_word <= {4{16'h8000}};
            word_frame_error <= 1'b0;
        end else begin
            started <= read_now;
            word_frame_error <= read_now && frame_error;
            if (start_now)
                first_pending <= 1'b1;
            else if (read_now)
                first_pending <= 1'b0;
            if (read_now)
                sample_word <= {first_pending, frame_error || channel_flag[3], read_data[55:42],
                                first_pending, frame_error || channel_flag[2], read_data[41:28],
                                first_pending, frame_error || channel_flag[1], read_data[27:14],
                                first_pending, frame_error || channel_flag[0], read_data[13:0]};
            else
                sample_word <= {4{16'h8000}};
        end
    end

    // Sample-phase count, kept through a reset of the ADC side
    reg has_started;

    always @(posedge read_clk or posedge rst_sample) begin
        if (rst_sample) begin
            has_started <= 1'b0;
            phase_count <= 4'd0;
            slip_event <= 1'b0;
            slip_cause <= 3'd0;
        end else begin
            slip_event <= start_now && has_started;
            if (start_now) begin
                has_started <= 1'b1;
                if (has_started)
                    phase_count <= phase_count + 4'd1;
            end
            if (read_rst)
                slip_cause <= CAUSE_RESET;
            else if (flush_now)
                slip_cause <= write_slip_event ? CAUSE_ALIGNMENT :
                              restart_request  ? CAUSE_REQUEST :
                              fill_slip || start_slip ? CAUSE_FILL : CAUSE_LEVEL;
        end
    end

endmodule
