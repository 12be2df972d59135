// Host side four-state reset check

`timescale 1ns / 1ps

module host_reset_check;

    reg clk_usb = 0, clk_sample = 0, clk_audio = 0;
    reg rst_usb = 1, rst_sample = 1, rst_audio = 1;

    always #5.000 clk_usb = !clk_usb;
    always #7.8125 clk_sample = !clk_sample;
    always #40.690 clk_audio = !clk_audio;

    // USB side with an idle chip
    wire [31:0] usb_data_out;
    wire [3:0]  usb_be_out;
    wire        usb_data_drive, usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n;
    wire        capture_read, spi_clock, spi_cs_n, spi_mosi;
    wire [8:0]  unit_stb;
    wire        reg_we;
    wire [19:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [5:0]  reset_request;

    host_bridge_bench bridge (
        .clk_usb(clk_usb), .rst_usb(rst_usb), .clk_sample(clk_sample), .rst_sample(rst_sample),
        .usb_data_in(32'd0), .usb_data_out(usb_data_out), .usb_be_out(usb_be_out),
        .usb_data_drive(usb_data_drive), .usb_txe_n(1'b1), .usb_rxf_n(1'b1),
        .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n),
        .capture_read(capture_read), .capture_word(32'd0), .capture_empty(1'b1),
        .spi_clock(spi_clock), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(1'b1),
        .unit_stb(unit_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .unit_ack(9'd0), .unit_rdata(256'd0), .status(16'd0), .reset_request(reset_request)
    );

    // clk_sample side with quiet streams
    wire        bus_ready, bus_ack, capture_trigger, stamp_valid;
    wire [31:0] bus_rdata, stamp_pulse;
    wire [1:0]  bus_outcome;
    wire [8:0]  sample_unit_stb;
    wire        sample_reg_we;
    wire [19:0] sample_reg_addr;
    wire [31:0] sample_reg_wdata;
    wire [5:0]  sample_reset_request;
    wire [15:0] stamp;
    wire        i2s_bclk, i2s_lrclk;
    wire [7:0]  i2s_data;
    reg  [15:0] sample_count = 0;

    always @(posedge clk_sample)
        sample_count <= (sample_count == 16'd5119) ? 16'd0 : sample_count + 16'd1;

    host_sample_bench sample_side (
        .clk_sample(clk_sample), .rst_sample(rst_sample), .clk_audio(clk_audio), .rst_audio(rst_audio),
        .fire(sample_count == 16'd0), .sample_count(sample_count), .pulse_number(32'd0),
        .pulse_interval(16'd5120), .interval_start(1'b0), .mode_load(8'd0),
        .est_valid(1'b0), .est_slot(9'd0), .est_interval(32'd0), .est_power(32'd0), .est_flags(8'd0),
        .notch_valid(1'b0), .notch_slot(9'd0), .notch_i(16'd0), .notch_q(16'd0),
        .notch_status(16'd0), .settling_count({8{8'd135}}),
        .bus_ready(bus_ready), .bus_stb(1'b0), .bus_we(1'b0), .bus_addr(20'd0), .bus_wdata(32'd0),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_outcome(bus_outcome),
        .unit_stb(sample_unit_stb), .reg_we(sample_reg_we), .reg_addr(sample_reg_addr),
        .reg_wdata(sample_reg_wdata), .unit_ack(9'd0), .unit_rdata(288'd0),
        .status(16'd0), .error_strobe(16'd0), .reset_request(sample_reset_request),
        .capture_trigger(capture_trigger), .stamp_valid(stamp_valid), .stamp(stamp),
        .stamp_pulse(stamp_pulse), .i2s_bclk(i2s_bclk), .i2s_lrclk(i2s_lrclk), .i2s_data(i2s_data)
    );

    wire [31:0] controls = {usb_data_drive, usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n,
                            capture_read, spi_clock, spi_cs_n, spi_mosi, unit_stb, reset_request,
                            bus_ready, bus_ack, capture_trigger, stamp_valid};
    wire [37:0] sample_controls = {sample_unit_stb, sample_reset_request, i2s_bclk, i2s_lrclk,
                                   i2s_data, bus_outcome, usb_be_out, 7'd0};

    integer cycle;
    integer unknown = 0;

    initial begin
        $display("host reset check: resets held for 200 ns");
        #200;
        rst_usb = 0;
        rst_sample = 0;
        rst_audio = 0;
        $display("host reset check: watching control outputs for 60 us");
        for (cycle = 0; cycle < 6000; cycle = cycle + 1) begin
            @(posedge clk_usb);
            if (^controls === 1'bx || ^sample_controls === 1'bx) begin
                if (unknown < 5)
                    $display("  unknown control output at %0t ns: %b %b", $time, controls, sample_controls);
                unknown = unknown + 1;
            end
        end
        if (unknown == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
