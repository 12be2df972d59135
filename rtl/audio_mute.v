// Audio mute after a mode change

module audio_mute (
    input  wire        clk,
    input  wire        rst,

    input  wire        notch_valid,
    input  wire [8:0]  notch_slot,
    input  wire [15:0] notch_i,
    input  wire [15:0] notch_q,
    input  wire        notch_change,

    input  wire [47:0] gates,
    input  wire [63:0] settling_count,

    output reg         muted_valid,
    output reg  [8:0]  muted_slot,
    output reg  [15:0] muted_i,
    output reg  [15:0] muted_q
);

    // find the record of the probe's audio gate
    wire [2:0] probe = notch_slot[8:6];
    reg  [5:0] gate;
    reg  [7:0] settle;
    integer g;

    always @(*) begin
        gate = 6'd0;
        settle = 8'd0;
        for (g = 0; g < 8; g = g + 1)
            if (probe == g[2:0]) begin
                gate = gates[6 * g +: 6];
                settle = settling_count[8 * g +: 8];
            end
    end

    wire taken = notch_valid && notch_slot[5:0] == gate;

    // The first record after a reset loads the count like a settings change,
    // because the notch restarts from clear state there as well.
    reg [7:0] count [0:7];
    reg [7:0] fresh;
    integer k;

    wire load = notch_change || fresh[probe];
    wire mute = load || count[probe] != 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh <= 8'hFF;
            for (k = 0; k < 8; k = k + 1)
                count[k] <= 8'd0;
        end else if (taken) begin
            fresh[probe] <= 1'b0;
            if (load)
                count[probe] <= settle;
            else if (count[probe] != 8'd0)
                count[probe] <= count[probe] - 8'd1;
        end
    end

    // pass the stream on with the muted record zeroed
    always @(posedge clk or posedge rst) begin
        if (rst)
            muted_valid <= 1'b0;
        else
            muted_valid <= notch_valid;
    end

    always @(posedge clk) begin
        muted_slot <= notch_slot;
        muted_i <= taken && mute ? 16'd0 : notch_i;
        muted_q <= taken && mute ? 16'd0 : notch_q;
    end

endmodule
