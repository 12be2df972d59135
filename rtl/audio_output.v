// Audio path

module audio_output (
    input  wire         clk_sample,
    input  wire         rst_sample,
    input  wire         clk_audio,
    input  wire         rst_audio,

    // pulse timing and notched records
    input  wire         fire,
    input  wire [15:0]  sample_count,
    input  wire [31:0]  pulse_number,
    input  wire [15:0]  pulse_interval,
    input  wire         notch_valid,
    input  wire [8:0]   notch_slot,
    input  wire [15:0]  notch_i,
    input  wire [15:0]  notch_q,
    input  wire [15:0]  notch_status,
    input  wire [63:0]  settling_count,

    // active settings
    input  wire [47:0]  audio_gates,
    input  wire [3:0]   audio_shift,

    // request stamps and counts, in clk_sample
    output wire         stamp_valid,
    output wire [15:0]  stamp,
    output wire [31:0]  stamp_pulse,
    output wire [31:0]  request_count,
    output wire         missed_strobe,
    output reg          running,

    // I2S, registered in clk_audio
    output wire         i2s_bclk,
    output wire         i2s_lrclk,
    output wire [7:0]   i2s_data
);

    wire rst_cross_sample, rst_cross_audio;

    crossing_reset cross_reset (
        .clk_a(clk_sample), .rst_a(rst_sample),
        .clk_b(clk_audio), .rst_b(rst_audio),
        .rst_cross_a(rst_cross_sample), .rst_cross_b(rst_cross_audio)
    );

    // Only the settings change bit of the status decides the mute.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] status_word = notch_status;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        muted_valid;
    wire [8:0]  muted_slot;
    wire [15:0] muted_i, muted_q;

    audio_mute muting (
        .clk(clk_sample),
        .rst(rst_sample),
        .notch_valid(notch_valid),
        .notch_slot(notch_slot),
        .notch_i(notch_i),
        .notch_q(notch_q),
        .notch_change(status_word[5]),
        .gates(audio_gates),
        .settling_count(settling_count),
        .muted_valid(muted_valid),
        .muted_slot(muted_slot),
        .muted_i(muted_i),
        .muted_q(muted_q)
    );

    wire        next_write;
    wire [2:0]  next_probe;
    wire [15:0] next_forward, next_reverse;

    audio_split split (
        .clk(clk_sample),
        .rst(rst_sample),
        .notch_valid(muted_valid),
        .notch_slot(muted_slot),
        .notch_i(muted_i),
        .notch_q(muted_q),
        .gates(audio_gates),
        .shift(audio_shift),
        .next_write(next_write),
        .next_probe(next_probe),
        .next_forward(next_forward),
        .next_reverse(next_reverse)
    );

    wire         request_sample, answer_sample;
    wire [255:0] answer_words;

    audio_interpolator interpolator (
        .clk(clk_sample),
        .rst(rst_sample),
        .fire(fire),
        .sample_count(sample_count),
        .pulse_number(pulse_number),
        .pulse_interval(pulse_interval),
        .next_write(next_write),
        .next_probe(next_probe),
        .next_forward(next_forward),
        .next_reverse(next_reverse),
        .request(request_sample),
        .answer(answer_sample),
        .answer_words(answer_words),
        .stamp_valid(stamp_valid),
        .stamp(stamp),
        .stamp_pulse(stamp_pulse),
        .request_count(request_count)
    );

    // request towards clk_sample, answer and missed frames back
    wire request_audio, answer_audio, missed_audio;
    wire request_level, answer_level, missed_level;

    toggle_send send_request (.clk(clk_audio), .rst(rst_cross_audio), .event_in(request_audio), .level(request_level));
    toggle_receive take_request (.clk(clk_sample), .rst(rst_cross_sample), .level_in(request_level), .event_out(request_sample));

    toggle_send send_answer (.clk(clk_sample), .rst(rst_cross_sample), .event_in(answer_sample), .level(answer_level));
    toggle_receive take_answer (.clk(clk_audio), .rst(rst_cross_audio), .level_in(answer_level), .event_out(answer_audio));

    toggle_send send_missed (.clk(clk_audio), .rst(rst_cross_audio), .event_in(missed_audio), .level(missed_level));
    toggle_receive take_missed (.clk(clk_sample), .rst(rst_cross_sample), .level_in(missed_level), .event_out(missed_strobe));

    audio_i2s master (
        .clk(clk_audio),
        .rst(rst_audio),
        .request(request_audio),
        .answer(answer_audio),
        .answer_words(answer_words),
        .missed(missed_audio),
        .i2s_bclk(i2s_bclk),
        .i2s_lrclk(i2s_lrclk),
        .i2s_data(i2s_data)
    );

    // running while frames are answered
    always @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample)
            running <= 1'b0;
        else if (missed_strobe)
            running <= 1'b0;
        else if (answer_sample)
            running <= 1'b1;
    end

endmodule
