// CIC stage

module cic_stage #(
    parameter SATURATE = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [5:0]  length_minus_one,
    input  wire [3:0]  decimation_minus_one,
    input  wire [2:0]  shift,

    input  wire        in_valid,
    input  wire [17:0] in_i,
    input  wire [17:0] in_q,
    input  wire        in_start,
    input  wire        in_clear,
    input  wire        in_parity,

    output reg         out_valid,
    output reg  [17:0] out_i,
    output reg  [17:0] out_q,
    output reg         out_start,
    output reg         out_clear,
    output reg         out_parity
);

    // The delay line is one block RAM. Its word is read in the cycle before the
    // input that uses it and lands in old_i_1/old_q_1 a cycle later, so the sum
    // keeps the timing of an asynchronous read.
    (* ram_style = "block", no_rw_check *)
    reg [35:0] line [0:63];
    reg [35:0] line_word;
    reg [5:0]  write_address;
    reg [6:0]  fill;

    wire [6:0] fill_now = in_clear ? 7'd0 : fill;
    wire       full     = fill_now > {1'b0, length_minus_one};
    wire       single   = length_minus_one == 6'd0;

    // address the word leaving the sum at the next input
    wire [5:0] read_address = write_address - length_minus_one - {5'd0, !in_valid};

    always @(posedge clk) begin
        if (in_valid)
            line[write_address] <= {in_i, in_q};
        line_word <= line[read_address];
    end

    always @(posedge clk) begin
        if (rst) begin
            write_address <= 6'd0;
            fill <= 7'd0;
        end else if (in_valid) begin
            write_address <= write_address + 6'd1;
            fill <= fill_now[6] ? 7'd64 : fill_now + 7'd1;
        end
    end

    // register the new, previous and oldest word
    reg        valid_1, start_1, clear_1, parity_1, single_1;
    reg [17:0] new_i_1, new_q_1, previous_i_1, previous_q_1, old_i_1, old_q_1;

    always @(posedge clk) begin
        valid_1 <= !rst && in_valid;
        start_1 <= in_start;
        clear_1 <= in_clear;
        parity_1 <= in_parity;
        single_1 <= single;
        if (in_valid) begin
            new_i_1 <= in_i;
            new_q_1 <= in_q;
            previous_i_1 <= full ? new_i_1 : 18'd0;
            previous_q_1 <= full ? new_q_1 : 18'd0;
        end
        old_i_1 <= full ? line_word[35:18] : 18'd0;
        old_q_1 <= full ? line_word[17:0] : 18'd0;
    end

    // At a length of one the leaving word was written in the cycle of its read,
    // where the block RAM gives no defined data, so take it from the register.
    wire [17:0] leaving_i = single_1 ? previous_i_1 : old_i_1;
    wire [17:0] leaving_q = single_1 ? previous_q_1 : old_q_1;

    // subtract the oldest word
    reg        valid_2, start_2, clear_2, parity_2;
    reg [18:0] diff_i_2, diff_q_2;

    always @(posedge clk) begin
        valid_2 <= !rst && valid_1;
        start_2 <= start_1;
        clear_2 <= clear_1;
        parity_2 <= parity_1;
        diff_i_2 <= {new_i_1[17], new_i_1} - {leaving_i[17], leaving_i};
        diff_q_2 <= {new_q_1[17], new_q_1} - {leaving_q[17], leaving_q};
    end

    // Each sum is held with 2^(shift - 1) added, so that the output shift rounds
    // half up without an adder behind it. The offset is loaded with the new shift
    // at a clear and in every reset cycle, so a reset must last two cycles. The
    // sum has one bit more than the moving sum needs, because 64 full-scale words
    // and the offset of a gate shift of 7 would wrap 24 bits.
    wire [6:0] half = shift == 3'd0 ? 7'd0 : 7'd1 << (shift - 3'd1);

    // accumulate and decimate
    reg [24:0] acc_i, acc_q;
    reg [3:0]  phase;
    reg        pending_start, pending_clear;
    reg        valid_3, start_3, clear_3, parity_3;

    wire [3:0] phase_now    = start_2 ? 4'd0 : phase;
    wire       emit         = phase_now >= decimation_minus_one;
    wire       start_merged = pending_start || start_2;
    wire       clear_merged = pending_clear || clear_2;

    always @(posedge clk) begin
        if (rst) begin
            acc_i <= {18'd0, half};
            acc_q <= {18'd0, half};
            phase <= 4'd0;
            pending_start <= 1'b0;
            pending_clear <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2 && emit;

            // Zero the sums one cycle ahead of a clear input, which saves the
            // zeroing mux in front of the adders. The update dropped here is for
            // data of the previous pulse, and every later stage clears before
            // using it, so no output changes.
            if (valid_1 && clear_1) begin
                acc_i <= {18'd0, half};
                acc_q <= {18'd0, half};
            end else if (valid_2) begin
                acc_i <= acc_i + {{6{diff_i_2[18]}}, diff_i_2};
                acc_q <= acc_q + {{6{diff_q_2[18]}}, diff_q_2};
            end

            if (valid_2) begin
                phase <= emit ? 4'd0 : phase_now + 4'd1;
                pending_start <= emit ? 1'b0 : start_merged;
                pending_clear <= emit ? 1'b0 : clear_merged;
            end
        end
        start_3 <= start_merged;
        clear_3 <= clear_merged;
        parity_3 <= parity_2;
    end

    // shift to 18 bits
    wire [24:0] shifted_i = $signed(acc_i) >>> shift;
    wire [24:0] shifted_q = $signed(acc_q) >>> shift;

    // An exact half leaves the dropped bits zero after the offset. Clear bit 0
    // there to round halves to even, because rounding them up leaves a small
    // bias of its own.
    wire [6:0] dropped = ~(7'h7F << shift);
    wire       tie_i   = shift != 3'd0 && (acc_i[6:0] & dropped) == 7'd0;
    wire       tie_q   = shift != 3'd0 && (acc_q[6:0] & dropped) == 7'd0;

    function [17:0] narrow;
        input [24:0] value;
        input        tie;
        begin
            if (SATURATE != 0 && value[24:17] != {8{value[24]}})
                narrow = value[24] ? 18'h20000 : 18'h1FFFF;
            else
                narrow = {value[17:1], value[0] && !tie};
        end
    endfunction

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid_3;
        out_i <= narrow(shifted_i, tie_i);
        out_q <= narrow(shifted_q, tie_q);
        out_start <= start_3;
        out_clear <= clear_3;
        out_parity <= parity_3;
    end

endmodule
