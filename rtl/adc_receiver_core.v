// ADC receive path fabric

module adc_receiver_core (
    input  wire         clk_adc,
    input  wire         rst_adc_request,
    input  wire [35:0]  capture_bits,
    input  wire [8:0]   cflag,
    output wire         rst_adc_early,
    output reg  [8:0]   move,
    output reg  [8:0]   direction,

    input  wire         clk_sample,
    input  wire         rst_sample,
    output wire [63:0]  sample_word,
    output wire         sample_started,
    output wire [3:0]   phase_count,
    output wire         slip_event,
    output wire         aligned,

    input  wire [66:0]  control_word,
    input  wire         fifo_restart,
    output wire [127:0] status_word,
    output reg  [7:0]   frame_loss_increment,
    output reg  [7:0]   training_increment,

    input  wire [13:0]  check_pattern,
    input  wire         check_compare,
    input  wire         check_decide,
    input  wire         check_continuous,
    input  wire         check_unchecked,
    input  wire         check_clear,
    output wire [7:0]   lane_fault,
    output wire [11:0]  check_result,
    output wire         check_done,
    output wire [23:0]  check_rotation,
    output wire [7:0]   lane_mismatch
);

    // Domain resets. The common toggle receiver takes the crossing reset
    // synchronously, which is safe because each half is released on its own
    // clock.
    /* verilator lint_off SYNCASYNCNET */
    wire rst_cross_adc, rst_cross_sample;
    /* verilator lint_on SYNCASYNCNET */

    // The last stage is a reset_stage, so that the receiver can build
    // copies of it beside the lane delays.
    wire rst_adc;

    reset_sync #(.STAGES(2)) adc_reset (
        .clk(clk_adc), .rst_in(rst_adc_request), .rst_out(rst_adc_early)
    );

    reset_stage adc_reset_main (
        .clk(clk_adc), .rst_in(rst_adc_request), .d(rst_adc_early), .q(rst_adc)
    );

    crossing_reset cross_reset (
        .clk_a(clk_adc), .rst_a(rst_adc),
        .clk_b(clk_sample), .rst_b(rst_sample),
        .rst_cross_a(rst_cross_adc), .rst_cross_b(rst_cross_sample)
    );

    // Control from clk_sample
    wire [66:0] control_adc;
    wire        control_update;

    adc_handshake #(.WIDTH(67), .RESET_VALUE(67'd6)) control_crossing (
        .source_clk(clk_sample), .source_rst(rst_cross_sample), .source_data(control_word),
        .destination_clk(clk_adc), .destination_rst(rst_cross_adc),
        .destination_data(control_adc), .destination_update(control_update)
    );

    // Retrain toggle, reloaded from the first word after a reset
    reg control_seen, last_toggle, retrain_request;

    always @(posedge clk_adc or posedge rst_cross_adc) begin
        if (rst_cross_adc) begin
            control_seen <= 1'b0;
            last_toggle <= 1'b0;
            retrain_request <= 1'b0;
        end else begin
            retrain_request <= control_update && control_seen && (control_adc[0] != last_toggle);
            if (control_update) begin
                control_seen <= 1'b1;
                last_toggle <= control_adc[0];
            end
        end
    end

    // Lane delays, one tap per four cycles toward the target. The taps hold
    // until the first control word after a reset of either side, because
    // the crossing reads as every target 0 before it.
    reg  [6:0]  tap [0:8];
    reg  [1:0]  step_phase;
    wire [8:0]  on_target;

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : lane
            wire [6:0] tap_target = control_adc[4 + 7*g +: 7];

            assign on_target[g] = (tap[g] == tap_target);

            always @(posedge clk_adc or posedge rst_adc) begin
                if (rst_adc) begin
                    tap[g] <= 7'd0;
                    move[g] <= 1'b0;
                    direction[g] <= 1'b0;
                end else if (control_seen && step_phase == 2'd0 && tap[g] != tap_target) begin
                    move[g] <= 1'b1;
                    direction[g] <= (tap_target < tap[g]);
                end else if (step_phase == 2'd2 && move[g]) begin
                    move[g] <= 1'b0;
                    tap[g] <= direction[g] ? tap[g] - 7'd1 : tap[g] + 7'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk_adc or posedge rst_adc) begin
        if (rst_adc)
            step_phase <= 2'd0;
        else
            step_phase <= step_phase + 2'd1;
    end

    // Hold the frame search after a reset of the ADC domain until every tap
    // is back on its target. A lane whose delay moves during the search can
    // settle one bit away from the frame lane, and no frame error shows it.
    reg taps_ready;

    always @(posedge clk_adc or posedge rst_adc) begin
        if (rst_adc)
            taps_ready <= 1'b0;
        else if (control_seen && &on_target)
            taps_ready <= 1'b1;
    end

    // Register the target offset beside the aligner, because its path from
    // the control word through the slip decision set clk_adc at grade 7. It
    // follows the word one cycle later and resets with it.
    reg [2:0] target_offset;

    always @(posedge clk_adc or posedge rst_cross_adc) begin
        if (rst_cross_adc)
            target_offset <= 3'd3;
        else
            target_offset <= control_adc[3:1];
    end

    // Gearbox and alignment
    wire        slot_valid, slot_slip, slot_marker;
    wire [56:0] slot_data;
    wire        locked, aligned_once;
    wire [2:0]  accepted_offset, active_target;
    wire [7:0]  frame_loss_count, training_count;

    adc_aligner aligner (
        .clk(clk_adc), .rst(rst_adc),
        .capture_bits(capture_bits),
        .target_offset(target_offset),
        .retrain_request(retrain_request || !taps_ready),
        .slot_valid(slot_valid), .slot_data(slot_data), .slot_marker(slot_marker),
        .slip(slot_slip),
        .locked(locked), .aligned_once(aligned_once),
        .accepted_offset(accepted_offset), .active_target(active_target),
        .frame_loss_count(frame_loss_count), .training_count(training_count)
    );

    // Status to clk_sample
    wire [62:0] taps_flat = {tap[8], tap[7], tap[6], tap[5], tap[4], tap[3], tap[2], tap[1], tap[0]};
    wire [95:0] status_adc = {taps_flat, cflag, training_count, frame_loss_count,
                              active_target, accepted_offset, aligned_once, locked};
    wire [95:0] status_sample;
    wire        status_update;

    adc_handshake #(.WIDTH(96)) status_crossing (
        .source_clk(clk_adc), .source_rst(rst_cross_adc), .source_data(status_adc),
        .destination_clk(clk_sample), .destination_rst(rst_cross_sample),
        .destination_data(status_sample), .destination_update(status_update)
    );

    // Event counts as increments, reloaded from the first word after a reset
    reg       status_seen;
    reg [7:0] last_loss, last_training;

    always @(posedge clk_sample or posedge rst_cross_sample) begin
        if (rst_cross_sample) begin
            status_seen <= 1'b0;
            last_loss <= 8'd0;
            last_training <= 8'd0;
            frame_loss_increment <= 8'd0;
            training_increment <= 8'd0;
        end else begin
            frame_loss_increment <= 8'd0;
            training_increment <= 8'd0;
            if (status_update) begin
                status_seen <= 1'b1;
                last_loss <= status_sample[15:8];
                last_training <= status_sample[23:16];
                if (status_seen) begin
                    frame_loss_increment <= status_sample[15:8] - last_loss;
                    training_increment <= status_sample[23:16] - last_training;
                end
            end
        end
    end

    // Sample FIFO
    wire [4:0] level;
    wire [6:0] fill_sum, fill_reference;
    wire [2:0] slip_cause;
    wire [3:0] channel_flag;
    wire       word_frame_error;

    adc_sample_fifo fifo (
        .write_clk(clk_adc), .write_rst(rst_cross_adc),
        .write_valid(slot_valid), .write_data(slot_data), .write_marker(slot_marker),
        .write_slip(slot_slip),
        .read_clk(clk_sample), .read_rst(rst_cross_sample), .rst_sample(rst_sample),
        .restart_request(fifo_restart), .channel_flag(channel_flag),
        .sample_word(sample_word), .word_frame_error(word_frame_error), .started(sample_started),
        .phase_count(phase_count), .slip_event(slip_event), .slip_cause(slip_cause),
        .level(level), .fill_sum(fill_sum), .fill_reference(fill_reference)
    );

    // Lane check on the probe words
    adc_lane_check lane_check (
        .clk(clk_sample), .rst(rst_sample),
        .sample_word(sample_word), .sample_started(sample_started), .frame_error(word_frame_error),
        .check_pattern(check_pattern), .check_compare(check_compare), .check_decide(check_decide),
        .check_continuous(check_continuous), .check_unchecked(check_unchecked),
        .check_clear(check_clear), .lane_fault(lane_fault), .check_result(check_result),
        .check_done(check_done), .check_rotation(check_rotation), .lane_mismatch(lane_mismatch),
        .channel_flag(channel_flag)
    );

    assign aligned = status_sample[0];
    assign status_word = {9'd0, slip_cause, fill_reference, fill_sum, level, sample_started,
                          status_sample};

endmodule
