// Flow monitor top level

module flow_monitor_top #(
    parameter IMAGE_SLOT = 0
) (
    // board sample clock
    input  wire        sample_clk,

    // left ADC
    input  wire        adc_left_bit_clk,
    input  wire        adc_left_frame,
    input  wire [7:0]  adc_left_lane,

    // right ADC
    input  wire        adc_right_bit_clk,
    input  wire        adc_right_frame,
    input  wire [7:0]  adc_right_lane,

    // ADC serial control
    output wire        adc_spi_sclk,
    inout  wire        adc_spi_sdio,
    output wire [1:0]  adc_spi_cs_n,

    // transmit DACs
    output wire [13:0] dac0_data,
    output wire [13:0] dac1_data,
    output wire [13:0] dac2_data,
    output wire [13:0] dac3_data,
    output wire [13:0] dac4_data,
    output wire [13:0] dac5_data,
    output wire [13:0] dac6_data,
    output wire [13:0] dac7_data,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,

    // USB FIFO
    input  wire        usb_clk,
    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    output wire        usb_reset_n,
    inout  wire        usb_wakeup_n,
    inout  wire [1:0]  usb_gpio,

    // I2S audio
    input  wire        audio_clk,
    output wire        i2s_bclk,
    output wire        i2s_lrclk,
    output wire [7:0]  i2s_data,

    // configuration flash, clock through USRMCLK
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,

    // board
    output wire        reconfig_n,
    output wire [3:0]  status_led
);

    // Clocks and resets
    wire clk_sample, clk_sdram, clk_sdram_shifted, clk_usb, clk_audio;
    wire rst_sample, rst_sdram, rst_usb, rst_audio;
    wire [8:0] rst_sample_pins;
    wire rst_sdram_pins, rst_usb_pins, rst_audio_pins;
    wire rst_adc_left_request, rst_adc_right_request;
    wire [2:0] pll_locked;
    wire [5:0] software_reset;

    // Sample-domain reset copies, one per unit
    localparam RESET_ADC_SLICE      = 0;
    localparam RESET_TIMER_SLICE    = 1;
    localparam RESET_NOTCH_SLICE    = 2;
    localparam RESET_CAPTURE_SLICE  = 3;
    localparam RESET_SPECTRA_SLICE  = 4;
    localparam RESET_PROFILE_SLICE  = 5;
    localparam RESET_EVENT_SLICE    = 6;
    localparam RESET_ADC_LEFT       = 7;
    localparam RESET_ADC_RIGHT      = 8;
    localparam RESET_ADC_CONTROL    = 9;
    localparam RESET_TIMER          = 10;
    localparam RESET_PROBE          = 11;
    localparam RESET_COLLECTOR      = 19;
    localparam RESET_NOTCH          = 20;
    localparam RESET_MEMORY         = 21;
    localparam RESET_FFT            = 22;
    localparam RESET_SPECTRA        = 23;
    localparam RESET_PROFILE        = 24;
    localparam RESET_EVENT_SETTINGS = 25;
    localparam RESET_EVENTS         = 26;
    localparam RESET_AUDIO          = 27;
    localparam RESET_HOST           = 28;
    localparam RESET_DECODER        = 29;
    localparam RESET_GLOBAL         = 30;
    localparam RESET_COPIES         = 31;

    wire [RESET_COPIES-1:0] rst_unit;

    // Reorder the RESET register bits (sample, adc left, adc right, sdram,
    // usb, audio) into the reset controller order
    wire [5:0] reset_request = {software_reset[2], software_reset[1], software_reset[5],
                                software_reset[4], software_reset[3], software_reset[0]};

    clock_reset #(.SAMPLE_COPIES(RESET_COPIES), .SAMPLE_PIN_COPIES(9)) clocks (
        .sample_clk_pad(sample_clk),
        .usb_clk_pad(usb_clk),
        .audio_clk_pad(audio_clk),
        .reset_request(reset_request),
        .clk_sample(clk_sample),
        .clk_sdram(clk_sdram),
        .clk_sdram_shifted(clk_sdram_shifted),
        .clk_usb(clk_usb),
        .clk_audio(clk_audio),
        .rst_sample(rst_sample),
        .rst_sample_copies(rst_unit),
        .rst_sdram(rst_sdram),
        .rst_usb(rst_usb),
        .rst_audio(rst_audio),
        .rst_sample_pins(rst_sample_pins),
        .rst_sdram_pins(rst_sdram_pins),
        .rst_usb_pins(rst_usb_pins),
        .rst_audio_pins(rst_audio_pins),
        .rst_adc_left_request(rst_adc_left_request),
        .rst_adc_right_request(rst_adc_right_request),
        .pll_locked(pll_locked)
    );

    // Register bus
    wire        reg_we;
    wire [19:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [8:0]  unit_stb;
    wire [8:0]  unit_ack;
    wire [31:0] unit_rdata [0:8];

    localparam UNIT_GLOBAL   = 0;
    localparam UNIT_TIMER    = 1;
    localparam UNIT_ADC      = 2;
    localparam UNIT_CAPTURE  = 3;
    localparam UNIT_EVENT    = 4;
    localparam UNIT_FRONT    = 5;
    localparam UNIT_NOTCH    = 6;
    localparam UNIT_SPECTRA  = 7;
    localparam UNIT_PROFILE  = 8;

    // Slice the bus in front of every unit, because its address and data
    // nets reach across the die and were among the most congested ones
    wire        adc_bus_stb, adc_bus_we, adc_bus_ack;
    wire [19:0] adc_bus_addr;
    wire [31:0] adc_bus_wdata, adc_bus_rdata;

    register_slice adc_slice (
        .clk(clk_sample), .rst(rst_unit[RESET_ADC_SLICE]),
        .up_stb(unit_stb[UNIT_ADC]), .up_we(reg_we), .up_addr(reg_addr), .up_wdata(reg_wdata),
        .up_ack(unit_ack[UNIT_ADC]), .up_rdata(unit_rdata[UNIT_ADC]),
        .down_stb(adc_bus_stb), .down_we(adc_bus_we), .down_addr(adc_bus_addr),
        .down_wdata(adc_bus_wdata), .down_ack(adc_bus_ack), .down_rdata(adc_bus_rdata)
    );

    wire        timer_bus_stb, timer_bus_we, timer_bus_ack;
    wire [19:0] timer_bus_addr;
    wire [31:0] timer_bus_wdata, timer_bus_rdata;

    register_slice timer_slice (
        .clk(clk_sample), .rst(rst_unit[RESET_TIMER_SLICE]),
        .up_stb(unit_stb[UNIT_TIMER]), .up_we(reg_we), .up_addr(reg_addr), .up_wdata(reg_wdata),
        .up_ack(unit_ack[UNIT_TIMER]), .up_rdata(unit_rdata[UNIT_TIMER]),
        .down_stb(timer_bus_stb), .down_we(timer_bus_we), .down_addr(timer_bus_addr),
        .down_wdata(timer_bus_wdata), .down_ack(timer_bus_ack), .down_rdata(timer_bus_rdata)
    );

    wire        notch_bus_stb, notch_bus_we, notch_bus_ack;
    wire [19:0] notch_bus_addr;
    wire [31:0] notch_bus_wdata, notch_bus_rdata;

    register_slice notch_slice (
        .clk(clk_sample), .rst(rst_unit[RESET_NOTCH_SLICE]),
        .up_stb(unit_stb[UNIT_NOTCH]), .up_we(reg_we), .up_addr(reg_addr), .up_wdata(reg_wdata),
        .up_ack(unit_ack[UNIT_NOTCH]), .up_rdata(unit_rdata[UNIT_NOTCH]),
        .down_stb(notch_bus_stb), .down_we(notch_bus_we), .down_addr(notch_bus_addr),
        .down_wdata(notch_bus_wdata), .down_ack(notch_bus_ack), .down_rdata(notch_bus_rdata)
    );

    wire        capture_bus_stb, capture_bus_we, capture_bus_ack;
    wire [19:0] capture_bus_addr;
    wire [31:0] capture_bus_wdata, capture_bus_rdata;

    register_slice capture_slice (
        .clk(clk_sample), .rst(rst_unit[RESET_CAPTURE_SLICE]),
        .up_stb(unit_stb[UNIT_CAPTURE]), .up_we(reg_we), .up_addr(reg_addr), .up_wdata(reg_wdata),
        .up_ack(unit_ack[UNIT_CAPTURE]), .up_rdata(unit_rdata[UNIT_CAPTURE]),
        .down_stb(capture_bus_stb), .down_we(capture_bus_we), .down_addr(capture_bus_addr),
        .down_wdata(capture_bus_wdata), .down_ack(capture_bus_ack), .down_rdata(capture_bus_rdata)
    );

    wire        spectra_bus_stb, spectra_bus_we, spectra_bus_ack;
    wire [19:0] spectra_bus_addr;
    wire [31:0] spectra_bus_wdata, spectra_bus_rdata;

    register_slice spectra_slice (
        .clk(clk_sample), .rst(rst_unit[RESET_SPECTRA_SLICE]),
        .up_stb(unit_stb[UNIT_SPECTRA]), .up_we(reg_we), .up_addr(reg_addr), .up_wdata(reg_wdata),
        .up_ack(unit_ack[UNIT_SPECTRA]), .up_rdata(unit_rdata[UNIT_SPECTRA]),
        .down_stb(spectra_bus_stb), .down_we(spectra_bus_we), .down_addr(spectra_bus_addr),
        .down_wdata(spectra_bus_wdata), .down_ack(spectra_bus_ack), .down_rdata(spectra_bus_rdata)
    );

    wire        profile_bus_stb, profile_bus_we, profile_bus_ack;
    wire [19:0] profile_bus_addr;
    wire [31:0] profile_bus_wdata, profile_bus_rdata;

    register_slice profile_slice (
        .clk(clk_sample), .rst(rst_unit[RESET_PROFILE_SLICE]),
        .up_stb(unit_stb[UNIT_PROFILE]), .up_we(reg_we), .up_addr(reg_addr), .up_wdata(reg_wdata),
        .up_ack(unit_ack[UNIT_PROFILE]), .up_rdata(unit_rdata[UNIT_PROFILE]),
        .down_stb(profile_bus_stb), .down_we(profile_bus_we), .down_addr(profile_bus_addr),
        .down_wdata(profile_bus_wdata), .down_ack(profile_bus_ack), .down_rdata(profile_bus_rdata)
    );

    wire        event_bus_stb, event_bus_we, event_bus_ack;
    wire [19:0] event_bus_addr;
    wire [31:0] event_bus_wdata, event_bus_rdata;

    register_slice event_slice (
        .clk(clk_sample), .rst(rst_unit[RESET_EVENT_SLICE]),
        .up_stb(unit_stb[UNIT_EVENT]), .up_we(reg_we), .up_addr(reg_addr), .up_wdata(reg_wdata),
        .up_ack(unit_ack[UNIT_EVENT]), .up_rdata(unit_rdata[UNIT_EVENT]),
        .down_stb(event_bus_stb), .down_we(event_bus_we), .down_addr(event_bus_addr),
        .down_wdata(event_bus_wdata), .down_ack(event_bus_ack), .down_rdata(event_bus_rdata)
    );


    // ADC receivers
    wire [63:0] left_words, right_words;
    wire        left_started, right_started;
    wire [3:0]  left_phase, right_phase;
    wire        left_slip, right_slip, left_aligned, right_aligned;
    wire [66:0] left_control, right_control;
    wire        left_restart, right_restart;
    wire [127:0] left_status, right_status;
    wire [7:0]  left_loss_increment, right_loss_increment;
    wire [7:0]  left_training_increment, right_training_increment;
    wire [13:0] check_pattern;
    wire [1:0]  check_compare, check_decide, check_continuous, check_unchecked, check_skipped;
    wire [1:0]  check_failed;
    wire        check_clear, check_hold;
    wire [7:0]  left_fault, right_fault, left_mismatch, right_mismatch;
    wire        left_check_done, right_check_done;
    wire [11:0] left_check_result, right_check_result;
    wire [23:0] left_rotation, right_rotation;
    wire [7:0]  gates_done;

    adc_receiver #(.SIDE(0)) adc_left (
        .bit_clk(adc_left_bit_clk),
        .frame_in(adc_left_frame),
        .lane_in(adc_left_lane),
        .rst_adc_request(rst_adc_left_request),
        .clk_sample(clk_sample),
        .rst_sample(rst_unit[RESET_ADC_LEFT]),
        .sample_word(left_words),
        .sample_started(left_started),
        .phase_count(left_phase),
        .slip_event(left_slip),
        .aligned(left_aligned),
        .control_word(left_control),
        .fifo_restart(left_restart),
        .status_word(left_status),
        .frame_loss_increment(left_loss_increment),
        .training_increment(left_training_increment),
        .check_pattern(check_pattern),
        .check_compare(check_compare[0]),
        .check_decide(check_decide[0]),
        .check_continuous(check_continuous[0]),
        .check_unchecked(check_unchecked[0]),
        .check_clear(check_clear),
        .lane_fault(left_fault),
        .check_result(left_check_result),
        .check_done(left_check_done),
        .check_rotation(left_rotation),
        .lane_mismatch(left_mismatch)
    );

    adc_receiver #(.SIDE(1)) adc_right (
        .bit_clk(adc_right_bit_clk),
        .frame_in(adc_right_frame),
        .lane_in(adc_right_lane),
        .rst_adc_request(rst_adc_right_request),
        .clk_sample(clk_sample),
        .rst_sample(rst_unit[RESET_ADC_RIGHT]),
        .sample_word(right_words),
        .sample_started(right_started),
        .phase_count(right_phase),
        .slip_event(right_slip),
        .aligned(right_aligned),
        .control_word(right_control),
        .fifo_restart(right_restart),
        .status_word(right_status),
        .frame_loss_increment(right_loss_increment),
        .training_increment(right_training_increment),
        .check_pattern(check_pattern),
        .check_compare(check_compare[1]),
        .check_decide(check_decide[1]),
        .check_continuous(check_continuous[1]),
        .check_unchecked(check_unchecked[1]),
        .check_clear(check_clear),
        .lane_fault(right_fault),
        .check_result(right_check_result),
        .check_done(right_check_done),
        .check_rotation(right_rotation),
        .lane_mismatch(right_mismatch)
    );

    // bus of the serial control, forwarded by the ADC registers
    wire        serial_stb, serial_ack;
    wire [31:0] serial_rdata;

    adc_registers adc_control (
        .clk(clk_sample),
        .rst(rst_unit[RESET_ADC_CONTROL]),
        .reg_stb(adc_bus_stb),
        .reg_we(adc_bus_we),
        .reg_addr(adc_bus_addr),
        .reg_wdata(adc_bus_wdata),
        .reg_ack(adc_bus_ack),
        .reg_rdata(adc_bus_rdata),
        .serial_stb(serial_stb),
        .serial_ack(serial_ack),
        .serial_rdata(serial_rdata),
        .check_clear(check_clear),
        .check_failed(check_failed),
        .left_control(left_control),
        .left_restart(left_restart),
        .left_status(left_status),
        .left_frame_loss_increment(left_loss_increment),
        .left_training_increment(left_training_increment),
        .left_slip_event(left_slip),
        .left_phase_count(left_phase),
        .left_word_flags(left_words[15:14]),
        .left_lane_fault(left_fault),
        .left_check_done(left_check_done),
        .left_check_result(left_check_result),
        .left_check_rotation(left_rotation),
        .left_lane_mismatch(left_mismatch),
        .left_check_skipped(check_skipped[0]),
        .right_control(right_control),
        .right_restart(right_restart),
        .right_status(right_status),
        .right_frame_loss_increment(right_loss_increment),
        .right_training_increment(right_training_increment),
        .right_slip_event(right_slip),
        .right_phase_count(right_phase),
        .right_word_flags(right_words[15:14]),
        .right_lane_fault(right_fault),
        .right_check_done(right_check_done),
        .right_check_result(right_check_result),
        .right_check_rotation(right_rotation),
        .right_lane_mismatch(right_mismatch),
        .right_check_skipped(check_skipped[1])
    );

    // Pulse timer
    wire        fire, interval_start;
    wire [31:0] pulse_number;
    wire [15:0] sample_count;
    wire [7:0]  mode_load;
    wire [31:0] generation;
    wire [15:0] pulse_interval;

    pulse_timer timer (
        .clk(clk_sample),
        .rst(rst_unit[RESET_TIMER]),
        .reg_stb(timer_bus_stb),
        .reg_we(timer_bus_we),
        .reg_addr(timer_bus_addr),
        .reg_wdata(timer_bus_wdata),
        .reg_ack(timer_bus_ack),
        .reg_rdata(timer_bus_rdata),
        .fire(fire),
        .pulse_number(pulse_number),
        .sample_count(sample_count),
        .interval_start(interval_start),
        .mode_load(mode_load),
        .generation(generation),
        .pulse_interval(pulse_interval)
    );

    // ADC serial control and lane check schedule
    wire        spi_clock_next, spi_data_next, spi_drive_next, spi_data_in;
    wire [1:0]  spi_select_next;

    adc_serial_control serial_control (
        .clk(clk_sample),
        .rst(rst_unit[RESET_ADC_CONTROL]),
        .reg_stb(serial_stb),
        .reg_we(adc_bus_we),
        .reg_addr(adc_bus_addr[6:0]),
        .reg_wdata(adc_bus_wdata),
        .reg_ack(serial_ack),
        .reg_rdata(serial_rdata),
        .fire(fire),
        .pulse_number(pulse_number[4:0]),
        .sample_count(sample_count),
        .pulse_interval(pulse_interval),
        .gates_done(gates_done),
        .aligned({right_aligned, left_aligned}),
        .sample_started({right_started, left_started}),
        .check_pattern(check_pattern),
        .check_compare(check_compare),
        .check_decide(check_decide),
        .check_continuous(check_continuous),
        .check_unchecked(check_unchecked),
        .check_clear(check_clear),
        .check_skipped(check_skipped),
        .check_hold(check_hold),
        .spi_clock(spi_clock_next),
        .spi_select_n(spi_select_next),
        .spi_data_out(spi_data_next),
        .spi_data_drive(spi_drive_next),
        .spi_data_in(spi_data_in)
    );

    // Probes: front ends and transmit sequencers
    wire [7:0]   read_enable;
    wire [5:0]   read_gate_left, read_gate_right;
    wire [415:0] records;
    wire [7:0]   freq_select;
    wire [255:0] active_frequency;
    wire [127:0] active_decimation;
    wire [111:0] dac_words;
    wire [15:0]  probe_ack;
    wire [511:0] probe_rdata;

    // The register bus and the mode words travel along two chains of hops,
    // probes 0 to 3 and probes 4 to 7, so no bus net crosses from the centre
    // to every probe. Index 0 of each chain is the centre end.
    wire [4:0]   left_stb, left_we, left_ack, right_stb, right_we, right_ack;
    wire [19:0]  left_addr [0:4];
    wire [19:0]  right_addr [0:4];
    wire [31:0]  left_wdata [0:4];
    wire [31:0]  right_wdata [0:4];
    wire [31:0]  left_rdata [0:4];
    wire [31:0]  right_rdata [0:4];
    wire [51:0]  left_mode [0:4];
    wire [51:0]  right_mode [0:4];

    assign left_stb[0] = unit_stb[UNIT_FRONT];
    assign left_we[0] = reg_we;
    assign left_addr[0] = reg_addr;
    assign left_wdata[0] = reg_wdata;
    assign right_stb[0] = unit_stb[UNIT_FRONT];
    assign right_we[0] = reg_we;
    assign right_addr[0] = reg_addr;
    assign right_wdata[0] = reg_wdata;
    assign left_ack[4] = 1'b0;
    assign left_rdata[4] = 32'd0;
    assign right_ack[4] = 1'b0;
    assign right_rdata[4] = 32'd0;
    assign left_mode[4] = 52'd0;
    assign right_mode[4] = 52'd0;

    // load the mode words every fourth cycle
    reg [1:0] mode_phase;
    wire      mode_load_word = mode_phase == 2'd0;

    always @(posedge clk_sample) begin
        if (rst_unit[RESET_COLLECTOR])
            mode_phase <= 2'd0;
        else
            mode_phase <= mode_phase + 2'd1;
    end

    genvar probe;
    generate
        for (probe = 0; probe < 8; probe = probe + 1) begin : probes
            wire [15:0] sample_word;

            if (probe < 4) begin : left_side
                assign sample_word = left_words[16*probe +: 16];
            end else begin : right_side
                assign sample_word = right_words[16*(probe-4) +: 16];
            end

            // take the probe's hop of its side's chain
            localparam HOP = probe < 4 ? probe + 1 : probe - 3;

            wire        probe_stb, probe_we, probe_receive, probe_transmit;
            wire [19:0] probe_addr;
            wire [31:0] probe_wdata;
            wire [31:0] probe_answer = (probe_ack[2*probe] ? probe_rdata[64*probe +: 32] : 32'd0) |
                                       (probe_ack[2*probe+1] ? probe_rdata[64*probe+32 +: 32] : 32'd0);
            wire        probe_answered = probe_ack[2*probe] | probe_ack[2*probe+1];
            localparam [2:0] PROBE_INDEX = probe;
            wire [51:0] mode_own = {1'b1, PROBE_INDEX, active_decimation[16*probe +: 16],
                                    active_frequency[32*probe +: 32]};

            if (probe < 4) begin : left_hop
                register_hop hop (
                    .clk(clk_sample), .rst(rst_unit[RESET_PROBE + probe]),
                    .in_stb(left_stb[HOP-1]), .in_we(left_we[HOP-1]), .in_addr(left_addr[HOP-1]),
                    .in_wdata(left_wdata[HOP-1]), .in_ack(left_ack[HOP-1]), .in_rdata(left_rdata[HOP-1]),
                    .out_stb(left_stb[HOP]), .out_we(left_we[HOP]), .out_addr(left_addr[HOP]),
                    .out_wdata(left_wdata[HOP]), .out_ack(left_ack[HOP]), .out_rdata(left_rdata[HOP]),
                    .local_ack(probe_answered), .local_rdata(probe_answer)
                );
                mode_hop mode (
                    .clk(clk_sample), .load(mode_load_word), .own(mode_own),
                    .previous(left_mode[HOP]), .word(left_mode[HOP-1])
                );
                assign probe_stb = left_stb[HOP];
                assign probe_we = left_we[HOP];
                assign probe_addr = left_addr[HOP];
                assign probe_wdata = left_wdata[HOP];
            end else begin : right_hop
                register_hop hop (
                    .clk(clk_sample), .rst(rst_unit[RESET_PROBE + probe]),
                    .in_stb(right_stb[HOP-1]), .in_we(right_we[HOP-1]), .in_addr(right_addr[HOP-1]),
                    .in_wdata(right_wdata[HOP-1]), .in_ack(right_ack[HOP-1]), .in_rdata(right_rdata[HOP-1]),
                    .out_stb(right_stb[HOP]), .out_we(right_we[HOP]), .out_addr(right_addr[HOP]),
                    .out_wdata(right_wdata[HOP]), .out_ack(right_ack[HOP]), .out_rdata(right_rdata[HOP]),
                    .local_ack(probe_answered), .local_rdata(probe_answer)
                );
                mode_hop mode (
                    .clk(clk_sample), .load(mode_load_word), .own(mode_own),
                    .previous(right_mode[HOP]), .word(right_mode[HOP-1])
                );
                assign probe_stb = right_stb[HOP];
                assign probe_we = right_we[HOP];
                assign probe_addr = right_addr[HOP];
                assign probe_wdata = right_wdata[HOP];
            end

            // split the probe's strobe: offsets 0x00 to 0x1F go to the
            // receiver, 0x20 to 0x2F and the burst program to the sequencer
            assign probe_receive = probe_addr[19:8] == 12'h010 + probe && probe_addr[7:5] == 3'd0;
            assign probe_transmit = (probe_addr[19:8] == 12'h010 + probe && probe_addr[7:4] == 4'h2) ||
                                    probe_addr[19:10] == 10'h0C0 + probe;

            rx_front_end receive (
                .clk(clk_sample),
                .rst(rst_unit[RESET_PROBE + probe]),
                .fire(fire),
                .pulse_parity(pulse_number[0]),
                .interval_start(interval_start),
                .mode_load(mode_load[probe]),
                .generation(generation[4*probe +: 4]),
                .adc_word(sample_word),
                .adc_started(probe < 4 ? left_started : right_started),
                .adc_phase(probe < 4 ? left_phase : right_phase),
                .reg_stb(probe_stb && probe_receive),
                .reg_we(probe_we),
                .reg_addr(probe_addr),
                .reg_wdata(probe_wdata),
                .reg_ack(probe_ack[2*probe]),
                .reg_rdata(probe_rdata[64*probe +: 32]),
                .freq_select(freq_select[probe]),
                .active_frequency(active_frequency[32*probe +: 32]),
                .active_spacing(active_decimation[16*probe +: 16]),
                .read_enable(read_enable[probe]),
                .read_gate(probe < 4 ? read_gate_left : read_gate_right),
                .record(records[52*probe +: 52]),
                .gates_done(gates_done[probe])
            );

            tx_sequencer transmit (
                .clk(clk_sample),
                .rst(rst_unit[RESET_PROBE + probe]),
                .fire(fire),
                .interval_start(interval_start),
                .mode_load(mode_load[probe]),
                .freq_select(freq_select[probe]),
                .reg_stb(probe_stb && probe_transmit),
                .reg_we(probe_we),
                .reg_addr(probe_addr),
                .reg_wdata(probe_wdata),
                .reg_ack(probe_ack[2*probe+1]),
                .reg_rdata(probe_rdata[64*probe+32 +: 32]),
                .dac_data(dac_words[14*probe +: 14])
            );
        end
    endgenerate

    // Only the addressed probe answers, so the two chains are merged by OR
    assign unit_ack[UNIT_FRONT]   = left_ack[0] | right_ack[0];
    assign unit_rdata[UNIT_FRONT] = (left_ack[0] ? left_rdata[0] : 32'd0) |
                                    (right_ack[0] ? right_rdata[0] : 32'd0);

    // Copy the mode words near the clutter notch and the profile fit
    wire [255:0] notch_frequency, profile_frequency;
    wire [127:0] profile_spacing;
    // The notch reads no spacing.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] notch_spacing;
    /* verilator lint_on UNUSEDSIGNAL */

    probe_mode_table notch_modes (
        .clk(clk_sample), .rst(rst_unit[RESET_NOTCH]),
        .left_word(left_mode[0]), .right_word(right_mode[0]),
        .frequency(notch_frequency), .spacing(notch_spacing)
    );

    probe_mode_table profile_modes (
        .clk(clk_sample), .rst(rst_unit[RESET_PROFILE]),
        .left_word(left_mode[0]), .right_word(right_mode[0]),
        .frequency(profile_frequency), .spacing(profile_spacing)
    );

`ifndef SYNTHESIS
    // Check that every access strobed into the probe chains is answered
    // exactly once, by one chain, within the chain's answer time.
    reg        chain_pending;
    reg [4:0]  chain_wait;
    reg [4:0]  chain_limit;
    reg [19:0] chain_addr;

    always @(posedge clk_sample) begin
        if (rst_unit[RESET_DECODER]) begin
            chain_pending <= 1'b0;
        end else begin
            if (unit_stb[UNIT_FRONT]) begin
                chain_pending <= 1'b1;
                chain_wait <= 5'd0;
                chain_addr <= reg_addr;
                // two cycles per hop to probe k mod 4 and back, and up to
                // three in the probe and the merge at the decoder
                chain_limit <= 5'd2 * ({3'd0, reg_addr[19:16] == 4'h3 ? reg_addr[11:10] : reg_addr[9:8]} + 5'd1)
                               + 5'd3;
            end else if (chain_pending) begin
                chain_wait <= chain_wait + 5'd1;
            end

            if ((left_ack[0] || right_ack[0]) && (!chain_pending || unit_stb[UNIT_FRONT])) begin
                $display("%t register chains: an answer with no access pending", $time);
                $stop;
            end
            if (left_ack[0] && right_ack[0]) begin
                $display("%t register chains: both chains answer", $time);
                $stop;
            end
            if ((left_ack[0] || right_ack[0]) && chain_pending && !unit_stb[UNIT_FRONT]) begin
                chain_pending <= 1'b0;
                if (chain_wait > chain_limit) begin
                    $display("%t register chains: 0x%05h answered after %0d cycles, limit %0d", $time,
                             chain_addr, chain_wait, chain_limit);
                    $stop;
                end
            end
        end
    end

    // The tables trail the front ends by up to eight cycles. Check that an
    // entry equals its probe's word once the word has held for eight cycles,
    // and that the notch and the profile fit only read an entry then.
    reg [3:0]  mode_age [0:7];
    reg [47:0] mode_last [0:7];
    reg [7:0]  mode_settled;
    integer    mode_entry;

    always @* begin
        for (mode_entry = 0; mode_entry < 8; mode_entry = mode_entry + 1)
            mode_settled[mode_entry] = mode_age[mode_entry] >= 4'd8 && mode_last[mode_entry] ==
                {active_decimation[16*mode_entry +: 16], active_frequency[32*mode_entry +: 32]};
    end

    always @(posedge clk_sample) begin
        for (mode_entry = 0; mode_entry < 8; mode_entry = mode_entry + 1) begin
            mode_last[mode_entry] <= {active_decimation[16*mode_entry +: 16], active_frequency[32*mode_entry +: 32]};
            if (mode_last[mode_entry] != {active_decimation[16*mode_entry +: 16], active_frequency[32*mode_entry +: 32]})
                mode_age[mode_entry] <= 4'd0;
            else if (mode_age[mode_entry] != 4'd15)
                mode_age[mode_entry] <= mode_age[mode_entry] + 4'd1;

            if (!rst_unit[RESET_NOTCH] && !rst_unit[RESET_PROFILE] && mode_settled[mode_entry] &&
                (notch_frequency[32*mode_entry +: 32] != active_frequency[32*mode_entry +: 32] ||
                 profile_frequency[32*mode_entry +: 32] != active_frequency[32*mode_entry +: 32] ||
                 profile_spacing[16*mode_entry +: 16] != active_decimation[16*mode_entry +: 16])) begin
                $display("%t mode table: probe %0d differs from its front end", $time, mode_entry);
                $stop;
            end
        end

        if (!rst_unit[RESET_NOTCH] && notch.control == 3'd1 && !mode_settled[notch.serve]) begin
            $display("%t mode table: the notch reads probe %0d within eight cycles of a change", $time,
                     notch.serve);
            $stop;
        end
        if (!rst_unit[RESET_PROFILE] && (profile.mode_sampling || profile.step == profile.S_FIT_START) &&
            !mode_settled[profile.mode_select]) begin
            $display("%t mode table: the profile fit reads probe %0d within eight cycles of a change",
                     $time, profile.mode_select);
            $stop;
        end
    end
`endif


    // Gate collector
    wire        gate_valid;
    wire [8:0]  gate_slot;
    wire [17:0] gate_i, gate_q;
    wire [15:0] gate_status;
    wire [31:0] gate_pulse;

    gate_collector collector (
        .clk(clk_sample),
        .rst(rst_unit[RESET_COLLECTOR]),
        .fire(fire),
        .pulse_number(pulse_number),
        .read_enable(read_enable),
        .read_gate_left(read_gate_left),
        .read_gate_right(read_gate_right),
        .records(records),
        .gate_valid(gate_valid),
        .gate_slot(gate_slot),
        .gate_i(gate_i),
        .gate_q(gate_q),
        .gate_status(gate_status),
        .gate_pulse(gate_pulse)
    );

    // Clutter notch
    wire         notch_valid, notch_ready;
    wire [8:0]   notch_slot;
    wire [15:0]  notch_i, notch_q, notch_status;
    wire [31:0]  notch_pulse;
    wire         echo_valid;
    wire [8:0]   echo_slot;
    wire [31:0]  echo_power, echo_interval;
    wire [5:0]   echo_count;
    wire [255:0] wall_frequency;
    wire [63:0]  settling_count;
    wire         wall_valid;
    wire [2:0]   wall_probe;
    wire [15:0]  wall_proximal, wall_distal;
    wire         track_valid;
    wire [2:0]   track_probe;
    wire [31:0]  track_pulse;
    wire [23:0]  track_proximal, track_distal;

    clutter_notch notch (
        .clk(clk_sample),
        .rst(rst_unit[RESET_NOTCH]),
        .gate_valid(gate_valid),
        .gate_slot(gate_slot),
        .gate_i(gate_i),
        .gate_q(gate_q),
        .gate_status(gate_status),
        .gate_pulse(gate_pulse),
        .notch_valid(notch_valid),
        .notch_slot(notch_slot),
        .notch_i(notch_i),
        .notch_q(notch_q),
        .notch_status(notch_status),
        .notch_pulse(notch_pulse),
        .probe_frequency(notch_frequency),
        .pulse_interval(pulse_interval),
        .wall_valid(wall_valid),
        .wall_probe(wall_probe),
        .wall_proximal(wall_proximal),
        .wall_distal(wall_distal),
        .track_valid(track_valid),
        .track_probe(track_probe),
        .track_pulse(track_pulse),
        .track_proximal(track_proximal),
        .track_distal(track_distal),
        .wall_frequency(wall_frequency),
        .settling_count(settling_count),
        .echo_valid(echo_valid),
        .echo_slot(echo_slot),
        .echo_power(echo_power),
        .echo_interval(echo_interval),
        .echo_count(echo_count),
        .reg_stb(notch_bus_stb),
        .reg_we(notch_bus_we),
        .reg_addr(notch_bus_addr),
        .reg_wdata(notch_bus_wdata),
        .reg_ack(notch_bus_ack),
        .reg_rdata(notch_bus_rdata),
        .ready(notch_ready)
    );

    // Corner turn, SDRAM and capture
    wire        win_valid;
    wire [8:0]  win_slot;
    wire [31:0] win_interval;
    wire [6:0]  win_index;
    wire [15:0] win_i, win_q;
    wire        overrun_valid;
    wire [2:0]  overrun_probe;
    wire [31:0] overrun_pulse;
    wire        capture_trigger, capture_read, capture_empty;
    wire        capture_frozen, sdram_ready, tile_overrun, trigger_ignored, capture_dropped;
    wire [31:0] capture_word;
    wire        sdram_cke_next, sdram_cs_n_next, sdram_ras_n_next, sdram_cas_n_next;
    wire        sdram_we_n_next, sdram_dq_drive;
    wire [1:0]  sdram_ba_next;
    wire [12:0] sdram_a_next;
    wire [3:0]  sdram_dqm_next;
    wire [31:0] sdram_dq_out, sdram_dq_in;

    corner_turn memory (
        .clk_sample(clk_sample),
        .rst_sample(rst_unit[RESET_MEMORY]),
        .clk_sdram(clk_sdram),
        .rst_sdram(rst_sdram),
        .clk_usb(clk_usb),
        .rst_usb(rst_usb),
        .notch_valid(notch_valid),
        .notch_slot(notch_slot),
        .notch_i(notch_i),
        .notch_q(notch_q),
        .notch_status(notch_status),
        .notch_pulse(notch_pulse),
        .capture_trigger(capture_trigger),
        .win_valid(win_valid),
        .win_slot(win_slot),
        .win_interval(win_interval),
        .win_index(win_index),
        .win_i(win_i),
        .win_q(win_q),
        .overrun_valid(overrun_valid),
        .overrun_probe(overrun_probe),
        .overrun_pulse(overrun_pulse),
        .reg_stb(capture_bus_stb),
        .reg_we(capture_bus_we),
        .reg_addr(capture_bus_addr),
        .reg_wdata(capture_bus_wdata),
        .reg_ack(capture_bus_ack),
        .reg_rdata(capture_bus_rdata),
        .capture_read(capture_read),
        .capture_word(capture_word),
        .capture_empty(capture_empty),
        .sdram_cke(sdram_cke_next),
        .sdram_cs_n(sdram_cs_n_next),
        .sdram_ras_n(sdram_ras_n_next),
        .sdram_cas_n(sdram_cas_n_next),
        .sdram_we_n(sdram_we_n_next),
        .sdram_ba(sdram_ba_next),
        .sdram_a(sdram_a_next),
        .sdram_dqm(sdram_dqm_next),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_oe(sdram_dq_drive),
        .sdram_dq_in(sdram_dq_in),
        .capture_frozen(capture_frozen),
        .sdram_ready(sdram_ready),
        .tile_overrun(tile_overrun),
        .trigger_ignored(trigger_ignored),
        .capture_dropped(capture_dropped)
    );

    // FFT, spectra and estimator
    wire        fft_valid;
    wire [8:0]  fft_slot;
    wire [31:0] fft_interval;
    wire [6:0]  fft_bin;
    wire [17:0] fft_re, fft_im;
    wire        est_valid;
    wire [8:0]  est_slot;
    wire [31:0] est_interval, est_power;
    wire [15:0] est_freq;
    wire [7:0]  est_flags;

    fft128 fft (
        .clk(clk_sample),
        .rst(rst_unit[RESET_FFT]),
        .win_valid(win_valid),
        .win_slot(win_slot),
        .win_interval(win_interval),
        .win_index(win_index),
        .win_i(win_i),
        .win_q(win_q),
        .fft_valid(fft_valid),
        .fft_slot(fft_slot),
        .fft_interval(fft_interval),
        .fft_bin(fft_bin),
        .fft_re(fft_re),
        .fft_im(fft_im)
    );

    spectra_store spectra (
        .clk(clk_sample),
        .rst(rst_unit[RESET_SPECTRA]),
        .interval_start(interval_start),
        .fft_valid(fft_valid),
        .fft_bin(fft_bin),
        .fft_slot(fft_slot),
        .fft_interval(fft_interval),
        .fft_re(fft_re),
        .fft_im(fft_im),
        .notch_valid(notch_valid),
        .notch_slot(notch_slot),
        .notch_status(notch_status),
        .notch_pulse(notch_pulse),
        .overrun_valid(overrun_valid),
        .overrun_probe(overrun_probe),
        .overrun_pulse(overrun_pulse),
        .settle_count(settling_count),
        .track_valid(track_valid),
        .track_probe(track_probe),
        .track_proximal(track_proximal),
        .track_distal(track_distal),
        .reg_stb(spectra_bus_stb),
        .reg_we(spectra_bus_we),
        .reg_addr(spectra_bus_addr),
        .reg_wdata(spectra_bus_wdata),
        .reg_ack(spectra_bus_ack),
        .reg_rdata(spectra_bus_rdata),
        .est_valid(est_valid),
        .est_slot(est_slot),
        .est_interval(est_interval),
        .est_power(est_power),
        .est_freq(est_freq),
        .est_flags(est_flags)
    );

    // Profile fit and flow
    wire        result_valid;
    wire [2:0]  result_probe;
    wire [31:0] wall_interval;

    profile_fit profile (
        .clk(clk_sample),
        .rst(rst_unit[RESET_PROFILE]),
        .interval_start(interval_start),
        .mode_load(mode_load),
        .pulse_number(pulse_number),
        .echo_valid(echo_valid),
        .echo_slot(echo_slot),
        .echo_power(echo_power),
        .echo_interval(echo_interval),
        .echo_count(echo_count),
        .est_valid(est_valid),
        .est_slot(est_slot),
        .est_interval(est_interval),
        .est_power(est_power),
        .est_freq(est_freq),
        .est_flags(est_flags),
        .active_frequency(profile_frequency),
        .active_decimation(profile_spacing),
        .pulse_interval(pulse_interval),
        .reg_stb(profile_bus_stb),
        .reg_we(profile_bus_we),
        .reg_addr(profile_bus_addr),
        .reg_wdata(profile_bus_wdata),
        .reg_ack(profile_bus_ack),
        .reg_rdata(profile_bus_rdata),
        .wall_valid(wall_valid),
        .wall_probe(wall_probe),
        .wall_interval(wall_interval),
        .wall_proximal(wall_proximal),
        .wall_distal(wall_distal),
        .result_valid(result_valid),
        .result_probe(result_probe)
    );

    // Event and audio settings
    wire        event_enable;
    wire [7:0]  event_probes, event_ratio;
    wire [31:0] event_min_power;
    wire [6:0]  event_min_gates, event_max_gates;
    wire [3:0]  event_artifact, event_idle_shift, audio_shift;
    wire [15:0] event_max_length;
    wire [47:0] audio_gates;
    wire [31:0] event_count, artifact_count, forced_end_count, last_interval;
    wire        last_seen, forced_end_strobe, any_reload;
    wire [2:0]  last_probe;
    wire [63:0] last_gates;
    wire [15:0] probe_states;
    wire        stamp_valid, audio_missed, audio_running;
    wire [15:0] stamp;
    wire [31:0] stamp_pulse, audio_requests;

    host_registers event_settings (
        .clk(clk_sample),
        .rst(rst_unit[RESET_EVENT_SETTINGS]),
        .interval_start(interval_start),
        .reg_stb(event_bus_stb),
        .reg_we(event_bus_we),
        .reg_addr(event_bus_addr),
        .reg_wdata(event_bus_wdata),
        .reg_ack(event_bus_ack),
        .reg_rdata(event_bus_rdata),
        .event_enable(event_enable),
        .event_probes(event_probes),
        .event_ratio(event_ratio),
        .event_min_power(event_min_power),
        .event_min_gates(event_min_gates),
        .event_max_gates(event_max_gates),
        .event_artifact(event_artifact),
        .event_max_length(event_max_length),
        .event_idle_shift(event_idle_shift),
        .audio_shift(audio_shift),
        .audio_gates(audio_gates),
        .event_count(event_count),
        .artifact_count(artifact_count),
        .forced_end_count(forced_end_count),
        .last_seen(last_seen),
        .last_probe(last_probe),
        .last_interval(last_interval),
        .last_gates(last_gates),
        .probe_states(probe_states),
        .audio_requests(audio_requests),
        .audio_last_stamp(stamp),
        .audio_last_pulse(stamp_pulse[15:0])
    );

    // Event detector
    event_detector events (
        .clk(clk_sample),
        .rst(rst_unit[RESET_EVENTS]),
        .interval_start(interval_start),
        .mode_load(mode_load),
        .pulse_number(pulse_number),
        .est_valid(est_valid),
        .est_slot(est_slot),
        .est_interval(est_interval),
        .est_power(est_power),
        .est_flags(est_flags),
        .enable(event_enable),
        .probe_mask(event_probes),
        .ratio(event_ratio),
        .min_power(event_min_power),
        .min_gates(event_min_gates),
        .max_gates(event_max_gates),
        .artifact_probes(event_artifact),
        .max_length(event_max_length),
        .idle_shift(event_idle_shift),
        .capture_trigger(capture_trigger),
        .forced_end_strobe(forced_end_strobe),
        .event_count(event_count),
        .artifact_count(artifact_count),
        .forced_end_count(forced_end_count),
        .last_seen(last_seen),
        .last_probe(last_probe),
        .last_interval(last_interval),
        .last_gates(last_gates),
        .probe_states(probe_states),
        .any_reload(any_reload)
    );

    // Audio
    wire       i2s_bclk_next, i2s_lrclk_next;
    wire [7:0] i2s_data_next;
    wire [47:0] audio_gates_near;
    wire [3:0]  audio_shift_near;
    wire [63:0] settling_count_near;

    // Register the audio settings and the settling counts beside the audio
    // output, because their path from the event registers across the die set
    // clk_sample at grade 7. They change only at an interval start, long before
    // the first record of the interval reaches the direction split.
    fanout_register #(.WIDTH(116)) audio_settings (
        .clk(clk_sample), .d({settling_count, audio_gates, audio_shift}),
        .q({settling_count_near, audio_gates_near, audio_shift_near})
    );

    audio_output audio (
        .clk_sample(clk_sample),
        .rst_sample(rst_unit[RESET_AUDIO]),
        .clk_audio(clk_audio),
        .rst_audio(rst_audio),
        .fire(fire),
        .sample_count(sample_count),
        .pulse_number(pulse_number),
        .pulse_interval(pulse_interval),
        .notch_valid(notch_valid),
        .notch_slot(notch_slot),
        .notch_i(notch_i),
        .notch_q(notch_q),
        .notch_status(notch_status),
        .settling_count(settling_count_near),
        .audio_gates(audio_gates_near),
        .audio_shift(audio_shift_near),
        .stamp_valid(stamp_valid),
        .stamp(stamp),
        .stamp_pulse(stamp_pulse),
        .request_count(audio_requests),
        .missed_strobe(audio_missed),
        .running(audio_running),
        .i2s_bclk(i2s_bclk_next),
        .i2s_lrclk(i2s_lrclk_next),
        .i2s_data(i2s_data_next)
    );

    // Host bridge and register decoder
    wire        bus_ready, bus_stb, bus_we, bus_ack;
    wire        timeout_strobe, unmapped_strobe;
    wire [19:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;
    wire [1:0]  bus_outcome;
    wire [31:0] usb_data_in, usb_data_out;
    wire [3:0]  usb_be_out;
    wire        usb_data_drive, usb_txe_n_in, usb_rxf_n_in;
    wire        usb_wr_n_next, usb_rd_n_next, usb_oe_n_next, usb_siwu_n_next, usb_reset_n_next;
    (* keep *) wire flash_clock /* verilator public */;

    wire        reconfig_drive;

    host_bridge host (
        .clk_usb(clk_usb),
        .rst_usb(rst_usb),
        .clk_sample(clk_sample),
        .rst_sample(rst_unit[RESET_HOST]),
        .usb_data_in(usb_data_in),
        .usb_data_out(usb_data_out),
        .usb_be_out(usb_be_out),
        .usb_data_drive(usb_data_drive),
        .usb_txe_n(usb_txe_n_in),
        .usb_rxf_n(usb_rxf_n_in),
        .usb_wr_n(usb_wr_n_next),
        .usb_rd_n(usb_rd_n_next),
        .usb_oe_n(usb_oe_n_next),
        .usb_siwu_n(usb_siwu_n_next),
        .usb_reset_n(usb_reset_n_next),
        .capture_read(capture_read),
        .capture_word(capture_word),
        .capture_empty(capture_empty),
        .spi_clock(flash_clock),
        .spi_cs_n(flash_cs_n),
        .spi_mosi(flash_mosi),
        .spi_miso(flash_miso),
        .bus_ready(bus_ready),
        .bus_stb(bus_stb),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .bus_outcome(bus_outcome),
        .check_hold(check_hold),
        .reconfig_drive(reconfig_drive)
    );

    wire [287:0] unit_rdata_flat;

    genvar unit;
    generate
        for (unit = 0; unit < 9; unit = unit + 1) begin : answers
            assign unit_rdata_flat[32*unit +: 32] = unit_rdata[unit];
        end
    endgenerate

    register_decoder decoder (
        .clk(clk_sample),
        .rst(rst_unit[RESET_DECODER]),
        .bus_ready(bus_ready),
        .bus_stb(bus_stb),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .bus_outcome(bus_outcome),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .unit_stb(unit_stb),
        .unit_ack(unit_ack),
        .unit_rdata(unit_rdata_flat),
        .timeout_strobe(timeout_strobe),
        .unmapped_strobe(unmapped_strobe)
    );

    global_registers #(.IMAGE_SLOT(IMAGE_SLOT)) global_control (
        .clk(clk_sample),
        .rst(rst_unit[RESET_GLOBAL]),
        .reg_stb(unit_stb[UNIT_GLOBAL]),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(unit_ack[UNIT_GLOBAL]),
        .reg_rdata(unit_rdata[UNIT_GLOBAL]),
        .status({7'd0, audio_running, any_reload, capture_frozen, sdram_ready, right_aligned,
                 left_aligned, pll_locked}),
        .error_strobe({3'd0, check_failed, capture_dropped, trigger_ignored, tile_overrun,
                       |right_loss_increment, |left_loss_increment, right_slip, left_slip,
                       forced_end_strobe, audio_missed, 2'b00}),
        .timeout_strobe(timeout_strobe),
        .unmapped_strobe(unmapped_strobe),
        .reset_request(software_reset)
    );

    // Flash clock pin
    USRMCLK flash_clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

    // DAC pins, each probe's with its own reset copy
    wire [111:0] dac_pins_q;

    genvar dac;
    generate
        for (dac = 0; dac < 8; dac = dac + 1) begin : dac_pins
            io_output_register #(.WIDTH(14)) register (
                .clk(clk_sample),
                .rst(rst_sample_pins[dac]),
                .d(dac_words[14*dac +: 14]),
                .q(dac_pins_q[14*dac +: 14])
            );
        end
    endgenerate

    assign {dac7_data, dac6_data, dac5_data, dac4_data, dac3_data, dac2_data, dac1_data, dac0_data} = dac_pins_q;

    // SDRAM pins
    // Keep CKE high and the device deselected during a reset, because a
    // reset of clk_sdram alone can come while rows are open.
    io_output_register #(
        .WIDTH(24),
        .RESET_VALUE({1'b1, 4'b1111, 4'hF, 2'b00, 13'd0})
    ) sdram_command_pins (
        .clk(clk_sdram),
        .rst(rst_sdram_pins),
        .d({sdram_cke_next, sdram_cs_n_next, sdram_ras_n_next, sdram_cas_n_next, sdram_we_n_next,
            sdram_dqm_next, sdram_ba_next, sdram_a_next}),
        .q({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_dqm, sdram_ba, sdram_a})
    );

    io_bidir_register #(.WIDTH(32)) sdram_data_pins (
        .clk(clk_sdram),
        .rst(rst_sdram_pins),
        .d(sdram_dq_out),
        .drive(sdram_dq_drive),
        .q(sdram_dq_in),
        .pin(sdram_dq)
    );

    // Forward the shifted clock through an I/O cell DDR register
    ODDRX1F sdram_clock_pin (
        .SCLK(clk_sdram_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk)
    );

    // USB pins
    // Every data and byte-enable pin has its own tristate register, because
    // one enable register cannot sit in 36 I/O cells. The flags read as 1
    // during a reset, so no transfer is seen.
    wire [3:0] usb_be_in;

    io_bidir_register #(.WIDTH(36)) usb_data_pins (
        .clk(clk_usb),
        .rst(rst_usb_pins),
        .d({usb_be_out, usb_data_out}),
        .drive(usb_data_drive),
        .q({usb_be_in, usb_data_in}),
        .pin({usb_be, usb_data})
    );

    io_input_register #(.WIDTH(2), .RESET_VALUE(2'b11)) usb_flag_pins (
        .clk(clk_usb),
        .rst(rst_usb_pins),
        .pin({usb_txe_n, usb_rxf_n}),
        .q({usb_txe_n_in, usb_rxf_n_in})
    );

    io_output_register #(.WIDTH(5), .RESET_VALUE(5'b11111)) usb_control_pins (
        .clk(clk_usb),
        .rst(rst_usb_pins),
        .d({usb_wr_n_next, usb_rd_n_next, usb_oe_n_next, usb_siwu_n_next, usb_reset_n_next}),
        .q({usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n})
    );

    assign usb_wakeup_n = 1'bz;
    assign usb_gpio     = 2'bzz;

    // I2S pins
    io_output_register #(.WIDTH(10)) i2s_pins (
        .clk(clk_audio),
        .rst(rst_audio_pins),
        .d({i2s_bclk_next, i2s_lrclk_next, i2s_data_next}),
        .q({i2s_bclk, i2s_lrclk, i2s_data})
    );

    // ADC serial control pins, chip selects high and the data line released during reset
    io_output_register #(.WIDTH(3), .RESET_VALUE(3'b110)) adc_spi_pins (
        .clk(clk_sample),
        .rst(rst_sample_pins[8]),
        .d({spi_select_next, spi_clock_next}),
        .q({adc_spi_cs_n, adc_spi_sclk})
    );

    io_bidir_register #(.WIDTH(1)) adc_spi_data_pin (
        .clk(clk_sample),
        .rst(rst_sample_pins[8]),
        .d(spi_data_next),
        .drive(spi_drive_next),
        .q(spi_data_in),
        .pin(adc_spi_sdio)
    );

    // Restart pin, open drain to PROGRAMN
    io_open_drain reconfig_pin (
        .clk(clk_usb),
        .rst(rst_usb_pins),
        .drive_low(reconfig_drive),
        .pin(reconfig_n)
    );

    // Board outputs
    reg [25:0] heartbeat;

    always @(posedge clk_sample) begin
        if (rst_sample)
            heartbeat <= 26'd0;
        else
            heartbeat <= heartbeat + 26'd1;
    end

    assign status_led = {heartbeat[25], pll_locked};

    // Outputs kept for probing and for units still to come
    wire unused = &{1'b0, usb_be_in, notch_ready,
                    track_pulse, wall_frequency, result_valid, result_probe, wall_interval,
                    stamp_valid, stamp_pulse[31:16], left_training_increment,
                    right_training_increment};

endmodule
