// Audio direction split

module audio_split (
    input  wire        clk,
    input  wire        rst,

    input  wire        notch_valid,
    input  wire [8:0]  notch_slot,
    input  wire [15:0] notch_i,
    input  wire [15:0] notch_q,

    input  wire [47:0] gates,
    input  wire [3:0]  shift,

    output reg         next_write,
    output reg  [2:0]  next_probe,
    output reg  [15:0] next_forward,
    output reg  [15:0] next_reverse
);

    // take the record of each probe's audio gate
    reg [7:0]  pending;
    reg [31:0] held [0:7];

    wire [2:0] record_probe = notch_slot[8:6];
    reg  [5:0] record_gate;
    integer g;
    always @(*) begin
        record_gate = 6'd0;
        for (g = 0; g < 8; g = g + 1)
            if (record_probe == g[2:0])
                record_gate = gates[6 * g +: 6];
    end
    wire       record_taken = notch_valid && notch_slot[5:0] == record_gate;

    always @(posedge clk) begin
        if (record_taken)
            held[record_probe] <= {notch_i, notch_q};
    end

    // filter history, {i, q} by probe and position
    reg [31:0] history [0:1023];
    reg [31:0] history_read;
    reg [31:0] history_q;
    reg        history_write;
    reg [9:0]  write_address;
    reg [31:0] write_word;
    reg [9:0]  read_address;

    always @(posedge clk) begin
        if (history_write)
            history[write_address] <= write_word;
        history_read <= history[read_address];
        history_q    <= history_read;
    end

    // magnitude of the coefficient c(n) for n = 2 j - 63, negative for j < 32
    function [16:0] coefficient_magnitude;
        input [5:0] j;
        reg [4:0] index;
        reg [16:0] magnitude;
        begin
            index = j[5] ? {j[4:0]} : 5'd31 - j[4:0];
            case (index)
                5'd0:  magnitude = 17'd83358;
                5'd1:  magnitude = 17'd27560;
                5'd2:  magnitude = 17'd16268;
                5'd3:  magnitude = 17'd11338;
                5'd4:  magnitude = 17'd8533;
                5'd5:  magnitude = 17'd6699;
                5'd6:  magnitude = 17'd5393;
                5'd7:  magnitude = 17'd4409;
                5'd8:  magnitude = 17'd3637;
                5'd9:  magnitude = 17'd3014;
                5'd10: magnitude = 17'd2503;
                5'd11: magnitude = 17'd2078;
                5'd12: magnitude = 17'd1721;
                5'd13: magnitude = 17'd1419;
                5'd14: magnitude = 17'd1164;
                5'd15: magnitude = 17'd949;
                5'd16: magnitude = 17'd767;
                5'd17: magnitude = 17'd615;
                5'd18: magnitude = 17'd488;
                5'd19: magnitude = 17'd382;
                5'd20: magnitude = 17'd296;
                5'd21: magnitude = 17'd225;
                5'd22: magnitude = 17'd168;
                5'd23: magnitude = 17'd122;
                5'd24: magnitude = 17'd87;
                5'd25: magnitude = 17'd59;
                5'd26: magnitude = 17'd38;
                5'd27: magnitude = 17'd23;
                5'd28: magnitude = 17'd12;
                5'd29: magnitude = 17'd5;
                5'd30: magnitude = 17'd1;
                default: magnitude = 17'd0;
            endcase
            coefficient_magnitude = magnitude;
        end
    endfunction

    // sequencer
    localparam CLEAR = 2'd0;
    localparam IDLE  = 2'd1;
    localparam TAPS  = 2'd2;
    localparam DRAIN = 2'd3;

    reg [1:0]  state;
    reg [2:0]  probe;
    reg [6:0]  newest [0:7];
    reg [6:0]  position;
    reg [6:0]  tap;
    reg [9:0]  clear_address;
    reg        output_done;

    // pick the lowest waiting probe
    reg [2:0] next_pending;
    integer p, k;
    always @(*) begin
        next_pending = 3'd0;
        for (p = 7; p >= 0; p = p - 1)
            if (pending[p])
                next_pending = p[2:0];
    end

    wire [6:0] next_position = newest[next_pending] + 7'd1;

    // The history is cleared after a reset, because the filter of the model
    // starts from zeros and block RAM keeps its contents through a reset.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending       <= 8'd0;
            state         <= CLEAR;
            probe         <= 3'd0;
            position      <= 7'd0;
            tap           <= 7'd0;
            clear_address <= 10'd0;
            history_write <= 1'b0;
            write_address <= 10'd0;
            read_address  <= 10'd0;
            for (k = 0; k < 8; k = k + 1)
                newest[k] <= 7'd0;
        end else begin
            history_write <= 1'b0;

            case (state)
                CLEAR: begin
                    history_write <= 1'b1;
                    write_address <= clear_address;
                    clear_address <= clear_address + 10'd1;
                    if (clear_address == 10'd1023)
                        state <= IDLE;
                end

                // store the new sample, then run the taps
                IDLE: begin
                    if (pending != 8'd0) begin
                        probe                  <= next_pending;
                        position               <= next_position;
                        history_write          <= 1'b1;
                        write_address          <= {next_pending, next_position};
                        newest[next_pending]   <= next_position;
                        pending[next_pending]  <= 1'b0;
                        tap                    <= 7'd0;
                        state                  <= TAPS;
                    end
                end

                // 64 even delays for Q, then delay 63 for I
                TAPS: begin
                    read_address <= (tap == 7'd64) ? {probe, position - 7'd63}
                                                   : {probe, position - {tap[5:0], 1'b0}};
                    tap <= tap + 7'd1;
                    if (tap == 7'd64)
                        state <= DRAIN;
                end

                default: begin
                    if (output_done)
                        state <= IDLE;
                end
            endcase

            if (record_taken)
                pending[record_probe] <= 1'b1;
        end
    end

    // Load the word to store outside the reset block, because yosys merges a
    // memory read into an asynchronously reset register badly.
    always @(posedge clk)
        write_word <= (state == CLEAR) ? 32'd0 : held[next_pending];

    // tap pipeline: address, RAM, RAM register, operands, product, sum,
    // then the outputs: sums, shift, saturation
    reg        valid1, valid2, valid3, valid4, valid5;
    reg [6:0]  tag1, tag2, tag3;
    reg        first4, first5;
    reg        end4, end5, end6, end7;
    reg [2:0]  probe1, probe2, probe3, probe4, probe5, probe6, probe7;
    reg [16:0] magnitude3;
    reg        positive3;
    reg signed [17:0] coefficient4;
    reg signed [15:0] sample4;
    reg signed [33:0] product5;
    reg signed [39:0] sum;
    reg signed [15:0] delayed_i;
    reg signed [40:0] centre5;
    reg signed [40:0] forward6, reverse6;
    reg signed [40:0] forward7, reverse7;

    // Register the shift setting and its rounding term beside the outputs.
    // The setting changes only at an interval start, long before the first
    // record of the interval arrives.
    reg [4:0]  down;
    reg signed [40:0] rounding;

    always @(posedge clk) begin
        down     <= 5'd18 - {1'b0, shift};
        rounding <= 41'sd1 <<< (5'd17 - {1'b0, shift});
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            end4   <= 1'b0;
            end5   <= 1'b0;
            end6   <= 1'b0;
            end7   <= 1'b0;
        end else begin
            valid1 <= (state == TAPS);
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3 && !tag3[6];
            end4   <= valid3 && tag3[6];
            valid5 <= valid4;
            end5   <= end4;
            end6   <= end5;
            end7   <= end6;
        end
    end

    wire signed [40:0] sum5 = {sum[39], sum};

    always @(posedge clk) begin
        tag1   <= tap;
        tag2   <= tag1;
        tag3   <= tag2;
        probe1 <= probe;
        probe2 <= probe1;
        probe3 <= probe2;
        probe4 <= probe3;
        probe5 <= probe4;
        probe6 <= probe5;
        probe7 <= probe6;

        magnitude3   <= coefficient_magnitude(tag2[5:0]);
        positive3    <= tag2[5];
        coefficient4 <= positive3 ? $signed({1'b0, magnitude3}) : -$signed({1'b0, magnitude3});
        sample4      <= history_q[15:0];
        first4       <= (tag3 == 7'd0);
        if (valid3 && tag3[6])
            delayed_i <= history_q[31:16];

        product5 <= coefficient4 * sample4;
        first5   <= first4;

        if (valid5)
            sum <= (first5 ? 40'sd0 : sum) + {{6{product5[33]}}, product5};

        // full-width results, then shift and saturate
        centre5  <= $signed({{8{delayed_i[15]}}, delayed_i, 17'd0}) + rounding;
        forward6 <= centre5 - sum5;
        reverse6 <= centre5 + sum5;
        forward7 <= forward6 >>> down;
        reverse7 <= reverse6 >>> down;
    end

    function [15:0] saturate;
        input signed [40:0] value;
        begin
            if (value > 41'sd32767)
                saturate = 16'h7FFF;
            else if (value < -41'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            next_write   <= 1'b0;
            next_probe   <= 3'd0;
            next_forward <= 16'd0;
            next_reverse <= 16'd0;
            output_done  <= 1'b0;
        end else begin
            next_write  <= end7;
            output_done <= end7;
            if (end7) begin
                next_probe   <= probe7;
                next_forward <= saturate(forward7);
                next_reverse <= saturate(reverse7);
            end
        end
    end

endmodule
