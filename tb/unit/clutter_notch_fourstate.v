// Clutter notch four-state run

`timescale 1ns / 1ps

module clutter_notch_fourstate;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #7.8125 clk = ~clk;

    reg         gate_valid = 1'b0;
    reg  [8:0]  gate_slot = 9'd0;
    reg  [17:0] gate_i = 18'd0, gate_q = 18'd0;
    reg  [15:0] gate_status = 16'd1;
    reg  [31:0] gate_pulse = 32'd0;
    reg         reg_stb = 1'b0, reg_we = 1'b0;
    reg  [19:0] reg_addr = 20'd0;
    reg  [31:0] reg_wdata = 32'd0;

    wire        notch_valid, track_valid, echo_valid, reg_ack, ready;
    wire [8:0]  notch_slot, echo_slot;
    wire [15:0] notch_i, notch_q, notch_status;
    wire [31:0] notch_pulse, track_pulse, echo_power, echo_interval, reg_rdata;
    wire [2:0]  track_probe;
    wire [23:0] track_proximal, track_distal;
    wire [255:0] wall_frequency;
    wire [63:0] settling_count;
    wire [5:0]  echo_count;

    clutter_notch unit (
        .clk(clk), .rst(rst),
        .gate_valid(gate_valid), .gate_slot(gate_slot), .gate_i(gate_i), .gate_q(gate_q),
        .gate_status(gate_status), .gate_pulse(gate_pulse),
        .notch_valid(notch_valid), .notch_slot(notch_slot), .notch_i(notch_i), .notch_q(notch_q),
        .notch_status(notch_status), .notch_pulse(notch_pulse),
        .probe_frequency({8{32'h08000000}}), .pulse_interval(16'd5120),
        .wall_valid(1'b0), .wall_probe(3'd0), .wall_proximal(16'd0), .wall_distal(16'd0),
        .track_valid(track_valid), .track_probe(track_probe), .track_pulse(track_pulse),
        .track_proximal(track_proximal), .track_distal(track_distal),
        .wall_frequency(wall_frequency), .settling_count(settling_count),
        .echo_valid(echo_valid), .echo_slot(echo_slot), .echo_power(echo_power),
        .echo_interval(echo_interval), .echo_count(echo_count),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .ready(ready)
    );

    integer unknown = 0;
    integer cycles = 0;
    integer records = 0;

    // count unknown control outputs, and unknown data on every valid output
    always @(posedge clk) begin
        if (!rst) begin
            cycles = cycles + 1;
            if (^{notch_valid, track_valid, echo_valid, reg_ack, ready} === 1'bx) begin
                if (unknown < 5) $display("unknown control output at cycle %0d", cycles);
                unknown = unknown + 1;
            end
            if (notch_valid === 1'b1) begin
                records = records + 1;
                if (^{notch_slot, notch_i, notch_q, notch_status, notch_pulse} === 1'bx) begin
                    if (unknown < 5) $display("unknown notched record at cycle %0d", cycles);
                    unknown = unknown + 1;
                end
            end
            if (track_valid === 1'b1 && ^{track_probe, track_pulse, track_proximal, track_distal} === 1'bx)
                unknown = unknown + 1;
            if (echo_valid === 1'b1 && ^{echo_slot, echo_power, echo_interval, echo_count} === 1'bx)
                unknown = unknown + 1;
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
                unknown = unknown + 1;
        end
    end

    integer pulse, slot;

    task access;
        input        write;
        input [19:0] address;
        input [31:0] data;
        begin
            @(posedge clk);
            reg_stb <= 1'b1;
            reg_we <= write;
            reg_addr <= address;
            reg_wdata <= data;
            @(posedge clk);
            reg_stb <= 1'b0;
            reg_we <= 1'b0;
            while (reg_ack !== 1'b1)
                @(posedge clk);
        end
    endtask

    initial begin
        $display("reset");
        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // an access in the first cycle after reset
        reg_stb <= 1'b1;
        reg_addr <= 20'h22005;
        @(posedge clk);
        reg_stb <= 1'b0;
        wait (reg_ack === 1'b1);

        // a write, then reads of the settings, the working walls and a tracker
        access(1'b1, 20'h01231, 32'd700);
        access(1'b0, 20'h01231, 32'd0);
        $display("gain of probe 2 reads %0d", reg_rdata);
        access(1'b0, 20'h0123A, 32'd0);
        access(1'b0, 20'h0173D, 32'd0);
        access(1'b0, 20'h22208, 32'd0);

        wait (ready === 1'b1);
        $display("ready after %0d cycles", cycles);
        for (pulse = 0; pulse < 34; pulse = pulse + 1) begin
            for (slot = 0; slot < 512; slot = slot + 1) begin
                @(posedge clk);
                gate_valid <= 1'b1;
                gate_slot <= slot;
                gate_i <= slot * 200 - 50000;
                gate_q <= 18'h3FFFF - slot * 90;
                gate_status <= (pulse == 3 && slot >= 64 && slot < 128) ? 16'h0020 : 16'h0001;
                gate_pulse <= pulse;
            end
            @(posedge clk);
            gate_valid <= 1'b0;
            repeat (600) @(posedge clk);
            if (pulse % 8 == 7)
                $display("pulse %0d, %0d notched records", pulse, records);
        end
        repeat (700) @(posedge clk);
        $display("%0d cycles, %0d notched records, %0d unknown", cycles, records, unknown);
        if (unknown == 0 && records == 34 * 512)
            $display("clutter_notch_fourstate: passed");
        else
            $display("clutter_notch_fourstate: FAILED");
        $finish;
    end

endmodule
