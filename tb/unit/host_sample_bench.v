// Host clk_sample side for timing

module host_sample_bench (
    input  wire         clk_sample,
    input  wire         rst_sample,
    input  wire         clk_audio,
    input  wire         rst_audio,

    input  wire         fire,
    input  wire [15:0]  sample_count,
    input  wire [31:0]  pulse_number,
    input  wire [15:0]  pulse_interval,
    input  wire         interval_start,
    input  wire [7:0]   mode_load,

    input  wire         est_valid,
    input  wire [8:0]   est_slot,
    input  wire [31:0]  est_interval,
    input  wire [31:0]  est_power,
    input  wire [7:0]   est_flags,

    input  wire         notch_valid,
    input  wire [8:0]   notch_slot,
    input  wire [15:0]  notch_i,
    input  wire [15:0]  notch_q,
    input  wire [15:0]  notch_status,
    input  wire [63:0]  settling_count,

    output wire         bus_ready,
    input  wire         bus_stb,
    input  wire         bus_we,
    input  wire [19:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output wire         bus_ack,
    output wire [31:0]  bus_rdata,
    output wire [1:0]   bus_outcome,

    output wire [8:0]   unit_stb,
    output wire         reg_we,
    output wire [19:0]  reg_addr,
    output wire [31:0]  reg_wdata,
    input  wire [8:0]   unit_ack,
    input  wire [287:0] unit_rdata,

    input  wire [15:0]  status,
    input  wire [15:0]  error_strobe,
    output wire [5:0]   reset_request,

    output wire         capture_trigger,
    output wire         stamp_valid,
    output wire [15:0]  stamp,
    output wire [31:0]  stamp_pulse,
    output wire         i2s_bclk,
    output wire         i2s_lrclk,
    output wire [7:0]   i2s_data
);

    wire timeout_strobe, unmapped_strobe;
    wire global_ack, host_ack;
    wire [31:0] global_rdata, host_rdata;

    register_decoder decoder (
        .clk(clk_sample), .rst(rst_sample),
        .bus_ready(bus_ready), .bus_stb(bus_stb), .bus_we(bus_we), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_outcome(bus_outcome),
        .unit_stb(unit_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .unit_ack({unit_ack[8:5], host_ack, unit_ack[3:1], global_ack}),
        .unit_rdata({unit_rdata[287:160], host_rdata, unit_rdata[127:32], global_rdata}),
        .timeout_strobe(timeout_strobe), .unmapped_strobe(unmapped_strobe)
    );

    wire forced_end_strobe, missed_strobe, any_reload, running;

    global_registers global_control (
        .clk(clk_sample), .rst(rst_sample),
        .reg_stb(unit_stb[0]), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(global_ack), .reg_rdata(global_rdata),
        .status({status[15:10], running, any_reload, status[7:0]}),
        .error_strobe({error_strobe[15:4], forced_end_strobe, missed_strobe, 2'b00}),
        .timeout_strobe(timeout_strobe), .unmapped_strobe(unmapped_strobe),
        .reset_request(reset_request)
    );

    wire        event_enable;
    wire [7:0]  event_probes, event_ratio;
    wire [31:0] event_min_power;
    wire [6:0]  event_min_gates, event_max_gates;
    wire [3:0]  event_artifact, event_idle_shift, audio_shift;
    wire [15:0] event_max_length;
    wire [47:0] audio_gates;
    wire [31:0] event_count, artifact_count, forced_end_count, last_interval, request_count;
    wire        last_seen;
    wire [2:0]  last_probe;
    wire [63:0] last_gates;
    wire [15:0] probe_states;

    host_registers registers (
        .clk(clk_sample), .rst(rst_sample), .interval_start(interval_start),
        .reg_stb(unit_stb[4]), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(host_ack), .reg_rdata(host_rdata),
        .event_enable(event_enable), .event_probes(event_probes), .event_ratio(event_ratio),
        .event_min_power(event_min_power), .event_min_gates(event_min_gates),
        .event_max_gates(event_max_gates), .event_artifact(event_artifact),
        .event_max_length(event_max_length), .event_idle_shift(event_idle_shift),
        .audio_shift(audio_shift), .audio_gates(audio_gates),
        .event_count(event_count), .artifact_count(artifact_count),
        .forced_end_count(forced_end_count), .last_seen(last_seen), .last_probe(last_probe),
        .last_interval(last_interval), .last_gates(last_gates), .probe_states(probe_states),
        .audio_requests(request_count), .audio_last_stamp(stamp), .audio_last_pulse(stamp_pulse[15:0])
    );

    event_detector events (
        .clk(clk_sample), .rst(rst_sample),
        .interval_start(interval_start), .mode_load(mode_load), .pulse_number(pulse_number),
        .est_valid(est_valid), .est_slot(est_slot), .est_interval(est_interval),
        .est_power(est_power), .est_flags(est_flags),
        .enable(event_enable), .probe_mask(event_probes), .ratio(event_ratio),
        .min_power(event_min_power), .min_gates(event_min_gates), .max_gates(event_max_gates),
        .artifact_probes(event_artifact), .max_length(event_max_length), .idle_shift(event_idle_shift),
        .capture_trigger(capture_trigger), .forced_end_strobe(forced_end_strobe),
        .event_count(event_count), .artifact_count(artifact_count),
        .forced_end_count(forced_end_count), .last_seen(last_seen), .last_probe(last_probe),
        .last_interval(last_interval), .last_gates(last_gates), .probe_states(probe_states),
        .any_reload(any_reload)
    );

    audio_output audio (
        .clk_sample(clk_sample), .rst_sample(rst_sample), .clk_audio(clk_audio), .rst_audio(rst_audio),
        .fire(fire), .sample_count(sample_count), .pulse_number(pulse_number),
        .pulse_interval(pulse_interval),
        .notch_valid(notch_valid), .notch_slot(notch_slot), .notch_i(notch_i), .notch_q(notch_q),
        .notch_status(notch_status), .settling_count(settling_count),
        .audio_gates(audio_gates), .audio_shift(audio_shift),
        .stamp_valid(stamp_valid), .stamp(stamp), .stamp_pulse(stamp_pulse),
        .request_count(request_count), .missed_strobe(missed_strobe), .running(running),
        .i2s_bclk(i2s_bclk), .i2s_lrclk(i2s_lrclk), .i2s_data(i2s_data)
    );

    wire unused_inputs = &{1'b0, status[9:8], error_strobe[3:0], unit_ack[4], unit_ack[0],
                           unit_rdata[159:128], unit_rdata[31:0]};

endmodule
