// ADC receive path

// The top level tells the two sides apart by SIDE, which the logic itself
// does not need.
/* verilator lint_off UNUSEDPARAM */
module adc_receiver #(
    parameter SIDE = 0
) (
    input  wire         bit_clk,
    input  wire         frame_in,
    input  wire [7:0]   lane_in,
    input  wire         rst_adc_request,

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
    output wire [7:0]   frame_loss_increment,
    output wire [7:0]   training_increment,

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

    /* verilator lint_on UNUSEDPARAM */

    // Edge clock and domain clock
    wire eclk, clk_adc;

    ECLKSYNCB edge_sync (
        .ECLKI(bit_clk), .STOP(1'b0), .ECLKO(eclk)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_adc)
    );

    // Lane delays and capture
    wire [8:0]  serial_in = {frame_in, lane_in};
    wire [8:0]  delayed, cflag, move, direction;
    wire [35:0] capture_bits;
    wire        rst_adc_early;
    wire [2:0]  rst_lanes;

    // Copy the last stage of the ADC reset for each group of three lanes, so
    // that the delays are released from a register beside them. One net from
    // the core to all nine delays took 5.9 ns at grade 7.
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : lane_reset
            reset_stage stage (
                .clk(clk_adc), .rst_in(rst_adc_request), .d(rst_adc_early), .q(rst_lanes[g])
            );
        end

        for (g = 0; g < 9; g = g + 1) begin : lane
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(serial_in[g]), .LOADN(~rst_lanes[g / 3]), .MOVE(move[g]), .DIRECTION(direction[g]),
                .Z(delayed[g]), .CFLAG(cflag[g])
            );

            IDDRX2F capture (
                .D(delayed[g]), .SCLK(clk_adc), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(capture_bits[4*g+3]), .Q1(capture_bits[4*g+2]),
                .Q2(capture_bits[4*g+1]), .Q3(capture_bits[4*g])
            );
        end
    endgenerate

    adc_receiver_core core (
        .clk_adc(clk_adc), .rst_adc_request(rst_adc_request),
        .capture_bits(capture_bits), .cflag(cflag),
        .rst_adc_early(rst_adc_early), .move(move), .direction(direction),
        .clk_sample(clk_sample), .rst_sample(rst_sample),
        .sample_word(sample_word), .sample_started(sample_started), .phase_count(phase_count),
        .slip_event(slip_event), .aligned(aligned),
        .control_word(control_word), .fifo_restart(fifo_restart), .status_word(status_word),
        .frame_loss_increment(frame_loss_increment), .training_increment(training_increment),
        .check_pattern(check_pattern), .check_compare(check_compare), .check_decide(check_decide),
        .check_continuous(check_continuous), .check_unchecked(check_unchecked),
        .check_clear(check_clear), .lane_fault(lane_fault), .check_result(check_result),
        .check_done(check_done), .check_rotation(check_rotation), .lane_mismatch(lane_mismatch)
    );

endmodule
