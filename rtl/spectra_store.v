// Spectra store

module spectra_store (
    input  wire        clk,
    input  wire        rst,

    input  wire        interval_start,

    input  wire        fft_valid,
    input  wire [6:0]  fft_bin,
    input  wire [8:0]  fft_slot,
    input  wire [31:0] fft_interval,
    input  wire [17:0] fft_re,
    input  wire [17:0] fft_im,

    input  wire        notch_valid,
    input  wire [8:0]  notch_slot,
    input  wire [15:0] notch_status,
    input  wire [31:0] notch_pulse,

    input  wire        overrun_valid,
    input  wire [2:0]  overrun_probe,
    input  wire [31:0] overrun_pulse,

    input  wire [63:0] settle_count,

    input  wire        track_valid,
    input  wire [2:0]  track_probe,
    input  wire [23:0] track_proximal,
    input  wire [23:0] track_distal,

    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        est_valid,
    output wire [8:0]  est_slot,
    output wire [31:0] est_interval,
    output wire [31:0] est_power,
    output wire [15:0] est_freq,
    output wire [7:0]  est_flags
);

    integer p;

    // hold the settings in shadow and staged copies
    reg [4:0]  shadow_shift [0:7];
    reg [2:0]  shadow_average [0:7];
    reg [17:0] shadow_threshold [0:7];
    reg [3:0]  shadow_width [0:7];
    reg [4:0]  staged_shift [0:7];
    reg [2:0]  staged_average [0:7];
    reg [17:0] staged_threshold [0:7];
    reg [3:0]  staged_width [0:7];

    wire       settings_access = reg_addr[19:11] == 9'd2 && reg_addr[7:4] == 4'h4;
    wire [2:0] settings_probe = reg_addr[10:8];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] write_word = reg_wdata;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            for (p = 0; p < 8; p = p + 1) begin
                shadow_shift[p] <= 5'd8;
                shadow_average[p] <= 3'd3;
                shadow_threshold[p] <= 18'd0;
                shadow_width[p] <= 4'd2;
                staged_shift[p] <= 5'd8;
                staged_average[p] <= 3'd3;
                staged_threshold[p] <= 18'd0;
                staged_width[p] <= 4'd2;
            end
        end else begin
            if (interval_start) begin
                for (p = 0; p < 8; p = p + 1) begin
                    staged_shift[p] <= shadow_shift[p];
                    staged_average[p] <= shadow_average[p];
                    staged_threshold[p] <= shadow_threshold[p];
                    staged_width[p] <= shadow_width[p];
                end
            end
            if (reg_stb && reg_we && settings_access) begin
                case (reg_addr[3:0])
                    4'h0: shadow_shift[settings_probe] <= write_word[4:0];
                    4'h1: shadow_average[settings_probe] <= write_word[2:0];
                    4'h2: shadow_threshold[settings_probe] <= write_word[17:0];
                    4'h3: shadow_width[settings_probe] <= write_word[3:0];
                    default: ;
                endcase
            end
        end
    end

    // follow the wall trackers
    reg [6:0] wall_proximal [0:7];
    reg [6:0] wall_distal [0:7];

    // Round the phase to the nearest bin. Only the top byte of each phase
    // matters, and bit 0 of the rounded byte drops out with the halving.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] proximal_phase = track_proximal;
    wire [23:0] distal_phase = track_distal;
    wire [7:0]  proximal_rounded = proximal_phase[23:16] + 8'd1;
    wire [7:0]  distal_rounded = distal_phase[23:16] + 8'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            for (p = 0; p < 8; p = p + 1) begin
                wall_proximal[p] <= 7'd0;
                wall_distal[p] <= 7'd0;
            end
        end else if (track_valid) begin
            wall_proximal[track_probe] <= proximal_rounded[7:1];
            wall_distal[track_probe] <= distal_rounded[7:1];
        end
    end

    // register the FFT stream
    reg        valid_0;
    reg [8:0]  slot_0;
    reg [6:0]  bin_0;
    reg [31:0] interval_0;
    reg signed [17:0] re_0, im_0;

    always @(posedge clk) begin
        valid_0 <= fft_valid && !rst;
        slot_0 <= fft_slot;
        bin_0 <= fft_bin;
        interval_0 <= fft_interval;
        re_0 <= fft_re;
        im_0 <= fft_im;
    end

    // follow the passes
    reg        pass_active, pass_tail;
    reg [31:0] pass_interval, header_interval;
    reg [1:0]  header_flags;
    reg [2:0]  current_probe;

    wire head_0 = valid_0 && slot_0 == 9'd0 && bin_0 == 7'd0;
    wire accept_0 = valid_0 && (pass_active || head_0);
    wire new_probe_0 = accept_0 && bin_0 == 7'd0 && (head_0 || slot_0[8:6] != current_probe);
    wire busy = pass_active || pass_tail;

    always @(posedge clk) begin
        if (rst) begin
            pass_active <= 1'b0;
            pass_tail <= 1'b0;
            header_interval <= 32'd0;
            header_flags <= 2'd0;
            current_probe <= 3'd0;
        end else begin
            if (head_0) begin
                pass_active <= 1'b1;
                pass_interval <= interval_0;
                if (pass_active) begin
                    header_interval <= pass_interval;
                    header_flags <= 2'd3;
                end
            end else if (accept_0 && slot_0 == 9'd511 && bin_0 == 7'd127) begin
                pass_active <= 1'b0;
                pass_tail <= 1'b1;
            end
            if (est_valid && est_slot == 9'd511) begin
                pass_tail <= 1'b0;
                header_interval <= est_interval;
                header_flags <= 2'd1;
            end
            if (new_probe_0)
                current_probe <= slot_0[8:6];
        end
    end

    // ask for the verdict of a new probe
    wire [4:0] verdict_flags;
    wire [3:0] verdict_generation;

    spectrum_validity validity (
        .clk(clk), .rst(rst),
        .notch_valid(notch_valid), .notch_slot(notch_slot),
        .notch_status(notch_status), .notch_pulse(notch_pulse),
        .overrun_valid(overrun_valid), .overrun_probe(overrun_probe),
        .overrun_pulse(overrun_pulse),
        .settle_count(settle_count),
        .query_probe(slot_0[8:6]), .query_interval(interval_0[7:0]),
        .query_flags(verdict_flags), .query_generation(verdict_generation));

    // Alternate between two contexts and carry the choice with each bin, so a
    // probe's last bins keep their context when the next probe opens one.
    reg        context_current;
    wire       select_0 = new_probe_0 ? !context_current : context_current;

    always @(posedge clk) begin
        if (rst)
            context_current <= 1'b0;
        else
            context_current <= select_0;
    end

    // carry the bin along the pipeline
    reg [10:1] valid_pipe;
    reg [9:1]  select_pipe;
    reg [8:0]  slot_pipe [1:10];
    reg [6:0]  bin_pipe [1:10];
    reg        new_probe_1;
    integer s;

    always @(posedge clk) begin
        if (rst) begin
            valid_pipe <= 10'd0;
            new_probe_1 <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[9:1], accept_0};
            new_probe_1 <= new_probe_0;
        end
        select_pipe <= {select_pipe[8:1], select_0};
        slot_pipe[1] <= slot_0;
        bin_pipe[1] <= bin_0;
        for (s = 2; s <= 10; s = s + 1) begin
            slot_pipe[s] <= slot_pipe[s-1];
            bin_pipe[s] <= bin_pipe[s-1];
        end
    end

    // open a context for each probe of a pass
    reg        context_valid [0:1];
    reg        context_load [0:1];
    reg [7:0]  context_flags [0:1];
    reg [3:0]  context_generation [0:1];
    reg [2:0]  context_probe [0:1];
    reg [31:0] context_interval [0:1];
    reg [4:0]  context_shift [0:1];
    reg [2:0]  context_average [0:1];
    reg [17:0] context_threshold [0:1];
    reg [3:0]  context_width [0:1];
    reg [6:0]  context_wall_proximal [0:1];
    reg [6:0]  context_wall_distal [0:1];

    reg [7:0]  average_restart;
    reg [3:0]  average_generation [0:7];
    reg [31:0] interval_1;

    wire [2:0] probe_1 = slot_pipe[1][8:6];
    wire       context_1 = select_pipe[1];
    wire       verdict_valid = verdict_flags[0];
    wire       restart = verdict_valid && (average_restart[probe_1] ||
                                           average_generation[probe_1] != verdict_generation);

    always @(posedge clk) begin
        interval_1 <= interval_0;
        if (new_probe_1) begin
            context_valid[context_1] <= verdict_valid;
            context_load[context_1] <= restart;
            context_flags[context_1] <= {2'b00, restart, verdict_flags};
            context_generation[context_1] <= verdict_generation;
            context_probe[context_1] <= probe_1;
            context_interval[context_1] <= interval_1;
            context_shift[context_1] <= staged_shift[probe_1];
            context_average[context_1] <= staged_average[probe_1];
            context_threshold[context_1] <= staged_threshold[probe_1];
            context_width[context_1] <= staged_width[probe_1];
            context_wall_proximal[context_1] <= wall_proximal[probe_1];
            context_wall_distal[context_1] <= wall_distal[probe_1];
        end
    end

    // square the bin
    reg [35:0] square_re_1, square_im_1, sum_2;
    reg [36:0] rounded_3;
    reg [4:0]  shift_3;
    reg [17:0] power_4, power_5, power_6, power_7;

    wire       context_2 = select_pipe[2];
    wire [4:0] shift_2 = context_shift[context_2];
    wire [36:0] shifted_4 = rounded_3 >> shift_3;

    always @(posedge clk) begin
        square_re_1 <= re_0 * re_0;
        square_im_1 <= im_0 * im_0;
        sum_2 <= square_re_1 + square_im_1;
        rounded_3 <= {1'b0, sum_2} + (shift_2 == 5'd0 ? 37'd0 : 37'd1 << (shift_2 - 5'd1));
        shift_3 <= shift_2;
        power_4 <= shifted_4[36:18] != 19'd0 ? 18'h3ffff : shifted_4[17:0];
        power_5 <= power_4;
        power_6 <= power_5;
        power_7 <= power_6;
    end

    // read the bank and form the rounded difference
    wire [17:0] old_7;
    reg  [19:0] host_addr;
    reg  signed [19:0] difference_8;
    reg  [17:0] old_8, power_8;
    reg  [2:0]  average_8;
    reg         load_8, write_8;

    wire        context_7 = select_pipe[7];
    wire [2:0]  average_7 = context_average[context_7];

    always @(posedge clk) begin
        difference_8 <= $signed({2'b00, power_7}) - $signed({2'b00, old_7}) +
            (average_7 == 3'd0 ? 20'sd0 : 20'sd1 <<< (average_7 - 3'd1));
        old_8 <= old_7;
        power_8 <= power_7;
        average_8 <= average_7;
        load_8 <= context_load[context_7];
        write_8 <= valid_pipe[7] && context_valid[context_7];
    end

    // average and write back
    reg  [17:0] averaged_9;
    reg         write_9;
    wire signed [19:0] step_8 = difference_8 >>> average_8;

    // The average lies between the old word and the new power, so it fits.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] updated_8 = {2'b00, old_8} + step_8;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        averaged_9 <= load_8 ? power_8 : updated_8[17:0];
        write_9 <= write_8;
    end

    spectra_bank bank (
        .clk(clk),
        .read_address(accept_0 ? {slot_0, bin_0} : host_addr[15:0]),
        .read_data(old_7),
        .write_enable(write_9 && valid_pipe[9]),
        .write_address({slot_pipe[9], bin_pipe[9]}),
        .write_data(averaged_9));

    // Restart the average of a probe when the bank takes the last bin of its
    // gate 63, so that a reset stops both or neither.
    wire context_9 = select_pipe[9];

    always @(posedge clk) begin
        if (rst) begin
            average_restart <= 8'hff;
        end else if (valid_pipe[9] && write_9 && bin_pipe[9] == 7'd127 &&
                     slot_pipe[9][5:0] == 6'd63) begin
            average_restart[context_probe[context_9]] <= 1'b0;
            average_generation[context_probe[context_9]] <= context_generation[context_9];
        end
    end

    // decide which bins the estimator includes
    function [6:0] distance(input [6:0] a, input [6:0] b);
        reg [6:0] forward, backward;
        begin
            forward = a - b;
            backward = b - a;
            distance = forward < backward ? forward : backward;
        end
    endfunction

    reg        include_10;
    reg [17:0] value_10;
    reg [7:0]  flags_10;
    reg [31:0] interval_10;

    always @(posedge clk) begin
        value_10 <= averaged_9;
        flags_10 <= context_flags[context_9];
        interval_10 <= context_interval[context_9];
        include_10 <= context_valid[context_9] &&
            averaged_9 >= context_threshold[context_9] &&
            distance(bin_pipe[9], context_wall_proximal[context_9]) >= {3'd0, context_width[context_9]} &&
            distance(bin_pipe[9], context_wall_distal[context_9]) >= {3'd0, context_width[context_9]};
    end

    estimator estimate (
        .clk(clk), .rst(rst),
        .in_valid(valid_pipe[10]), .in_slot(slot_pipe[10]), .in_bin(bin_pipe[10]),
        .in_value(value_10), .in_include(include_10), .in_flags(flags_10),
        .in_interval(interval_10),
        .est_valid(est_valid), .est_slot(est_slot), .est_interval(est_interval),
        .est_power(est_power), .est_freq(est_freq), .est_flags(est_flags));

    // keep the results for the host
    (* ram_style = "block", no_rw_check *) reg [48:0] results [0:511];
    reg [48:0] results_q;

    always @(posedge clk) begin
        if (est_valid)
            results[est_slot] <= {est_power[24:0], est_freq, est_flags};
        results_q <= results[host_addr[8:0]];
    end

    // answer the register bus
    reg        host_waiting;
    reg [7:1]  host_pipe;
    wire       bank_access = reg_addr[19:16] == 4'h1;
    wire       result_access = reg_addr[19:12] == 8'h20;

    function [31:0] result_word(input [11:0] address, input [48:0] entry);
        begin
            if (address == 12'h000)
                result_word = header_interval;
            else if (address == 12'h001)
                result_word = {30'd0, header_flags};
            else if (address[11:9] == 3'd1)
                result_word = {7'd0, entry[48:24]};
            else if (address[11:9] == 3'd2)
                result_word = {8'd0, entry[7:0], entry[23:8]};
            else
                result_word = 32'd0;
        end
    endfunction

    always @(posedge clk) begin
        reg_ack <= 1'b0;
        if (rst) begin
            host_waiting <= 1'b0;
            host_pipe <= 7'd0;
        end else begin
            host_pipe <= {host_pipe[6:1], host_waiting && !busy && !accept_0};
            if (host_waiting && !busy && !accept_0)
                host_waiting <= 1'b0;
            if (reg_stb) begin
                host_addr <= reg_addr;
                if (!reg_we && (bank_access || result_access)) begin
                    host_waiting <= 1'b1;
                end else begin
                    reg_ack <= 1'b1;
                    reg_rdata <= 32'd0;
                    if (!reg_we && settings_access) begin
                        case (reg_addr[3:0])
                            4'h0: reg_rdata <= {27'd0, shadow_shift[settings_probe]};
                            4'h1: reg_rdata <= {29'd0, shadow_average[settings_probe]};
                            4'h2: reg_rdata <= {14'd0, shadow_threshold[settings_probe]};
                            4'h3: reg_rdata <= {28'd0, shadow_width[settings_probe]};
                            default: ;
                        endcase
                    end
                end
            end
            if (host_pipe[7]) begin
                reg_ack <= 1'b1;
                reg_rdata <= host_addr[19:16] == 4'h1 ? {14'd0, old_7} :
                             result_word(host_addr[11:0], results_q);
            end
        end
    end

endmodule
