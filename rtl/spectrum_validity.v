// Spectrum validity tracker

module spectrum_validity (
    input  wire        clk,
    input  wire        rst,

    input  wire        notch_valid,
    input  wire [8:0]  notch_slot,
    input  wire [15:0] notch_status,
    input  wire [31:0] notch_pulse,

    input  wire        overrun_valid,
    input  wire [2:0]  overrun_probe,
    input  wire [31:0] overrun_pulse,

    input  wire [63:0] settle_count,

    input  wire [2:0]  query_probe,
    input  wire [7:0]  query_interval,
    output reg  [4:0]  query_flags,
    output reg         query_select
);

    localparam [8:0] AGE_LIMIT = 9'd511;

    function [8:0] age_plus(input [8:0] age, input [31:0] step);
        reg [9:0] sum;
        begin
            sum = {1'b0, age} + {1'b0, step[8:0]};
            age_plus = (step[31:9] != 0 || sum[9]) ? AGE_LIMIT : sum[8:0];
        end
    endfunction

    // keep the history of each probe
    reg [7:0]  seen;
    reg [31:0] last_pulse [0:7];
    reg [8:0]  age_flagged [0:7];
    reg [8:0]  age_change [0:7];
    reg [8:0]  age_overrun [0:7];
    reg [7:0]  select;

    // keep four verdicts per probe
    reg [31:0] verdict_filled;
    reg [7:0]  verdict_tag [0:31];
    reg [7:0]  verdict_settle [0:31];
    reg [31:0] verdict_flagged, verdict_change, verdict_overrun;
    reg [31:0] verdict_select;

    // hold one status record and one overrun report until the datapath is free
    reg        held_valid;
    reg [2:0]  held_probe;
    reg        held_select, held_change, held_good;
    reg [31:0] held_pulse;
    reg        report_valid;
    reg [2:0]  report_probe;
    reg [31:0] report_pulse;

    // Only the record of gate 0 carries news, and the status bits other than
    // 0, 5 and 6 do not decide the verdict.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] status_word = notch_status;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       status_in = notch_valid && notch_slot[5:0] == 6'd0;

    // run one event at a time through four register stages
    reg        step_1, step_2, step_3;
    reg        is_overrun_1, is_overrun_2, is_overrun_3;
    wire       start = !step_1 && !step_2 && !step_3 && (report_valid || held_valid);
    wire       start_overrun = report_valid;

    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
            report_valid <= 1'b0;
        end else begin
            if (status_in)
                held_valid <= 1'b1;
            else if (start && !start_overrun)
                held_valid <= 1'b0;
            if (overrun_valid)
                report_valid <= 1'b1;
            else if (start && start_overrun)
                report_valid <= 1'b0;
        end
        if (status_in) begin
            held_probe <= notch_slot[8:6];
            held_select <= status_word[6];
            held_change <= status_word[5];
            held_good <= status_word[0];
            held_pulse <= notch_pulse;
        end
        if (overrun_valid) begin
            report_probe <= overrun_probe;
            report_pulse <= overrun_pulse;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            step_1 <= 1'b0;
            step_2 <= 1'b0;
            step_3 <= 1'b0;
        end else begin
            step_1 <= start;
            step_2 <= step_1;
            step_3 <= step_2;
        end
        is_overrun_1 <= start_overrun;
        is_overrun_2 <= is_overrun_1;
        is_overrun_3 <= is_overrun_2;
    end

    // take the event and the state of its probe
    reg [2:0]  probe_1;
    reg [31:0] pulse_1;
    reg        select_in_1, change_1, good_1;
    reg        seen_1;
    reg [31:0] last_1;
    reg [8:0]  flagged_1, change_age_1, overrun_age_1;
    reg        select_1;
    reg [7:0]  settle_1;

    wire [2:0] probe_0 = start_overrun ? report_probe : held_probe;

    always @(posedge clk) begin
        if (start) begin
            probe_1 <= probe_0;
            pulse_1 <= start_overrun ? report_pulse : held_pulse;
            select_in_1 <= held_select;
            change_1 <= held_change;
            good_1 <= held_good;
            seen_1 <= seen[probe_0];
            last_1 <= last_pulse[probe_0];
            flagged_1 <= age_flagged[probe_0];
            change_age_1 <= age_change[probe_0];
            overrun_age_1 <= age_overrun[probe_0];
            select_1 <= select[probe_0];
            settle_1 <= settle_count[probe_0*8 +: 8];
        end
    end

    // restart on the first record or a pulse number going back
    reg [2:0]  probe_2;
    reg [31:0] pulse_2, missing_2, gap_2, distance_2;
    reg [8:0]  flagged_2, change_age_2, overrun_age_2;
    reg        select_2, select_in_2;
    reg        change_2, good_2, seen_2, closing_2;
    reg [7:0]  closed_2;
    reg [7:0]  settle_2;

    wire        reseed_1 = !seen_1 || pulse_1 <= last_1;
    wire [31:0] base_last_1 = reseed_1 ? pulse_1 - 32'd1 : last_1;
    wire [26:0] closed_1 = pulse_1[31:5] - 27'd1;

    always @(posedge clk) begin
        probe_2 <= probe_1;
        pulse_2 <= pulse_1;
        seen_2 <= seen_1;
        flagged_2 <= reseed_1 ? 9'd0 : flagged_1;
        change_age_2 <= reseed_1 ? AGE_LIMIT : change_age_1;
        overrun_age_2 <= is_overrun_1 ? overrun_age_1 : reseed_1 ? AGE_LIMIT : overrun_age_1;
        select_2 <= reseed_1 ? select_in_1 : select_1;
        select_in_2 <= select_in_1;
        change_2 <= change_1;
        good_2 <= good_1;
        settle_2 <= settle_1;
        closing_2 <= pulse_1[31:5] != base_last_1[31:5] && pulse_1[31:5] != 27'd0;
        closed_2 <= closed_1[7:0];
        missing_2 <= {closed_1, 5'b11111} - base_last_1;
        gap_2 <= pulse_1 - 32'd1 - base_last_1;
        distance_2 <= pulse_1 > last_1 ? 32'd0 : last_1 - pulse_1;
    end

    // age the history and judge the closed interval
    reg [2:0]  probe_3;
    reg [31:0] pulse_3;
    reg [8:0]  flagged_3, change_age_3, overrun_age_3;
    reg        select_3, select_in_3;
    reg        seen_3, closing_3;
    reg        verdict_flagged_3, verdict_change_3, verdict_overrun_3;
    reg [7:0]  closed_3, settle_3;

    wire [9:0] limit_2 = 10'd127 + {2'b00, settle_2};
    wire [8:0] close_flagged_2 = missing_2 != 0 ? 9'd0 : flagged_2;
    wire [8:0] close_change_2 = age_plus(change_age_2, missing_2);
    wire [8:0] close_overrun_2 = age_plus(overrun_age_2, missing_2);
    wire [8:0] step_flagged_2 = age_plus(gap_2 != 0 ? 9'd0 : flagged_2, 32'd1);
    wire [8:0] step_change_2 = age_plus(age_plus(change_age_2, gap_2), 32'd1);
    wire [8:0] step_overrun_2 = age_plus(age_plus(overrun_age_2, gap_2), 32'd1);
    wire [8:0] reported_age_2 = age_plus(9'd0, distance_2);

    always @(posedge clk) begin
        probe_3 <= probe_2;
        pulse_3 <= pulse_2;
        seen_3 <= seen_2;
        select_3 <= select_2;
        select_in_3 <= select_in_2;
        closing_3 <= closing_2;
        closed_3 <= closed_2;
        settle_3 <= settle_2;
        verdict_flagged_3 <= {1'b0, close_flagged_2} <= limit_2;
        verdict_change_3 <= {1'b0, close_change_2} <= limit_2;
        verdict_overrun_3 <= {1'b0, close_overrun_2} <= limit_2;
        if (is_overrun_2) begin
            flagged_3 <= flagged_2;
            change_age_3 <= change_age_2;
            overrun_age_3 <= reported_age_2 < overrun_age_2 ? reported_age_2 : overrun_age_2;
        end else begin
            flagged_3 <= (!change_2 && !good_2) ? 9'd0 : step_flagged_2;
            change_age_3 <= change_2 ? 9'd0 : step_change_2;
            overrun_age_3 <= step_overrun_2;
        end
    end

    // write back
    wire [4:0] close_entry = {probe_3, closed_3[1:0]};
    integer e;

    always @(posedge clk) begin
        if (rst) begin
            seen <= 8'd0;
            verdict_filled <= 32'd0;
        end else if (step_3 && !is_overrun_3) begin
            seen[probe_3] <= 1'b1;
            last_pulse[probe_3] <= pulse_3;
            age_flagged[probe_3] <= flagged_3;
            age_change[probe_3] <= change_age_3;
            age_overrun[probe_3] <= overrun_age_3;
            select[probe_3] <= select_in_3;
            if (closing_3) begin
                verdict_filled[close_entry] <= 1'b1;
                verdict_tag[close_entry] <= closed_3;
                verdict_settle[close_entry] <= settle_3;
                verdict_flagged[close_entry] <= verdict_flagged_3;
                verdict_change[close_entry] <= verdict_change_3;
                verdict_overrun[close_entry] <= verdict_overrun_3;
                verdict_select[close_entry] <= select_3;
            end
        end else if (step_3 && is_overrun_3 && seen_3) begin
            age_overrun[probe_3] <= overrun_age_3;
            for (e = 0; e < 4; e = e + 1)
                if (verdict_filled[{probe_3, e[1:0]}] && reaches(verdict_tag[{probe_3, e[1:0]}],
                        verdict_settle[{probe_3, e[1:0]}], pulse_3[12:0]))
                    verdict_overrun[{probe_3, e[1:0]}] <= 1'b1;
        end
    end

    // test whether a kept window, extended by its S, holds the pulse
    function reaches(input [7:0] tag, input [7:0] entry_settle, input [12:0] pulse);
        reg [7:0] delta;
        reg [9:0] reach;
        begin
            delta = tag - pulse[12:5];
            reach = {1'b0, delta[3:0], 5'b11111} - {5'b00000, pulse[4:0]};
            reaches = delta < 8'd16 && reach <= 10'd127 + {2'b00, entry_settle};
        end
    endfunction

    // answer the store
    wire [4:0] query_entry = {query_probe, query_interval[1:0]};

    wire query_kept = verdict_filled[query_entry] && verdict_tag[query_entry] == query_interval;

    always @(posedge clk) begin
        query_select <= query_kept && verdict_select[query_entry];
        if (!query_kept)
            query_flags <= 5'b10000;
        else if (verdict_flagged[query_entry] || verdict_change[query_entry] ||
                 verdict_overrun[query_entry])
            query_flags <= {1'b0, verdict_overrun[query_entry], verdict_change[query_entry],
                            verdict_flagged[query_entry], 1'b0};
        else
            query_flags <= 5'b00001;
    end

endmodule
