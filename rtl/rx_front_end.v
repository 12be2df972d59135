// Receive front end

module rx_front_end #(
    parameter TABLE_FILE = "rtl/dds_table.hex",
    parameter SECOND_FREQUENCY = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        fire,
    input  wire        pulse_parity,
    input  wire        interval_start,
    input  wire        mode_load,
    input  wire [3:0]  generation,

    input  wire [15:0] adc_word,
    input  wire        adc_started,
    input  wire [3:0]  adc_phase,

    // The bus carries the full word address and data, and only the offset bits are decoded here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        freq_select,
    output wire [31:0] active_frequency,
    output reg  [15:0] active_spacing,

    input  wire        read_enable,
    input  wire [5:0]  read_gate,
    output reg  [51:0] record,
    output reg         gates_done
);

    // hold the mode shadows and load them at the boundary
    reg [31:0] freq0_shadow, freq0_active;
    wire [31:0] freq1_shadow, freq1_active;
    wire       select_shadow, select_active;
    reg [31:0] length_shadow, length_active;
    reg [31:0] decimation_shadow, decimation_active;
    reg [31:0] gate_shadow, gate_active;
    reg [31:0] step;
    reg        gate_overrun;
    reg [15:0] status_done;

    wire load = fire && interval_start && mode_load;
    wire write = reg_stb && reg_we;
    wire [4:0] offset = reg_addr[4:0];

    assign freq_select = select_active;
    assign active_frequency = step;

    always @(posedge clk) begin
        if (rst) begin
            freq0_shadow <= 32'h0800_0000;
            length_shadow <= 32'h0103_070F;
            decimation_shadow <= 32'h0001_0103;
            gate_shadow <= 32'h0001_0040;
        end else if (write) begin
            case (offset)
                5'h00: freq0_shadow <= reg_wdata;
                5'h03: length_shadow <= reg_wdata & 32'h3F3F_3F3F;
                5'h04: decimation_shadow <= reg_wdata & 32'h0F0F_0F0F;
                5'h05: gate_shadow <= reg_wdata & 32'h0007_03FF;
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            freq0_active <= 32'h0800_0000;
            length_active <= 32'h0103_070F;
            decimation_active <= 32'h0001_0103;
            gate_active <= 32'h0001_0040;
            step <= 32'h0800_0000;
        end else if (load) begin
            freq0_active <= freq0_shadow;
            length_active <= length_shadow;
            decimation_active <= decimation_shadow;
            gate_active <= gate_shadow;
            step <= select_shadow ? freq1_shadow : freq0_shadow;
        end
    end

    // Build FREQ1 and the select only with the second frequency. Without it
    // the select stays 0 and both registers read as 0.
    generate
        if (SECOND_FREQUENCY) begin : second
            reg [31:0] freq1_written, freq1_loaded;
            reg        select_written, select_loaded;

            always @(posedge clk) begin
                if (rst) begin
                    freq1_written <= 32'h1000_0000;
                    select_written <= 1'b0;
                end else if (write && offset == 5'h01) begin
                    freq1_written <= reg_wdata;
                end else if (write && offset == 5'h02) begin
                    select_written <= reg_wdata[0];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    freq1_loaded <= 32'h1000_0000;
                    select_loaded <= 1'b0;
                end else if (load) begin
                    freq1_loaded <= freq1_written;
                    select_loaded <= select_written;
                end
            end

            assign freq1_shadow = freq1_written;
            assign freq1_active = freq1_loaded;
            assign select_shadow = select_written;
            assign select_active = select_loaded;
        end else begin : single
            assign freq1_shadow = 32'd0;
            assign freq1_active = 32'd0;
            assign select_shadow = 1'b0;
            assign select_active = 1'b0;
        end
    endgenerate

    // multiply out the gate spacing after a load, one multiplier bit per cycle
    reg [16:0] product, multiplicand;
    reg [4:0]  multiplier;
    reg [1:0]  spacing_stage;
    reg        spacing_busy, spacing_start;

    wire [4:0] stage_decimation = {1'b0, decimation_active[8*spacing_stage +: 4]} + 5'd1;

    always @(posedge clk) begin
        if (rst) begin
            spacing_busy <= 1'b0;
            spacing_start <= 1'b0;
            active_spacing <= 16'd16;
        end else if (load) begin
            spacing_busy <= 1'b1;
            spacing_start <= 1'b1;
            spacing_stage <= 2'd0;
            product <= 17'd1;
        end else if (spacing_busy) begin
            if (spacing_start) begin
                multiplicand <= product;
                multiplier <= stage_decimation;
                product <= 17'd0;
                spacing_start <= 1'b0;
            end else if (multiplier != 5'd0) begin
                if (multiplier[0])
                    product <= product + multiplicand;
                multiplicand <= {multiplicand[15:0], 1'b0};
                multiplier <= {1'b0, multiplier[4:1]};
            end else if (spacing_stage == 2'd3) begin
                active_spacing <= product[16] ? 16'hFFFF : product[15:0];
                spacing_busy <= 1'b0;
            end else begin
                spacing_stage <= spacing_stage + 2'd1;
                spacing_start <= 1'b1;
            end
        end
    end

    // answer the host
    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= reg_stb;
            case (offset)
                5'h00: reg_rdata <= freq0_shadow;
                5'h01: reg_rdata <= freq1_shadow;
                5'h02: reg_rdata <= {31'd0, select_shadow};
                5'h03: reg_rdata <= length_shadow;
                5'h04: reg_rdata <= decimation_shadow;
                5'h05: reg_rdata <= gate_shadow;
                5'h08: reg_rdata <= freq0_active;
                5'h09: reg_rdata <= freq1_active;
                5'h0A: reg_rdata <= {31'd0, select_active};
                5'h0B: reg_rdata <= length_active;
                5'h0C: reg_rdata <= decimation_active;
                5'h0D: reg_rdata <= gate_active;
                5'h0E: reg_rdata <= {16'd0, status_done};
                5'h0F: reg_rdata <= {31'd0, gate_overrun};
                default: reg_rdata <= 32'd0;
            endcase
        end
    end

    // take the sample word
    reg        running;
    reg        valid_0, start_0, clear_0, parity_0;
    reg [13:0] sample_0;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            valid_0 <= 1'b0;
        end else begin
            if (fire)
                running <= 1'b1;
            valid_0 <= running || fire;
        end
        start_0 <= fire;
        clear_0 <= load;
        parity_0 <= pulse_parity;
        sample_0 <= adc_started ? adc_word[13:0] : 14'd0;
    end

    // step the DDS phase, restarted at fire
    reg        valid_1, start_1, clear_1, parity_1;
    reg [13:0] sample_1;
    reg [31:0] phase_1;

    always @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
            phase_1 <= 32'd0;
        end else begin
            valid_1 <= valid_0;
            if (valid_0)
                phase_1 <= start_0 ? 32'd0 : phase_1 + step;
        end
        start_1 <= start_0;
        clear_1 <= clear_0;
        parity_1 <= parity_0;
        sample_1 <= sample_0;
    end

    // read cosine and negative sine, output registered
    reg [17:0] table_rom [0:1023];
    initial $readmemh(TABLE_FILE, table_rom);

    reg [17:0] cos_2, sin_2, cos_3, sin_3;
    reg [13:0] sample_2, sample_3;
    reg [4:0]  valid_pipe, start_pipe, clear_pipe, parity_pipe;

    always @(posedge clk) begin
        cos_2 <= table_rom[{1'b0, phase_1[31:23]}];
        sin_2 <= table_rom[{1'b1, phase_1[31:23]}];
        cos_3 <= cos_2;
        sin_3 <= sin_2;
        sample_2 <= sample_1;
        sample_3 <= sample_2;
    end

    // carry the tags past the table and multipliers
    always @(posedge clk) begin
        if (rst)
            valid_pipe <= 5'd0;
        else
            valid_pipe <= {valid_pipe[3:0], valid_1};
        start_pipe <= {start_pipe[3:0], start_1};
        clear_pipe <= {clear_pipe[3:0], clear_1};
        parity_pipe <= {parity_pipe[3:0], parity_1};
    end

    // mix, inputs and product registered
    reg signed [13:0] mult_sample;
    reg signed [17:0] mult_cos, mult_sin;
    reg signed [30:0] product_i, product_q;
    reg        [17:0] mixed_i, mixed_q;

    // Only bits 30:13 of the rounded products are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [30:0] rounded_i = product_i + 31'd4096;
    wire [30:0] rounded_q = product_q + 31'd4096;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        mult_sample <= sample_3;
        mult_cos <= cos_3;
        mult_sin <= sin_3;
        product_i <= mult_sample * mult_cos;
        product_q <= mult_sample * mult_sin;
        mixed_i <= rounded_i[30:13];
        mixed_q <= rounded_q[30:13];
    end

    // run four CIC stages
    function [2:0] bit_length;
        input [5:0] value;
        begin
            bit_length = value[5] ? 3'd6 : value[4] ? 3'd5 : value[3] ? 3'd4 :
                         value[2] ? 3'd3 : value[1] ? 3'd2 : value[0] ? 3'd1 : 3'd0;
        end
    endfunction

    // The clear flag leaving stage 4 has no use, because the gate writer restarts on start.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  stage_clear;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  stage_valid, stage_start, stage_parity;
    wire [17:0] stage_i [0:4];
    wire [17:0] stage_q [0:4];

    assign stage_valid[0] = valid_pipe[4];
    assign stage_start[0] = start_pipe[4];
    assign stage_clear[0] = clear_pipe[4];
    assign stage_parity[0] = parity_pipe[4];
    assign stage_i[0] = mixed_i;
    assign stage_q[0] = mixed_q;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : stage
            cic_stage #(
                .SATURATE(s == 3 ? 1 : 0)
            ) cic (
                .clk(clk),
                .rst(rst),
                .length_minus_one(length_active[8*s +: 6]),
                .decimation_minus_one(decimation_active[8*s +: 4]),
                .shift(s == 3 ? gate_active[18:16] : bit_length(length_active[8*s +: 6])),
                .in_valid(stage_valid[s]),
                .in_i(stage_i[s]),
                .in_q(stage_q[s]),
                .in_start(stage_start[s]),
                .in_clear(stage_clear[s]),
                .in_parity(stage_parity[s]),
                .out_valid(stage_valid[s+1]),
                .out_i(stage_i[s+1]),
                .out_q(stage_q[s+1]),
                .out_start(stage_start[s+1]),
                .out_clear(stage_clear[s+1]),
                .out_parity(stage_parity[s+1])
            );
        end
    endgenerate

    // store the gates in the bank of the current pulse
    reg [35:0] gate_buffer [0:127];
    reg [10:0] gate_index;
    reg [6:0]  stored, stored_done;

    wire [10:0] index_now = stage_start[4] ? 11'd0 : gate_index;
    wire [10:0] gate_now  = index_now - {1'b0, gate_active[9:0]};
    wire        accept    = stage_valid[4] && stage_parity[4] == pulse_parity
                            && gate_now[10:6] == 5'd0;

    always @(posedge clk) begin
        if (accept)
            gate_buffer[{pulse_parity, gate_now[5:0]}] <= {stage_i[4], stage_q[4]};
    end

    always @(posedge clk) begin
        if (rst) begin
            gate_index <= 11'd0;
            stored <= 7'd0;
            stored_done <= 7'd0;
            gates_done <= 1'b0;
        end else begin
            if (fire)
                gates_done <= 1'b0;
            else if (accept && gate_now[5:0] == 6'd63)
                gates_done <= 1'b1;
            if (stage_valid[4])
                gate_index <= index_now == 11'd2047 ? index_now : index_now + 11'd1;
            if (fire) begin
                stored <= 7'd0;
                stored_done <= stored;
            end else if (accept) begin
                stored <= stored + 7'd1;
            end
        end
    end

    // build the status word over the pulse
    reg       frame_loss, saturation, slip, change;
    reg [3:0] phase_last, generation_now;

    wire word_loss       = !adc_started || adc_word[14];
    wire word_slip       = adc_word[15];
    wire word_saturation = adc_started && (adc_word[13:0] == 14'h2000 || adc_word[13:0] == 14'h1FFF);

    always @(posedge clk) begin
        phase_last <= adc_phase;
        if (rst) begin
            frame_loss <= 1'b0;
            saturation <= 1'b0;
            slip <= 1'b0;
            change <= 1'b0;
            generation_now <= 4'd0;
            status_done <= 16'd0;
            gate_overrun <= 1'b0;
        end else begin
            if (fire) begin
                frame_loss <= word_loss;
                saturation <= word_saturation;
                slip <= word_slip;
                change <= load;
                generation_now <= generation;
                if (running)
                    status_done <= {generation_now, phase_last, 1'b0, select_active, change,
                                    1'b0, slip, saturation, frame_loss,
                                    !frame_loss && !slip && !change};
            end else begin
                frame_loss <= frame_loss || word_loss;
                saturation <= saturation || word_saturation;
                slip <= slip || word_slip;
            end

            // flag a short pulse, set wins over clear
            if (fire && running && stored != 7'd64)
                gate_overrun <= 1'b1;
            else if (write && offset == 5'h0F && reg_wdata[0])
                gate_overrun <= 1'b0;
        end
    end

    // read the bank of the previous pulse for the collector
    reg [35:0] buffer_word_1, buffer_word_2;
    reg        selected_1, selected_2, empty_1, empty_2;

    always @(posedge clk) begin
        buffer_word_1 <= gate_buffer[{!pulse_parity, read_gate}];
        buffer_word_2 <= buffer_word_1;
        selected_1 <= !rst && read_enable;
        selected_2 <= !rst && selected_1;
        empty_1 <= {1'b0, read_gate} >= stored_done;
        empty_2 <= empty_1;
        if (rst || !selected_2)
            record <= 52'd0;
        else
            record <= {status_done, empty_2 ? 36'd0 : buffer_word_2};
    end

endmodule
