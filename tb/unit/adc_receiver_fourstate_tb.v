// ADC receiver four-state check

`timescale 1ps / 1fs

module adc_receiver_fourstate_tb;

    localparam real SAMPLE_PERIOD = 15625.0;
    localparam real BIT_PERIOD = SAMPLE_PERIOD / 7.0;

    reg        bit_clk = 1'b0;
    reg        frame = 1'b0;
    reg [7:0]  lanes = 8'd0;
    reg        adc_reset = 1'b1;
    reg        clk_sample = 1'b0;
    reg        sample_reset = 1'b1;
    reg        reg_stb = 1'b0;
    reg        reg_we = 1'b0;
    reg [19:0] reg_addr = 20'd0;
    reg [31:0] reg_wdata = 32'd0;

    wire        rst_sample, reg_ack;
    wire [31:0] reg_rdata;
    wire [63:0] left_word, right_word;
    wire        left_started, right_started, left_slip, right_slip, left_aligned, right_aligned;
    wire [3:0]  left_phase, right_phase;

    adc_receiver_tb_top dut (
        .left_bit_clk(bit_clk), .left_frame(frame), .left_lane(lanes), .left_reset(adc_reset),
        .right_bit_clk(bit_clk), .right_frame(frame), .right_lane(lanes), .right_reset(adc_reset),
        .clk_sample(clk_sample), .sample_reset(sample_reset), .rst_sample(rst_sample),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .left_word(left_word), .left_started(left_started), .left_phase(left_phase),
        .left_slip(left_slip), .left_aligned(left_aligned),
        .right_word(right_word), .right_started(right_started), .right_phase(right_phase),
        .right_slip(right_slip), .right_aligned(right_aligned)
    );

    // Sample clock
    always #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;

    // Serial lanes, sample k = k on every channel, bit clock edge mid-bit
    integer bit_number = 0;
    reg [13:0] sample;
    integer position;

    initial begin
        #3000.0;
        forever begin
            sample = bit_number / 7;
            position = bit_number % 7;
            frame = (position < 4);
            lanes = {4{sample[6 - position], sample[13 - position]}};
            #(BIT_PERIOD / 2.0);
            bit_clk = (bit_number % 2) == 0;
            #(BIT_PERIOD / 2.0);
            bit_number = bit_number + 1;
        end
    end

    // Control outputs must be known in every cycle after the resets
    reg     checking = 1'b0;
    integer unknown = 0;

    always @(posedge clk_sample) begin
        if (checking && ^{left_started, left_phase, left_slip, left_aligned, left_word[15:14],
                          right_started, right_phase, right_slip, right_aligned, right_word[15:14],
                          reg_ack, rst_sample} === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 5)
                $display("  FAIL unknown control output at %0d ps", $time / 1000);
        end
    end

    task read_register(input [19:0] address);
        begin
            @(negedge clk_sample);
            reg_addr = address;
            reg_we = 1'b0;
            reg_stb = 1'b1;
            @(negedge clk_sample);
            reg_stb = 1'b0;

            // the ADC registers answer in the second cycle after the strobe
            @(negedge clk_sample);
            if (reg_ack !== 1'b1 || ^reg_rdata === 1'bx) begin
                unknown = unknown + 1;
                $display("  FAIL register 0x%05x answered %b with %h", address, reg_ack, reg_rdata);
            end
        end
    endtask

    task write_register(input [19:0] address, input [31:0] data);
        begin
            @(negedge clk_sample);
            reg_addr = address;
            reg_we = 1'b1;
            reg_wdata = data;
            reg_stb = 1'b1;
            @(negedge clk_sample);
            reg_stb = 1'b0;
            reg_we = 1'b0;
            @(negedge clk_sample);
        end
    endtask

    integer lane;
    reg [31:0] delay_value;

    initial begin
        $display("four-state run of both ADC receivers");
        #200000.0;
        sample_reset = 1'b0;
        @(negedge rst_sample);
        checking = 1'b1;
        $display("  clk_sample out of reset, checking control outputs");
        #100000.0;

        // Move every lane of both sides by 40 taps (1 ns), which keeps the
        // lanes aligned to each other and inside the eye
        for (lane = 0; lane < 9; lane = lane + 1) begin
            write_register(20'h00110 + lane, 32'd40);
            write_register(20'h00150 + lane, 32'd40);
        end
        adc_reset = 1'b0;
        read_register(20'h00100);
        read_register(20'h00146);
        #10000000.0;
        read_register(20'h00100);
        read_register(20'h00140);
        read_register(20'h00118);
        delay_value = reg_rdata;
        $display("  frame lane of the left ADC: target %0d, tap %0d", delay_value[6:0], delay_value[14:8]);
        if (delay_value[14:8] !== 7'd40) begin
            unknown = unknown + 1;
            $display("  FAIL frame lane tap not at its target");
        end
        if (!left_started || !right_started) begin
            unknown = unknown + 1;
            $display("  FAIL receivers not reading after 10 us (%b %b)", left_started, right_started);
        end
        if (unknown != 0) begin
            $display("adc_receiver_fourstate_tb: %0d check(s) FAILED", unknown);
            $fatal(1);
        end
        $display("adc_receiver_fourstate_tb: passed");
        $finish;
    end

endmodule
