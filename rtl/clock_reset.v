// Clocks and resets

module clock_reset #(
    parameter SAMPLE_COPIES = 1,
    parameter SAMPLE_PIN_COPIES = 1
) (
    input  wire       sample_clk_pad,
    input  wire       usb_clk_pad,
    input  wire       audio_clk_pad,

    // software reset requests, clk_sample pulses
    // bit 0 clk_sample, 1 clk_sdram, 2 clk_usb, 3 clk_audio, 4 left ADC, 5 right ADC
    input  wire [5:0] reset_request,

    output wire       clk_sample,
    output wire       clk_sdram,
    output wire       clk_sdram_shifted,
    output wire       clk_usb,
    output wire       clk_audio,

    output wire       rst_sample,
    output wire [SAMPLE_COPIES-1:0] rst_sample_copies,
    output wire       rst_sdram,
    output wire       rst_usb,
    output wire       rst_audio,

    // copies of the domain resets for the I/O cell registers, which clear
    // asynchronously
    output wire [SAMPLE_PIN_COPIES-1:0] rst_sample_pins,
    output wire       rst_sdram_pins,
    output wire       rst_usb_pins,
    output wire       rst_audio_pins,
    output wire       rst_adc_left_request,
    output wire       rst_adc_right_request,


    // lock status, synchronized to clk_sample
    output wire [2:0] pll_locked
);

    wire lock_sample, lock_sdram, lock_usb;
    wire [5:0] unused_sample_pll, unused_usb_pll;
    wire [4:0] unused_sdram_pll;

    // Sample clock PLL, 64 MHz with a 576 MHz VCO
    // Pin each PLL to its corner. Left free, the placer put the sample PLL in
    // the lower left corner and the SDRAM PLL on the dedicated input of the
    // upper left one, so the sample clock reached its own PLL through fabric.
    (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "64", FREQUENCY_PIN_CLKOP = "64" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(9),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) sample_pll (
        .CLKI(sample_clk_pad),
        .CLKFB(clk_sample),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_sample),
        .CLKOS(unused_sample_pll[5]),
        .CLKOS2(unused_sample_pll[0]),
        .CLKOS3(unused_sample_pll[1]),
        .CLKINTFB(unused_sample_pll[2]),
        .INTLOCK(unused_sample_pll[3]),
        .REFCLK(unused_sample_pll[4]),
        .LOCK(lock_sample)
    );

    // SDRAM PLL, 64 MHz / 16 * 25 with a 4 MHz comparison and a 600 MHz VCO.
    // CLKOS runs 240 degrees after CLKOP, so the SDRAM clock pin leads the
    // command and data pins by 3.3 ns, which balances the write hold and read
    // setup margins at the pins.
    (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "64", FREQUENCY_PIN_CLKOP = "100",
       FREQUENCY_PIN_CLKOS = "100" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(16),
        .CLKFB_DIV(25),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(6),
        .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) sdram_pll (
        .CLKI(sample_clk_pad),
        .CLKFB(clk_sdram),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_sdram),
        .CLKOS(clk_sdram_shifted),
        .CLKOS2(unused_sdram_pll[0]),
        .CLKOS3(unused_sdram_pll[1]),
        .CLKINTFB(unused_sdram_pll[2]),
        .INTLOCK(unused_sdram_pll[3]),
        .REFCLK(unused_sdram_pll[4]),
        .LOCK(lock_sdram)
    );

    // USB PLL, 100 MHz in and out. The feedback runs through the global
    // clock tree, so the pad-to-flip-flop insertion delay is removed and the
    // FIFO chip's data is sampled inside its hold window.
    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) usb_pll (
        .CLKI(usb_clk_pad),
        .CLKFB(clk_usb),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_usb),
        .CLKOS(unused_usb_pll[5]),
        .CLKOS2(unused_usb_pll[0]),
        .CLKOS3(unused_usb_pll[1]),
        .CLKINTFB(unused_usb_pll[2]),
        .INTLOCK(unused_usb_pll[3]),
        .REFCLK(unused_usb_pll[4]),
        .LOCK(lock_usb)
    );

    assign clk_audio = audio_clk_pad;

    // Stretch software requests
    // Each request is held for 16 cycles by a counter that no reset clears, so
    // a domain that resets the register driving its own request still sees a
    // full-width pulse.
    reg [3:0] request_hold [0:5];
    reg [5:0] request_active;
    integer d;

    initial begin
        for (d = 0; d < 6; d = d + 1)
            request_hold[d] = 4'd0;
        request_active = 6'd0;
    end

    always @(posedge clk_sample) begin
        for (d = 0; d < 6; d = d + 1) begin
            if (reset_request[d])
                request_hold[d] <= 4'd15;
            else if (request_hold[d] != 4'd0)
                request_hold[d] <= request_hold[d] - 4'd1;
            request_active[d] <= reset_request[d] || request_hold[d] != 4'd0;
        end
    end

    // Count audio power-on
    // The audio oscillator has no PLL, so its domain leaves reset after 15 of
    // its own cycles from configuration.
    reg [3:0] audio_power_on;

    initial audio_power_on = 4'd0;
    wire audio_powered = &audio_power_on;

    always @(posedge clk_audio) begin
        if (!audio_powered)
            audio_power_on <= audio_power_on + 4'd1;
    end

    // Synchronize domain resets
    // The last stage of the sample reset is built once per unit, so each
    // copy asserts and releases on the same edge as rst_sample and can be
    // placed next to its own unit.
    wire sample_reset_early;
    wire sample_reset_request = !lock_sample || request_active[0];

    reset_sync #(.STAGES(2)) sample_reset (
        .clk(clk_sample), .rst_in(sample_reset_request), .rst_out(sample_reset_early)
    );

    reset_stage sample_reset_main (
        .clk(clk_sample), .rst_in(sample_reset_request), .d(sample_reset_early), .q(rst_sample)
    );

    genvar copy;
    generate
        for (copy = 0; copy < SAMPLE_COPIES; copy = copy + 1) begin : sample_reset_copies
            reset_stage stage (
                .clk(clk_sample), .rst_in(sample_reset_request), .d(sample_reset_early),
                .q(rst_sample_copies[copy])
            );
        end
    endgenerate

    reset_sync sdram_reset (
        .clk(clk_sdram), .rst_in(!lock_sdram || request_active[1]), .rst_out(rst_sdram)
    );

    reset_sync usb_reset (
        .clk(clk_usb), .rst_in(!lock_usb || request_active[2]), .rst_out(rst_usb)
    );

    reset_sync audio_reset (
        .clk(clk_audio), .rst_in(!audio_powered || request_active[3]), .rst_out(rst_audio)
    );

    // Synchronize pin resets
    // Each is a second chain on the same request, so it releases on the same
    // edge as the domain reset.
    // The sample pin resets are copies of the last stage of the domain chain,
    // one per group of pins, because one net to all 112 DAC cells took 15 ns.
    generate
        for (copy = 0; copy < SAMPLE_PIN_COPIES; copy = copy + 1) begin : sample_pin_copies
            reset_stage stage (
                .clk(clk_sample), .rst_in(sample_reset_request), .d(sample_reset_early),
                .q(rst_sample_pins[copy])
            );
        end
    endgenerate

    reset_sync sdram_pin_reset (
        .clk(clk_sdram), .rst_in(!lock_sdram || request_active[1]), .rst_out(rst_sdram_pins)
    );

    reset_sync usb_pin_reset (
        .clk(clk_usb), .rst_in(!lock_usb || request_active[2]), .rst_out(rst_usb_pins)
    );

    reset_sync audio_pin_reset (
        .clk(clk_audio), .rst_in(!audio_powered || request_active[3]), .rst_out(rst_audio_pins)
    );

    // Register the ADC reset requests
    // The ADC bit clocks are divided inside the receivers, so their resets are
    // released there. Each request leaves here from a clk_sample stage that is
    // placed in its ADC's edge region, because the lock output routed to the
    // right edge took longer than one clk_adc period at grade 7.
    wire adc_left_reset_request  = !lock_sample || request_active[4];
    wire adc_right_reset_request = !lock_sample || request_active[5];
    wire adc_left_request_early, adc_right_request_early;

    reset_sync #(.STAGES(2)) adc_left_request (
        .clk(clk_sample), .rst_in(adc_left_reset_request), .rst_out(adc_left_request_early)
    );

    reset_stage adc_left_request_stage (
        .clk(clk_sample), .rst_in(adc_left_reset_request), .d(adc_left_request_early),
        .q(rst_adc_left_request)
    );

    reset_sync #(.STAGES(2)) adc_right_request (
        .clk(clk_sample), .rst_in(adc_right_reset_request), .rst_out(adc_right_request_early)
    );

    reset_stage adc_right_request_stage (
        .clk(clk_sample), .rst_in(adc_right_reset_request), .d(adc_right_request_early),
        .q(rst_adc_right_request)
    );

    // Report lock
    sync_bits #(.WIDTH(3)) lock_sync (
        .clk(clk_sample), .rst(1'b0),
        .d({lock_usb, lock_sdram, lock_sample}), .q(pll_locked)
    );

endmodule
