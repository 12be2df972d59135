// DELAYF simulation model

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    // Delay of one tap in ps. The value is assumed and must be confirmed
    // against the device data sheet, as the clock plan states.
    localparam integer TAP_PS = 25;

    reg [6:0] tap;
    reg       delayed;

    // Edges in flight, each with the time at which it leaves
    reg [63:0] due [0:3];
    reg [3:0]  level;
    reg [2:0]  head, tail;
    event      queued;

    // Start low, as every bench drives the pins, so an idle lane is never
    // unknown
    initial begin
        tap = DEL_VALUE;
        delayed = 1'b0;
        head = 3'd0;
        tail = 3'd0;
    end

    // Step on the falling edge of MOVE, up for DIRECTION 0, never past a limit
    always @(negedge MOVE or negedge LOADN) begin
        if (!LOADN)
            tap <= DEL_VALUE;
        else if (DIRECTION && tap != 7'd0)
            tap <= tap - 7'd1;
        else if (!DIRECTION && tap != 7'd127)
            tap <= tap + 7'd1;
    end

    // Queue every edge with the tap in use when it arrives. A delayed
    // assignment in the process that watches A would lose edges, because
    // the Verilator scheduler suspends that process for the whole delay,
    // which can exceed one bit. At tap 0 with nothing queued the edge passes
    // at once, so runs that never move a tap pay nothing for the queue.
    /* verilator lint_off MULTIDRIVEN */
    always @(A) begin
        if (tap == 7'd0 && head == tail) begin
            delayed = A;
        end else if (tail - head == 3'd4) begin
            $display("DELAYF %m: FAIL more than four edges in flight");
            $fatal(1);
        end else begin
            due[tail[1:0]] = $time + tap * TAP_PS;
            level[tail[1:0]] = A;
            tail = tail + 3'd1;
            -> queued;
        end
    end

    // Release the queued edges in order. The process sleeps on an event
    // rather than on wait (head != tail), because Verilator evaluates a
    // wait expression again at every time step of the whole design.
    always begin
        if (head != tail) begin
            /* verilator lint_off ZERODLY */
            if (due[head[1:0]] > $time)
                #(due[head[1:0]] - $time);
            /* verilator lint_on ZERODLY */
            delayed = level[head[1:0]];
            head = head + 3'd1;
        end else
            @(queued);
    end
    /* verilator lint_on MULTIDRIVEN */

    assign Z = delayed;
    assign CFLAG = DIRECTION ? (tap == 7'd0) : (tap == 7'd127);

    wire unused = &{1'b0, DEL_MODE == "USER_DEFINED"};

endmodule
