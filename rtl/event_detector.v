// Event detector

// Only the interval part of pulse_number, the valid bit of est_flags, and the
// sign or low word of some differences are used.
/* verilator lint_off UNUSEDSIGNAL */
module event_detector (
    input  wire         clk,
    input  wire         rst,

    // pulse timing
    input  wire         interval_start,
    input  wire [7:0]   mode_load,
    input  wire [31:0]  pulse_number,

    // estimator results
    input  wire         est_valid,
    input  wire [8:0]   est_slot,
    input  wire [31:0]  est_interval,
    input  wire [31:0]  est_power,
    input  wire [7:0]   est_flags,

    // active settings
    input  wire         enable,
    input  wire [7:0]   probe_mask,
    input  wire [7:0]   ratio,
    input  wire [31:0]  min_power,
    input  wire [6:0]   min_gates,
    input  wire [6:0]   max_gates,
    input  wire [3:0]   artifact_probes,
    input  wire [15:0]  max_length,
    input  wire [3:0]   idle_shift,

    output reg          capture_trigger,
    output reg          forced_end_strobe,
    output reg  [31:0]  event_count,
    output reg  [31:0]  artifact_count,
    output reg  [31:0]  forced_end_count,
    output reg          last_seen,
    output reg  [2:0]   last_probe,
    output reg  [31:0]  last_interval,
    output reg  [63:0]  last_gates,
    output wire [15:0]  probe_states,
    output wire         any_reload
);

    localparam [1:0] RELOAD = 2'd0;
    localparam [1:0] IDLE   = 2'd1;
    localparam [1:0] EVENT  = 2'd2;

    // settings of the block, latched at slot 0
    reg        block_enable;
    reg [7:0]  block_mask;
    reg [7:0]  block_ratio;
    reg [31:0] block_min_power;
    reg [6:0]  block_min_gates;
    reg [6:0]  block_max_gates;
    reg [3:0]  block_artifact;
    reg [15:0] block_last_length;
    reg [3:0]  block_shift;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            block_enable     <= 1'b0;
            block_mask       <= 8'hFF;
            block_ratio      <= 8'd64;
            block_min_power  <= 32'd1024;
            block_min_gates  <= 7'd1;
            block_max_gates  <= 7'd8;
            block_artifact   <= 4'd2;
            block_last_length <= 16'd63;
            block_shift      <= 4'd4;
        end else if (est_valid && est_slot == 9'd0) begin
            block_enable     <= enable;
            block_mask       <= probe_mask;
            block_ratio      <= ratio;
            block_min_power  <= min_power;
            block_min_gates  <= min_gates;
            block_max_gates  <= max_gates;
            block_artifact   <= artifact_probes;
            block_last_length <= (max_length == 16'd0) ? 16'd0 : max_length - 16'd1;
            block_shift      <= idle_shift;
        end
    end

    // idle levels, one per slot
    reg [31:0] idle_ram [0:511];
    reg [31:0] idle_read;
    reg        idle_write;
    reg [8:0]  idle_write_slot;
    reg [31:0] idle_write_level;

    always @(posedge clk) begin
        idle_read <= idle_ram[est_slot];
        if (idle_write)
            idle_ram[idle_write_slot] <= idle_write_level;
    end

    // stage 0: input
    reg        valid0;
    reg [8:0]  slot0;
    reg [31:0] interval0, power0;
    reg        spectrum_valid0;

    // stage 1: idle level out of the RAM register
    reg        valid1;
    reg [8:0]  slot1;
    reg [31:0] interval1, power1, level1;
    reg        usable1;

    // stage 2: threshold product and the difference to the idle level
    reg        valid2;
    reg [8:0]  slot2;
    reg [31:0] interval2, power2, level2;
    reg        usable2;
    reg [39:0] threshold2;
    reg signed [32:0] difference2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid0 <= est_valid;
            valid1 <= valid0;
            valid2 <= valid1;
        end
    end

    always @(posedge clk) begin
        slot0           <= est_slot;
        interval0       <= est_interval;
        power0          <= est_power;
        spectrum_valid0 <= est_flags[0];

        slot1     <= slot0;
        interval1 <= interval0;
        power1    <= power0;
        level1    <= idle_read;
        usable1   <= spectrum_valid0 && block_mask[slot0[8:6]];

        slot2       <= slot1;
        interval2   <= interval1;
        power2      <= power1;
        level2      <= level1;
        usable2     <= usable1;
        threshold2  <= level1 * block_ratio;
        difference2 <= $signed({1'b0, power1}) - $signed({1'b0, level1});
    end

    // mode loads, delayed to meet the results that entered with them
    reg [7:0]  mode0, mode1, mode2, mode3, mode4;
    reg [31:0] change0, change1, change2, change3, change4;


    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode0 <= 8'd0;
            mode1 <= 8'd0;
            mode2 <= 8'd0;
            mode3 <= 8'd0;
            mode4 <= 8'd0;
        end else begin
            mode0 <= interval_start ? mode_load : 8'd0;
            mode1 <= mode0;
            mode2 <= mode1;
            mode3 <= mode2;
            mode4 <= mode3;
        end
    end

    always @(posedge clk) begin
        change0 <= {5'd0, pulse_number[31:5]};
        change1 <= change0;
        change2 <= change1;
        change3 <= change2;
        change4 <= change3;
    end

    // probe state
    reg [1:0]  state       [0:7];
    reg [31:0] change      [0:7];
    reg        quiet       [0:7];
    reg [15:0] rise_length [0:7];
    reg [6:0]  hits        [0:7];
    reg [63:0] hit_mask    [0:7];
    reg        block_valid [0:7];
    reg        loaded      [0:7];
    reg        rise        [0:7];
    reg        candidate   [0:7];

    // stage 3: hit, tracking step and the count so far
    reg        valid3;
    reg [8:0]  slot3;
    reg [31:0] interval3, power3, level3;
    reg        usable3;
    reg        hit3;
    reg        first3;
    reg [6:0]  hits_before3;
    reg signed [32:0] step3;

    always @(posedge clk or posedge rst) begin
        if (rst)
            valid3 <= 1'b0;
        else
            valid3 <= valid2;
    end

    // The count of the probe is read here, a cycle before it is used. The
    // result now in stage 4 writes it at the end of this cycle, so its count
    // is forwarded when both results belong to one probe.
    wire [2:0]  probe2 = slot2[8:6];
    wire [2:0]  probe3 = slot3[8:6];
    wire [5:0]  gate3  = slot3[5:0];
    wire [6:0]  hits_after3;

    always @(posedge clk) begin
        slot3     <= slot2;
        interval3 <= interval2;
        power3    <= power2;
        level3    <= level2;
        usable3   <= usable2;
        hit3      <= (power2 > block_min_power) && ({4'd0, power2, 4'd0} > threshold2);
        step3     <= difference2 >>> block_shift;
        first3    <= slot2[5:0] == 6'd0;
        if (slot2[5:0] == 6'd0)
            hits_before3 <= 7'd0;
        else if (valid3 && probe3 == probe2)
            hits_before3 <= hits_after3;
        else
            hits_before3 <= hits[probe2];
    end

    // stage 4: level update and probe counts
    wire [31:0] tracked3 = level3 + step3[31:0];

    // A mode load that entered just before this result is applied only at
    // the end of this cycle, so it is forwarded here. The forward is taken
    // from mode3 and probe2 a cycle early, which equals mode4[probe3] and
    // keeps the selection off the path into the probe counts.
    reg         mode_pending3;

    always @(posedge clk or posedge rst) begin
        if (rst)
            mode_pending3 <= 1'b0;
        else
            mode_pending3 <= mode3[slot2[8:6]];
    end

    wire [1:0]  state3  = mode_pending3 ? RELOAD : state[probe3];
    wire [31:0] change_eff3 = mode_pending3 ? change4 : change[probe3];

    wire [31:0] age3 = interval3 - change_eff3;
    wire        counted3 = usable3 && (state3 != RELOAD) && hit3;
    wire [6:0]  hits_plus3 = hits_before3 + 7'd1;
    assign      hits_after3 = counted3 ? hits_plus3 : hits_before3;

    // compare the count both ways in parallel with the hit, then select
    wire        rise_if_miss3      = hits_before3 >= block_min_gates;
    wire        rise_if_hit3       = hits_plus3 >= block_min_gates;
    wire        candidate_if_miss3 = rise_if_miss3 && hits_before3 <= block_max_gates;
    wire        candidate_if_hit3  = rise_if_hit3 && hits_plus3 <= block_max_gates;

    always @(posedge clk) begin
        idle_write       <= 1'b0;
        idle_write_slot  <= slot3;
        idle_write_level <= power3;

        if (valid3) begin
            if (usable3 && state3 == RELOAD && !age3[31]) begin
                idle_write       <= 1'b1;
                idle_write_level <= power3;
            end else if (usable3 && state3 == IDLE && (quiet[probe3] || !hit3)) begin
                idle_write       <= 1'b1;
                idle_write_level <= tracked3;
            end
        end
    end

    // stage 5: decision for the interval
    reg        decide4;
    reg [31:0] interval4;

    integer p, k;
    reg [3:0]  rising_count;
    reg        artifact;
    reg        trigger;
    reg [2:0]  first_candidate;
    reg        any_candidate;
    reg        rising_now  [0:7];
    reg [1:0]  next_state  [0:7];
    reg        next_quiet  [0:7];
    reg [15:0] next_length [0:7];
    reg        forced      [0:7];
    reg [3:0]  forced_count;
    reg        trigger6, artifact6;
    reg [2:0]  candidate6;
    reg [3:0]  forced6;
    reg [31:0] interval6;

    // A rise length and its limit change only at a decision or with the block
    // settings, long before the next decision, so the compare of the two is
    // registered ahead of it.
    reg [7:0] at_limit;
    integer   limit_probe;

    always @(posedge clk)
        for (limit_probe = 0; limit_probe < 8; limit_probe = limit_probe + 1)
            at_limit[limit_probe] <= rise_length[limit_probe] >= block_last_length;

    always @(*) begin
        rising_count    = 4'd0;
        any_candidate   = 1'b0;
        first_candidate = 3'd0;
        for (p = 7; p >= 0; p = p - 1) begin
            if (state[p] == IDLE && block_valid[p]) begin
                rising_count = rising_count + {3'd0, rise[p]};
                if (candidate[p]) begin
                    any_candidate   = 1'b1;
                    first_candidate = p[2:0];
                end
            end
        end
        artifact = (rising_count != 4'd0) && (rising_count >= block_artifact);
        trigger  = block_enable && !artifact && any_candidate;

        forced_count = 4'd0;
        for (p = 0; p < 8; p = p + 1) begin
            next_state[p]  = state[p];
            next_quiet[p]  = quiet[p];
            next_length[p] = rise_length[p];
            rising_now[p]  = 1'b0;
            forced[p]      = 1'b0;
            if (state[p] == RELOAD) begin
                if (loaded[p]) begin
                    next_state[p]  = IDLE;
                    next_quiet[p]  = 1'b1;
                    next_length[p] = 16'd0;
                end
            end else if (block_valid[p]) begin
                if (state[p] == IDLE) begin
                    rising_now[p] = rise[p];
                    next_quiet[p] = !rise[p];
                    if (trigger && candidate[p])
                        next_state[p] = EVENT;
                end else begin
                    rising_now[p] = (hits[p] != 7'd0);
                    if (!rising_now[p]) begin
                        next_state[p] = IDLE;
                        next_quiet[p] = 1'b1;
                    end
                end
                next_length[p] = rising_now[p] ? rise_length[p] + 16'd1 : 16'd0;
                if (rising_now[p] && at_limit[p]) begin
                    next_state[p]  = RELOAD;
                    next_length[p] = 16'd0;
                    forced[p]      = 1'b1;
                    forced_count   = forced_count + 4'd1;
                end
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (k = 0; k < 8; k = k + 1) begin
                state[k]       <= RELOAD;
                change[k]      <= 32'd0;
                quiet[k]       <= 1'b1;
                rise_length[k] <= 16'd0;
                hits[k]        <= 7'd0;
                hit_mask[k]    <= 64'd0;
                block_valid[k] <= 1'b0;
                loaded[k]      <= 1'b0;
                rise[k]        <= 1'b0;
                candidate[k]   <= 1'b0;
            end
            decide4           <= 1'b0;
            interval4         <= 32'd0;
            trigger6          <= 1'b0;
            artifact6         <= 1'b0;
            candidate6        <= 3'd0;
            forced6           <= 4'd0;
            interval6         <= 32'd0;
            capture_trigger   <= 1'b0;
            forced_end_strobe <= 1'b0;
            event_count       <= 32'd0;
            artifact_count    <= 32'd0;
            forced_end_count  <= 32'd0;
            last_seen         <= 1'b0;
            last_probe        <= 3'd0;
            last_interval     <= 32'd0;
            last_gates        <= 64'd0;
        end else begin
            capture_trigger   <= 1'b0;
            forced_end_strobe <= 1'b0;
            decide4   <= valid3 && slot3 == 9'd511;
            interval4 <= interval3;

            // count the result into its probe
            if (valid3) begin
                if (first3) begin
                    block_valid[probe3] <= 1'b0;
                    hit_mask[probe3]    <= 64'd0;
                end
                hits[probe3] <= hits_after3;
                rise[probe3]      <= counted3 ? rise_if_hit3 : rise_if_miss3;
                candidate[probe3] <= counted3 ? candidate_if_hit3 : candidate_if_miss3;
                if (usable3 && state3 != RELOAD)
                    block_valid[probe3] <= 1'b1;
                if (counted3)
                    hit_mask[probe3] <= (first3 ? 64'd0 : hit_mask[probe3]) | (64'd1 << gate3);
                // arm only after all 64 levels of the block are loaded
                loaded[probe3] <= (first3 || loaded[probe3]) && usable3 && state3 == RELOAD && !age3[31];
            end

            // decide every probe once slot 511 is counted
            trigger6    <= decide4 && trigger;
            artifact6   <= decide4 && artifact;
            candidate6  <= first_candidate;
            forced6     <= decide4 ? forced_count : 4'd0;
            interval6   <= interval4;
            if (decide4) begin
                for (k = 0; k < 8; k = k + 1) begin
                    state[k]       <= next_state[k];
                    quiet[k]       <= next_quiet[k];
                    rise_length[k] <= next_length[k];
                    if (forced[k])
                        change[k] <= interval4 + 32'd1;
                end
            end

            // counters and the last event follow a cycle later
            if (artifact6)
                artifact_count <= artifact_count + 32'd1;
            if (trigger6) begin
                capture_trigger <= 1'b1;
                event_count     <= event_count + 32'd1;
                last_seen       <= 1'b1;
                last_probe      <= candidate6;
                last_interval   <= interval6;
                last_gates      <= hit_mask[candidate6];
            end
            if (forced6 != 4'd0) begin
                forced_end_count  <= forced_end_count + {28'd0, forced6};
                forced_end_strobe <= 1'b1;
            end

            // mode loads come last, after any decision of the same cycle
            for (k = 0; k < 8; k = k + 1) begin
                if (mode4[k]) begin
                    state[k]  <= RELOAD;
                    change[k] <= change4;
                end
            end
        end
    end

`ifndef SYNTHESIS
    // The decision of slot 511 takes the block settings and the count of
    // probe 7 five cycles after the result entered, and the next slot 0
    // latches new settings as it enters. Check that no result follows slot
    // 511 within four cycles (the estimator gives one per 128 cycles).
    reg [2:0] decision_wait;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            decision_wait <= 3'd0;
        end else begin
            if (est_valid && decision_wait != 3'd0) begin
                $display("%t event detector: a result %0d cycles after slot 511", $time,
                         3'd5 - decision_wait);
                $stop;
            end
            if (est_valid && est_slot == 9'd511)
                decision_wait <= 3'd4;
            else if (decision_wait != 3'd0)
                decision_wait <= decision_wait - 3'd1;
        end
    end
`endif

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : states
            assign probe_states[2 * g +: 2] = state[g];
        end
    endgenerate

    assign any_reload = (state[0] == RELOAD) || (state[1] == RELOAD) || (state[2] == RELOAD) ||
                        (state[3] == RELOAD) || (state[4] == RELOAD) || (state[5] == RELOAD) ||
                        (state[6] == RELOAD) || (state[7] == RELOAD);

endmodule
/* verilator lint_on UNUSEDSIGNAL */
