// Clutter notch, wall trackers and interval echo power

module clutter_notch (
    input  wire         clk,
    input  wire         rst,

    input  wire         gate_valid,
    input  wire [8:0]   gate_slot,
    input  wire [17:0]  gate_i,
    input  wire [17:0]  gate_q,
    input  wire [15:0]  gate_status,
    input  wire [31:0]  gate_pulse,

    output reg          notch_valid,
    output reg  [8:0]   notch_slot,
    output reg  [15:0]  notch_i,
    output reg  [15:0]  notch_q,
    output reg  [15:0]  notch_status,
    output reg  [31:0]  notch_pulse,

    input  wire [255:0] probe_frequency,
    input  wire [15:0]  pulse_interval,

    input  wire         wall_valid,
    input  wire [2:0]   wall_probe,
    input  wire [15:0]  wall_proximal,
    input  wire [15:0]  wall_distal,

    output reg          track_valid,
    output reg  [2:0]   track_probe,
    output reg  [31:0]  track_pulse,
    output reg  [23:0]  track_proximal,
    output reg  [23:0]  track_distal,
    output wire [255:0] wall_frequency,
    output wire [63:0]  settling_count,

    output reg          echo_valid,
    output reg  [8:0]   echo_slot,
    output reg  [31:0]  echo_power,
    output reg  [31:0]  echo_interval,
    output reg  [5:0]   echo_count,

    input  wire         reg_stb,
    input  wire         reg_we,
    input  wire [19:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata,      // no register is wider than 16 bits
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    output reg          ready
);

    // ------------------------------------------------------------------
    // Settings store

    localparam [15:0] RESET_POLE      = 16'd62259;
    localparam [15:0] RESET_GAIN      = 16'd1024;
    localparam [3:0]  RESET_SMOOTHING = 4'd4;
    localparam [2:0]  RESET_WINDOW    = 3'd2;
    localparam [15:0] RESET_PROXIMAL  = 16'h1000;
    localparam [15:0] RESET_DISTAL    = 16'h3000;
    localparam        RESET_FOLLOW    = 1'b1;
    localparam [7:0]  RESET_SETTLING  = 8'd135;
    localparam [3:0]  RESET_SHIFT     = 4'd8;

    // Every setting lives in distributed RAM indexed by probe. The shadow has
    // one copy for the boundary copy and one for host reads, so that each
    // memory has a single read port.
    reg [15:0] shadow_pole      [0:7];
    reg [15:0] shadow_gain      [0:7];
    reg [3:0]  shadow_smoothing [0:7];
    reg [2:0]  shadow_window    [0:7];
    reg [15:0] shadow_proximal  [0:7];
    reg [15:0] shadow_distal    [0:7];
    reg        shadow_follow    [0:7];
    reg [7:0]  shadow_settling  [0:7];
    reg [3:0]  shadow_shift     [0:7];

    reg [15:0] readback_pole      [0:7];
    reg [15:0] readback_gain      [0:7];
    reg [3:0]  readback_smoothing [0:7];
    reg [2:0]  readback_window    [0:7];
    reg [15:0] readback_proximal  [0:7];
    reg [15:0] readback_distal    [0:7];
    reg        readback_follow    [0:7];
    reg [7:0]  readback_settling  [0:7];
    reg [3:0]  readback_shift     [0:7];

    // pole, gain, smoothing, window, shift
    reg [42:0] active_settings [0:7];
    // distal, proximal
    reg [31:0] working_walls   [0:7];
    reg [31:0] readback_walls  [0:7];
    reg [7:0]  active_settling [0:7];

    // ------------------------------------------------------------------
    // Record entry

    reg started;
    wire accept = gate_valid && ready && (started || gate_slot == 9'd0);
    wire boundary = accept && gate_slot == 9'd0 && gate_pulse[4:0] == 5'd0;

    reg        v1;
    reg [8:0]  slot1;
    reg signed [17:0] i1, q1;
    reg [15:0] status1;
    reg [31:0] pulse1;

    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
            v1 <= 1'b0;
        end else begin
            v1 <= accept;
            if (accept)
                started <= 1'b1;
        end
        slot1 <= gate_slot;
        i1 <= gate_i;
        q1 <= gate_q;
        status1 <= gate_status;
        pulse1 <= gate_pulse;
    end

    // Sweep the reset values into the shadow after reset, then copy them
    reg [3:0]  setup;
    reg        setup_copy;
    reg        settings_ready;
    wire       setup_sweep = !setup[3];
    wire [2:0] setup_probe = setup[2:0];

    // Copy one probe per cycle from the boundary on. The copy address rests
    // at probe 0, so probe 0 is written at the boundary edge itself and is in
    // place when the boundary record reaches stage 2.
    reg        copying;
    reg [2:0]  copy_probe;
    wire       copy_write = boundary || setup_copy || copying;

    always @(posedge clk) begin
        if (rst) begin
            setup <= 4'd0;
            setup_copy <= 1'b0;
            settings_ready <= 1'b0;
            copying <= 1'b0;
            copy_probe <= 3'd0;
        end else begin
            if (setup_sweep)
                setup <= setup + 4'd1;
            setup_copy <= setup == 4'd7;
            if (setup[3] && !setup_copy && !copying)
                settings_ready <= 1'b1;
            if (copy_write) begin
                copy_probe <= copy_probe + 3'd1;
                copying <= copy_probe != 3'd7;
            end
        end
    end

    // Wall locator results. Each probe has two entries. A result goes to the
    // entry that the current snapshot does not use, so a result that arrives
    // while the copy runs never reaches the copy of this boundary.
    reg [31:0] locator_walls [0:15];
    reg [7:0]  live_present, live_entry;
    reg [7:0]  snapshot_present, snapshot_entry;

    // Hold each result for a cycle and write it then, so that its entry does
    // not wait on the boundary decode of the record input. The snapshot is
    // taken a cycle after the boundary to match, which leaves the copies of
    // probes 0 and 1 to read the live entries, and probe 0 to take a result
    // of the cycle before the boundary straight from the hold register.
    reg        wall_held;
    reg [2:0]  wall_held_probe;
    reg [31:0] wall_held_walls;
    reg        boundary_late;

    wire wall_entry = !(boundary_late ? live_entry[wall_held_probe] : snapshot_entry[wall_held_probe]);

    always @(posedge clk) begin
        wall_held_probe <= wall_probe;
        wall_held_walls <= {wall_distal, wall_proximal};
        if (wall_held)
            locator_walls[{wall_entry, wall_held_probe}] <= wall_held_walls;
    end

    always @(posedge clk) begin
        if (rst) begin
            wall_held <= 1'b0;
            boundary_late <= 1'b0;
            live_present <= 8'd0;
            live_entry <= 8'd0;
            snapshot_present <= 8'd0;
            snapshot_entry <= 8'd0;
        end else begin
            wall_held <= wall_valid;
            boundary_late <= boundary;
            if (boundary_late) begin
                snapshot_present <= live_present;
                snapshot_entry <= live_entry;
            end
            if (wall_held) begin
                live_present[wall_held_probe] <= 1'b1;
                live_entry[wall_held_probe] <= wall_entry;
            end
        end
    end

    // Probes 0 and 1 are copied before the snapshot is taken
    wire        copy_first = copy_probe == 3'd0;
    wire        copy_live = copy_probe[2:1] == 2'd0;
    wire        locator_held = copy_first && wall_held && wall_held_probe == 3'd0;
    wire        locator_entry = copy_live ? live_entry[copy_probe] : snapshot_entry[copy_probe];
    wire        locator_present = locator_held ||
                                  (copy_live ? live_present[copy_probe] : snapshot_present[copy_probe]);
    wire [31:0] locator_result = locator_held ? wall_held_walls : locator_walls[{locator_entry, copy_probe}];
    wire        use_locator = settings_ready && shadow_follow[copy_probe] && locator_present;
    wire [31:0] copy_walls = use_locator ? locator_result
                                         : {shadow_distal[copy_probe], shadow_proximal[copy_probe]};

    // load the working settings
    always @(posedge clk) begin
        if (copy_write) begin
            active_settings[copy_probe] <= {shadow_pole[copy_probe], shadow_gain[copy_probe],
                                            shadow_smoothing[copy_probe], shadow_window[copy_probe],
                                            shadow_shift[copy_probe]};
            working_walls[copy_probe] <= copy_walls;
            readback_walls[copy_probe] <= copy_walls;
        end
    end

    // settling counts stay in flip-flops for the parallel output
    always @(posedge clk) begin : load_settling
        integer k;
        if (rst) begin
            for (k = 0; k < 8; k = k + 1)
                active_settling[k] <= RESET_SETTLING;
        end else if (copy_write) begin
            active_settling[copy_probe] <= shadow_settling[copy_probe];
        end
    end

    // ------------------------------------------------------------------
    // Notch state and coefficient memories

    reg [71:0] state_ram [0:511];
    reg [71:0] state_read, state_out;
    reg        state_we;
    reg [8:0]  state_waddr;
    reg [71:0] state_wdata;

    always @(posedge clk) begin
        state_read <= state_ram[slot1];
        state_out <= state_read;
        if (state_we)
            state_ram[state_waddr] <= state_wdata;
    end

    reg [71:0] coef_proximal [0:7];
    reg [71:0] coef_distal   [0:7];
    reg        coef_we;
    reg [2:0]  coef_waddr;
    reg [71:0] coef_wdata_proximal, coef_wdata_distal;

    always @(posedge clk) begin
        if (coef_we) begin
            coef_proximal[coef_waddr] <= coef_wdata_proximal;
            coef_distal[coef_waddr] <= coef_wdata_distal;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: per-probe settings and coefficients

    wire [2:0] probe1 = slot1[8:6];

    reg        v2;
    reg [8:0]  slot2;
    reg signed [17:0] i2, q2;
    reg [15:0] status2;
    reg [31:0] pulse2;
    reg [15:0] pole2, gain2, proximal2, distal2;
    reg [3:0]  smoothing2, shift2;
    reg [2:0]  window2;
    reg [71:0] coef_proximal2, coef_distal2;

    always @(posedge clk) begin
        v2 <= rst ? 1'b0 : v1;
        slot2 <= slot1;
        i2 <= i1;
        q2 <= q1;
        status2 <= status1;
        pulse2 <= pulse1;
        {pole2, gain2, smoothing2, window2, shift2} <= active_settings[probe1];
        {distal2, proximal2} <= working_walls[probe1];
        coef_proximal2 <= coef_proximal[probe1];
        coef_distal2 <= coef_distal[probe1];
    end

    // ------------------------------------------------------------------
    // Stage 3: wall split and window centres

    // the low bits fall away in the shifts by 9 and by 1
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] wall_sum2 = {1'b0, proximal2} + {1'b0, distal2};
    wire [9:0]  proximal_round2 = {1'b0, proximal2[15:7]} + 10'd1;
    wire [9:0]  distal_round2 = {1'b0, distal2[15:7]} + 10'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  mid2 = wall_sum2[16:9];
    wire [7:0]  proximal_centre2 = proximal_round2[9:1] > 9'd63 ? 8'd63 : proximal_round2[8:1];
    wire [7:0]  distal_centre2 = distal_round2[9:1] > 9'd63 ? 8'd63 : distal_round2[8:1];
    wire [7:0]  gate2 = {2'b00, slot2[5:0]};

    reg        v3;
    reg [8:0]  slot3;
    reg signed [17:0] i3, q3;
    reg [15:0] status3;
    reg [31:0] pulse3;
    reg [15:0] pole3, gain3;
    reg [3:0]  smoothing3, shift3;
    reg [71:0] coef_proximal3, coef_distal3;
    reg        use_distal3;
    reg [7:0]  proximal_centre3, distal_centre3;
    reg [2:0]  window3;

    always @(posedge clk) begin
        v3 <= rst ? 1'b0 : v2;
        slot3 <= slot2;
        i3 <= i2;
        q3 <= q2;
        status3 <= status2;
        pulse3 <= pulse2;
        pole3 <= pole2;
        gain3 <= gain2;
        smoothing3 <= smoothing2;
        shift3 <= shift2;
        coef_proximal3 <= coef_proximal2;
        coef_distal3 <= coef_distal2;
        use_distal3 <= gate2 > mid2;
        proximal_centre3 <= proximal_centre2;
        distal_centre3 <= distal_centre2;
        window3 <= window2;
    end

    // window test a stage later, since only the correlation sums need it
    wire [7:0] gate3 = {2'b00, slot3[5:0]};
    wire [7:0] proximal_distance3 = gate3 > proximal_centre3 ? gate3 - proximal_centre3
                                                             : proximal_centre3 - gate3;
    wire [7:0] distal_distance3 = gate3 > distal_centre3 ? gate3 - distal_centre3
                                                         : distal_centre3 - gate3;

    // ------------------------------------------------------------------
    // Stage 4: multiplier operands

    reg        v4;
    reg [8:0]  slot4;
    reg signed [17:0] i4, q4;
    reg signed [17:0] xp_i4, xp_q4, yp_i4, yp_q4;
    reg signed [17:0] w_re4, w_im4, p_re4, p_im4;
    reg [15:0] status4;
    reg [31:0] pulse4;
    reg [15:0] pole4, gain4;
    reg [3:0]  smoothing4, shift4;
    reg        in_proximal4, in_distal4;

    wire [71:0] coef3 = use_distal3 ? coef_distal3 : coef_proximal3;

    always @(posedge clk) begin
        v4 <= rst ? 1'b0 : v3;
        slot4 <= slot3;
        i4 <= i3;
        q4 <= q3;
        {xp_i4, xp_q4, yp_i4, yp_q4} <= state_out;
        {w_re4, w_im4, p_re4, p_im4} <= coef3;
        status4 <= status3;
        pulse4 <= pulse3;
        pole4 <= pole3;
        gain4 <= gain3;
        smoothing4 <= smoothing3;
        shift4 <= shift3;
        in_proximal4 <= proximal_distance3 <= {5'd0, window3};
        in_distal4 <= distal_distance3 <= {5'd0, window3};
    end

    // ------------------------------------------------------------------
    // Stage 5: products

    reg        v5;
    reg [8:0]  slot5;
    reg signed [17:0] i5, q5;
    reg [15:0] status5;
    reg [31:0] pulse5;
    reg [15:0] pole5, gain5;
    reg [3:0]  smoothing5, shift5;
    reg        in_proximal5, in_distal5;
    reg signed [35:0] wr_xi5, wi_xq5, wr_xq5, wi_xi5;
    reg signed [35:0] pr_yi5, pi_yq5, pr_yq5, pi_yi5;
    reg signed [35:0] i_xpi5, q_xpq5, q_xpi5, i_xpq5;
    reg signed [35:0] i_i5, q_q5;

    always @(posedge clk) begin
        v5 <= rst ? 1'b0 : v4;
        slot5 <= slot4;
        i5 <= i4;
        q5 <= q4;
        status5 <= status4;
        pulse5 <= pulse4;
        pole5 <= pole4;
        gain5 <= gain4;
        smoothing5 <= smoothing4;
        shift5 <= shift4;
        in_proximal5 <= in_proximal4;
        in_distal5 <= in_distal4;

        wr_xi5 <= w_re4 * xp_i4;
        wi_xq5 <= w_im4 * xp_q4;
        wr_xq5 <= w_re4 * xp_q4;
        wi_xi5 <= w_im4 * xp_i4;
        pr_yi5 <= p_re4 * yp_i4;
        pi_yq5 <= p_im4 * yp_q4;
        pr_yq5 <= p_re4 * yp_q4;
        pi_yi5 <= p_im4 * yp_i4;

        i_xpi5 <= i4 * xp_i4;
        q_xpq5 <= q4 * xp_q4;
        q_xpi5 <= q4 * xp_i4;
        i_xpq5 <= i4 * xp_q4;

        i_i5 <= i4 * i4;
        q_q5 <= q4 * q4;
    end

    // ------------------------------------------------------------------
    // Stage 6: product sums

    reg        v6;
    reg [8:0]  slot6;
    reg signed [17:0] i6, q6;
    reg [15:0] status6;
    reg [31:0] pulse6;
    reg [15:0] pole6, gain6;
    reg [3:0]  smoothing6, shift6;
    reg        in_proximal6, in_distal6;
    reg signed [36:0] zero_i6, zero_q6, pole_i6, pole_q6;
    reg signed [36:0] corr_re6, corr_im6;
    reg [35:0] power6;

    always @(posedge clk) begin
        v6 <= rst ? 1'b0 : v5;
        slot6 <= slot5;
        i6 <= i5;
        q6 <= q5;
        status6 <= status5;
        pulse6 <= pulse5;
        pole6 <= pole5;
        gain6 <= gain5;
        smoothing6 <= smoothing5;
        shift6 <= shift5;
        in_proximal6 <= in_proximal5;
        in_distal6 <= in_distal5;

        zero_i6 <= {wr_xi5[35], wr_xi5} - {wi_xq5[35], wi_xq5};
        zero_q6 <= {wr_xq5[35], wr_xq5} + {wi_xi5[35], wi_xi5};
        pole_i6 <= {pr_yi5[35], pr_yi5} - {pi_yq5[35], pi_yq5};
        pole_q6 <= {pr_yq5[35], pr_yq5} + {pi_yi5[35], pi_yi5};
        corr_re6 <= {i_xpi5[35], i_xpi5} + {q_xpq5[35], q_xpq5};
        corr_im6 <= {q_xpi5[35], q_xpi5} - {i_xpq5[35], i_xpq5};
        power6 <= i_i5[35:0] + q_q5[35:0];
    end

    // ------------------------------------------------------------------
    // Stage 7: notch sum, echo power term, correlation sums

    wire good6 = status6[0] && !status6[5];

    reg        v7;
    reg [8:0]  slot7;
    reg signed [17:0] i7, q7;
    reg [15:0] status7;
    reg [31:0] pulse7;
    reg [15:0] gain7;
    // the notch sum keeps its fraction bits only up to the shift by 16
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [38:0] sum_i7, sum_q7;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [35:0] energy7;

    wire signed [38:0] input_i6 = {{5{i6[17]}}, i6, 16'd0};
    wire signed [38:0] input_q6 = {{5{q6[17]}}, q6, 16'd0};

    always @(posedge clk) begin
        v7 <= rst ? 1'b0 : v6;
        slot7 <= slot6;
        i7 <= i6;
        q7 <= q6;
        status7 <= status6;
        pulse7 <= pulse6;
        gain7 <= gain6;
        sum_i7 <= input_i6 - {{2{zero_i6[36]}}, zero_i6} + {{2{pole_i6[36]}}, pole_i6} + 39'sd32768;
        sum_q7 <= input_q6 - {{2{zero_q6[36]}}, zero_q6} + {{2{pole_q6[36]}}, pole_q6} + 39'sd32768;
        energy7 <= power6 >> shift6;
    end

    // correlation sums of the probe in flight, handed over after gate 63
    reg signed [39:0] corr_proximal_re, corr_proximal_im;
    reg signed [39:0] corr_distal_re, corr_distal_im;
    reg               change_seen;

    wire take_proximal6 = good6 && in_proximal6;
    wire take_distal6 = good6 && in_distal6;
    wire signed [39:0] next_proximal_re = corr_proximal_re + (take_proximal6 ? {{3{corr_re6[36]}}, corr_re6} : 40'sd0);
    wire signed [39:0] next_proximal_im = corr_proximal_im + (take_proximal6 ? {{3{corr_im6[36]}}, corr_im6} : 40'sd0);
    wire signed [39:0] next_distal_re = corr_distal_re + (take_distal6 ? {{3{corr_re6[36]}}, corr_re6} : 40'sd0);
    wire signed [39:0] next_distal_im = corr_distal_im + (take_distal6 ? {{3{corr_im6[36]}}, corr_im6} : 40'sd0);
    wire next_change = change_seen || status6[5];
    wire last_gate6 = v6 && slot6[5:0] == 6'd63;

    // request per probe: correlations, change, pole, smoothing, pulse
    localparam REQUEST_BITS = 160 + 1 + 16 + 4 + 32;
    reg [REQUEST_BITS-1:0] request_ram [0:7];
    reg [7:0] request_pending;

    always @(posedge clk) begin
        if (rst) begin
            corr_proximal_re <= 40'sd0;
            corr_proximal_im <= 40'sd0;
            corr_distal_re <= 40'sd0;
            corr_distal_im <= 40'sd0;
            change_seen <= 1'b0;
        end else if (v6) begin
            if (last_gate6) begin
                corr_proximal_re <= 40'sd0;
                corr_proximal_im <= 40'sd0;
                corr_distal_re <= 40'sd0;
                corr_distal_im <= 40'sd0;
                change_seen <= 1'b0;
            end else begin
                corr_proximal_re <= next_proximal_re;
                corr_proximal_im <= next_proximal_im;
                corr_distal_re <= next_distal_re;
                corr_distal_im <= next_distal_im;
                change_seen <= next_change;
            end
        end
        if (last_gate6)
            request_ram[slot6[8:6]] <= {next_proximal_re, next_proximal_im,
                                        next_distal_re, next_distal_im,
                                        next_change, pole6, smoothing6, pulse6};
    end

    // ------------------------------------------------------------------
    // Stage 8: notch output, state write, echo accumulation

    reg        v8;
    reg [8:0]  slot8;
    reg signed [17:0] i8, q8, y_i8, y_q8;
    reg [15:0] status8;
    reg [31:0] pulse8;
    reg [15:0] gain8;
    reg [35:0] energy8;

    function signed [17:0] saturate18;
        input signed [22:0] value;
        begin
            if (value > 23'sd131071)
                saturate18 = 18'sd131071;
            else if (value < -23'sd131072)
                saturate18 = -18'sd131072;
            else
                saturate18 = value[17:0];
        end
    endfunction

    always @(posedge clk) begin
        v8 <= rst ? 1'b0 : v7;
        slot8 <= slot7;
        i8 <= i7;
        q8 <= q7;
        status8 <= status7;
        pulse8 <= pulse7;
        gain8 <= gain7;
        y_i8 <= saturate18(sum_i7[38:16]);
        y_q8 <= saturate18(sum_q7[38:16]);
        energy8 <= energy7;
    end

    wire good8 = status8[0] && !status8[5];
    wire change8 = status8[5];

    // clear the state after reset, then write back each record
    reg [9:0] sweep;
    wire sweeping = !sweep[9];

    always @(*) begin
        if (sweeping) begin
            state_we = 1'b1;
            state_waddr = sweep[8:0];
            state_wdata = 72'd0;
        end else begin
            state_we = v8 && (good8 || change8);
            state_waddr = slot8;
            state_wdata = change8 ? 72'd0 : {i8, q8, y_i8, y_q8};
        end
    end

    always @(posedge clk) begin
        if (rst)
            sweep <= 10'd0;
        else if (sweeping)
            sweep <= sweep + 10'd1;
    end

    // ------------------------------------------------------------------
    // Stage 9 and 10: output gain

    reg        v9;
    reg [8:0]  slot9;
    reg [15:0] status9;
    reg [31:0] pulse9;
    reg        good9;
    reg signed [35:0] scaled_i9, scaled_q9;

    always @(posedge clk) begin
        v9 <= rst ? 1'b0 : v8;
        slot9 <= slot8;
        status9 <= status8;
        pulse9 <= pulse8;
        good9 <= good8;
        scaled_i9 <= y_i8 * $signed({2'b00, gain8});
        scaled_q9 <= y_q8 * $signed({2'b00, gain8});
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] rounded_i9 = scaled_i9 + 36'sd128;
    wire signed [35:0] rounded_q9 = scaled_q9 + 36'sd128;
    /* verilator lint_on UNUSEDSIGNAL */

    function [15:0] saturate16;
        input signed [27:0] value;
        begin
            if (value > 28'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -28'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

    always @(posedge clk) begin
        notch_valid <= rst ? 1'b0 : v9;
        notch_slot <= slot9;
        notch_status <= status9;
        notch_pulse <= pulse9;
        notch_i <= good9 ? saturate16(rounded_i9[35:8]) : 16'd0;
        notch_q <= good9 ? saturate16(rounded_q9[35:8]) : 16'd0;
    end

    // ------------------------------------------------------------------
    // Interval echo power

    reg [31:0] echo_bank0 [0:511];
    reg [31:0] echo_bank1 [0:511];
    reg [31:0] echo_read0, echo_read1, echo_out0, echo_out1;
    reg [8:0]  echo_addr0, echo_addr1;

    reg [5:0]  echo_count0 [0:7];
    reg [5:0]  echo_count1 [0:7];
    reg [5:0]  block_count [0:7];
    reg        echo_first_pulse;
    reg        block_present;
    reg        block_bank;
    reg [31:0] block_interval;

    // reads: accumulation first, else the stream, else the host
    reg        stream_active;
    reg [8:0]  stream_addr;
    reg        host_echo_issue;
    reg [8:0]  host_echo_addr;

    wire       bank6 = pulse6[5];
    wire [8:0] other_addr = stream_active ? stream_addr : host_echo_addr;

    always @(*) begin
        echo_addr0 = (v6 && !bank6) ? slot6 : other_addr;
        echo_addr1 = (v6 && bank6) ? slot6 : other_addr;
    end

    always @(posedge clk) begin
        echo_read0 <= echo_bank0[echo_addr0];
        echo_read1 <= echo_bank1[echo_addr1];
        echo_out0 <= echo_read0;
        echo_out1 <= echo_read1;
    end

    // accumulate on stage 8
    wire        bank8 = pulse8[5];
    wire        restart8 = pulse8[4:0] == 5'd0 || echo_first_pulse;
    wire [31:0] previous8 = restart8 ? 32'd0 : (bank8 ? echo_out1 : echo_out0);
    wire [36:0] total8 = {5'd0, previous8} + (good8 ? {1'b0, energy8} : 37'd0);
    wire [31:0] saturated8 = total8[36:32] != 5'd0 ? 32'hFFFFFFFF : total8[31:0];

    always @(posedge clk) begin
        if (v8 && !bank8)
            echo_bank0[slot8] <= saturated8;
        if (v8 && bank8)
            echo_bank1[slot8] <= saturated8;
    end

    wire [2:0] probe8 = slot8[8:6];
    wire       complete8 = v8 && slot8 == 9'd511 && pulse8[4:0] == 5'd31;

    always @(posedge clk) begin : echo_counts
        integer k;
        if (rst) begin
            echo_first_pulse <= 1'b1;
            block_present <= 1'b0;
            block_bank <= 1'b0;
            block_interval <= 32'hFFFFFFFF;
            for (k = 0; k < 8; k = k + 1) begin
                echo_count0[k] <= 6'd0;
                echo_count1[k] <= 6'd0;
                block_count[k] <= 6'd0;
            end
        end else begin
            if (v8 && slot8[5:0] == 6'd0) begin
                if (bank8)
                    echo_count1[probe8] <= (restart8 ? 6'd0 : echo_count1[probe8]) + {5'd0, good8};
                else
                    echo_count0[probe8] <= (restart8 ? 6'd0 : echo_count0[probe8]) + {5'd0, good8};
            end
            if (v8 && slot8 == 9'd511)
                echo_first_pulse <= 1'b0;
            if (complete8) begin
                block_present <= 1'b1;
                block_bank <= bank8;
                block_interval <= {5'd0, pulse8[31:5]};
            end
            // the count of slot 511's probe was written at its gate 0
            if (complete8)
                for (k = 0; k < 8; k = k + 1)
                    block_count[k] <= bank8 ? echo_count1[k] : echo_count0[k];
        end
    end

    // stream the finished block to the wall locator
    reg        stream_data_valid1, stream_data_valid2;
    reg [8:0]  stream_slot1, stream_slot2;

    always @(posedge clk) begin
        if (rst) begin
            stream_active <= 1'b0;
            stream_addr <= 9'd0;
            stream_data_valid1 <= 1'b0;
            stream_data_valid2 <= 1'b0;
            echo_valid <= 1'b0;
        end else begin
            if (complete8) begin
                stream_active <= 1'b1;
                stream_addr <= 9'd0;
            end else if (stream_active) begin
                stream_addr <= stream_addr + 9'd1;
                if (stream_addr == 9'd511)
                    stream_active <= 1'b0;
            end
            stream_data_valid1 <= stream_active;
            stream_data_valid2 <= stream_data_valid1;
            echo_valid <= stream_data_valid2;
        end
        stream_slot1 <= stream_addr;
        stream_slot2 <= stream_slot1;
        echo_slot <= stream_slot2;
        echo_power <= block_bank ? echo_out1 : echo_out0;
        echo_interval <= block_interval;
        echo_count <= block_count[stream_slot2[8:6]];
    end

    // ------------------------------------------------------------------
    // Tracker controller

    reg  [7:0]  refresh_pending;
    reg  [2:0]  serve;
    reg  [2:0]  control;
    reg  [REQUEST_BITS-1:0] request;
    reg         request_refresh;
    reg  [15:0] frequency_proximal [0:7];
    reg  [15:0] frequency_distal   [0:7];
    // distal, proximal
    reg  [47:0] theta_engine   [0:7];
    reg  [47:0] theta_readback [0:7];
    // pulse interval and frequency word at the last rescale of each probe
    reg  [47:0] old_mode       [0:7];

    reg  [47:0] product_new, product_old;
    reg  [47:0] multiplicand_new, multiplicand_old;
    reg  [15:0] interval_new_bits, interval_old_bits;
    reg  [52:0] remainder;
    reg  [19:0] quotient;
    reg  [4:0]  count;

    reg         engine_start;
    reg  [1:0]  engine_mode;
    reg         proximal_done_seen, distal_done_seen;

    wire        proximal_done, distal_done;
    wire [23:0] proximal_theta, distal_theta;
    wire signed [17:0] proximal_zero_re, proximal_zero_im, proximal_pole_re, proximal_pole_im;
    wire signed [17:0] distal_zero_re, distal_zero_im, distal_pole_re, distal_pole_im;

    reg  [23:0] theta_proximal_result, theta_distal_result;
    reg  [71:0] coef_proximal_result, coef_distal_result;

    wire [39:0] request_proximal_re = request[REQUEST_BITS-1 -: 40];
    wire [39:0] request_proximal_im = request[REQUEST_BITS-41 -: 40];
    wire [39:0] request_distal_re = request[REQUEST_BITS-81 -: 40];
    wire [39:0] request_distal_im = request[REQUEST_BITS-121 -: 40];
    wire        request_change = request[52];
    wire [15:0] request_pole = request[51:36];
    wire [3:0]  request_smoothing = request[35:32];
    wire [31:0] request_pulse = request[31:0];

    wire [31:0] frequency_now = probe_frequency[serve*32 +: 32];
    wire [52:0] divisor = {2'b00, product_old, 3'b000};

    localparam [2:0] CONTROL_IDLE     = 3'd0,
                     CONTROL_LOAD     = 3'd1,
                     CONTROL_PRODUCT  = 3'd2,
                     CONTROL_CHECK    = 3'd3,
                     CONTROL_DIVIDE   = 3'd4,
                     CONTROL_START    = 3'd5,
                     CONTROL_WAIT     = 3'd6;

    wire        theta_write = control == CONTROL_WAIT && (proximal_done || proximal_done_seen)
                              && (distal_done || distal_done_seen);
    wire [23:0] proximal_next = proximal_done ? proximal_theta : theta_proximal_result;
    wire [23:0] distal_next = distal_done ? distal_theta : theta_distal_result;

    always @(posedge clk) begin : tracker_control
        integer k;
        engine_start <= 1'b0;
        coef_we <= 1'b0;
        track_valid <= 1'b0;
        if (rst) begin
            control <= CONTROL_IDLE;
            serve <= 3'd0;
            refresh_pending <= 8'hFF;
            request_pending <= 8'd0;
            for (k = 0; k < 8; k = k + 1) begin
                frequency_proximal[k] <= 16'd0;
                frequency_distal[k] <= 16'd0;
            end
        end else begin
            if (last_gate6)
                request_pending[slot6[8:6]] <= 1'b1;

            case (control)
                CONTROL_IDLE: begin
                    if (!setup_sweep && (refresh_pending[serve] || request_pending[serve])) begin
                        request_refresh <= refresh_pending[serve];
                        refresh_pending[serve] <= 1'b0;
                        if (!(last_gate6 && slot6[8:6] == serve))
                            request_pending[serve] <= 1'b0;
                        control <= CONTROL_LOAD;
                    end
                end

                CONTROL_LOAD: begin
                    request <= request_ram[serve];
                    product_new <= 48'd0;
                    product_old <= 48'd0;
                    multiplicand_new <= {16'd0, frequency_now};
                    multiplicand_old <= {16'd0, old_mode[serve][31:0]};
                    interval_new_bits <= pulse_interval;
                    interval_old_bits <= old_mode[serve][47:32];
                    count <= 5'd0;
                    control <= CONTROL_START;
                    if (!request_refresh && request_ram[serve][52])
                        control <= CONTROL_PRODUCT;
                end

                // products of frequency word and pulse interval
                CONTROL_PRODUCT: begin
                    if (interval_new_bits[0])
                        product_new <= product_new + multiplicand_new;
                    if (interval_old_bits[0])
                        product_old <= product_old + multiplicand_old;
                    multiplicand_new <= multiplicand_new << 1;
                    multiplicand_old <= multiplicand_old << 1;
                    interval_new_bits <= interval_new_bits >> 1;
                    interval_old_bits <= interval_old_bits >> 1;
                    count <= count + 5'd1;
                    if (count == 5'd15)
                        control <= CONTROL_CHECK;
                end

                CONTROL_CHECK: begin
                    remainder <= {5'd0, product_new};
                    quotient <= 20'd0;
                    count <= 5'd0;
                    if (product_old == 48'd0) begin
                        quotient <= 20'd0;
                        control <= CONTROL_START;
                    end else if ({4'd0, product_new} >= {product_old, 4'd0}) begin
                        quotient <= 20'hFFFFF;
                        control <= CONTROL_START;
                    end else begin
                        control <= CONTROL_DIVIDE;
                    end
                end

                // restoring division, one quotient bit per cycle
                CONTROL_DIVIDE: begin
                    if (remainder >= divisor) begin
                        remainder <= (remainder - divisor) << 1;
                        quotient <= {quotient[18:0], 1'b1};
                    end else begin
                        remainder <= remainder << 1;
                        quotient <= {quotient[18:0], 1'b0};
                    end
                    count <= count + 5'd1;
                    if (count == 5'd19)
                        control <= CONTROL_START;
                end

                CONTROL_START: begin
                    engine_start <= 1'b1;
                    if (request_refresh)
                        engine_mode <= 2'd0;
                    else if (request_change)
                        engine_mode <= 2'd2;
                    else
                        engine_mode <= 2'd1;
                    proximal_done_seen <= 1'b0;
                    distal_done_seen <= 1'b0;
                    control <= CONTROL_WAIT;
                end

                CONTROL_WAIT: begin
                    if (proximal_done)
                        proximal_done_seen <= 1'b1;
                    if (distal_done)
                        distal_done_seen <= 1'b1;
                    if (theta_write) begin
                        frequency_proximal[serve] <= proximal_next[23:8];
                        frequency_distal[serve] <= distal_next[23:8];
                        coef_we <= 1'b1;
                        coef_waddr <= serve;
                        track_valid <= !request_refresh;
                        track_probe <= serve;
                        track_pulse <= request_pulse;
                        track_proximal <= proximal_next;
                        track_distal <= distal_next;
                        serve <= serve + 3'd1;
                        control <= CONTROL_IDLE;
                    end
                end

                default: control <= CONTROL_IDLE;
            endcase
        end
    end

    // clear the phases and the old modes during the setup sweep, which the controller waits for
    always @(posedge clk) begin
        if (setup_sweep) begin
            theta_engine[setup_probe] <= 48'd0;
            theta_readback[setup_probe] <= 48'd0;
        end else if (theta_write) begin
            theta_engine[serve] <= {distal_next, proximal_next};
            theta_readback[serve] <= {distal_next, proximal_next};
        end
    end

    always @(posedge clk) begin
        if (setup_sweep)
            old_mode[setup_probe] <= 48'd0;
        else if (control == CONTROL_CHECK)
            old_mode[serve] <= {pulse_interval, frequency_now};
    end

    // hold each engine's result until both are done
    always @(posedge clk) begin
        if (proximal_done) begin
            theta_proximal_result <= proximal_theta;
            coef_proximal_result <= {proximal_zero_re, proximal_zero_im, proximal_pole_re, proximal_pole_im};
        end
        if (distal_done) begin
            theta_distal_result <= distal_theta;
            coef_distal_result <= {distal_zero_re, distal_zero_im, distal_pole_re, distal_pole_im};
        end
    end

    always @(*) begin
        coef_wdata_proximal = coef_proximal_result;
        coef_wdata_distal = coef_distal_result;
    end

    // A refresh only runs after reset, before any boundary, so the active pole is its reset value
    wire [15:0] engine_pole = request_refresh ? RESET_POLE : request_pole;
    wire [47:0] engine_theta = theta_engine[serve];
    wire [3:0]  engine_smoothing = request_refresh ? 4'd0 : request_smoothing;

    notch_tracker proximal_tracker (
        .clk(clk), .rst(rst),
        .start(engine_start), .mode(engine_mode),
        .correlation_re(request_proximal_re), .correlation_im(request_proximal_im),
        .theta_in(engine_theta[23:0]), .ratio(quotient),
        .pole(engine_pole), .smoothing(engine_smoothing),
        .done(proximal_done), .theta_out(proximal_theta),
        .zero_re(proximal_zero_re), .zero_im(proximal_zero_im),
        .pole_re(proximal_pole_re), .pole_im(proximal_pole_im)
    );

    notch_tracker distal_tracker (
        .clk(clk), .rst(rst),
        .start(engine_start), .mode(engine_mode),
        .correlation_re(request_distal_re), .correlation_im(request_distal_im),
        .theta_in(engine_theta[47:24]), .ratio(quotient),
        .pole(engine_pole), .smoothing(engine_smoothing),
        .done(distal_done), .theta_out(distal_theta),
        .zero_re(distal_zero_re), .zero_im(distal_zero_im),
        .pole_re(distal_pole_re), .pole_im(distal_pole_im)
    );

    // the unit is ready once the state is clear and every tracker has its coefficients
    always @(posedge clk) begin
        if (rst)
            ready <= 1'b0;
        else if (!sweeping && settings_ready && refresh_pending == 8'd0 && control == CONTROL_IDLE)
            ready <= 1'b1;
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : outputs
            assign wall_frequency[g*32 +: 32] = {frequency_distal[g], frequency_proximal[g]};
            assign settling_count[g*8 +: 8] = active_settling[g];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Register port

    localparam FIELD_POLE           = 0,
               FIELD_GAIN           = 1,
               FIELD_SMOOTHING      = 2,
               FIELD_WINDOW         = 3,
               FIELD_PROXIMAL       = 4,
               FIELD_DISTAL         = 5,
               FIELD_CONTROL        = 6,
               FIELD_SETTLING       = 7,
               FIELD_SHIFT          = 8,
               FIELD_WALLS          = 9,
               FIELD_TRACK_PROXIMAL = 10,
               FIELD_TRACK_DISTAL   = 11,
               FIELD_INTERVAL       = 12,
               FIELD_COUNT          = 13,
               FIELD_POWER          = 14,
               FIELDS               = 15;

    // decode the strobe into one field and a probe
    wire       echo_window = reg_addr[19:12] == 8'h22;
    wire [7:0] reg_offset = reg_addr[7:0];
    reg  [FIELDS-1:0] decode;

    always @(*) begin
        decode = {FIELDS{1'b0}};
        decode[FIELD_POLE]           = !echo_window && reg_offset == 8'h30;
        decode[FIELD_GAIN]           = !echo_window && reg_offset == 8'h31;
        decode[FIELD_SMOOTHING]      = !echo_window && reg_offset == 8'h32;
        decode[FIELD_WINDOW]         = !echo_window && reg_offset == 8'h33;
        decode[FIELD_PROXIMAL]       = !echo_window && reg_offset == 8'h34;
        decode[FIELD_DISTAL]         = !echo_window && reg_offset == 8'h35;
        decode[FIELD_CONTROL]        = !echo_window && reg_offset == 8'h36;
        decode[FIELD_SETTLING]       = !echo_window && reg_offset == 8'h37;
        decode[FIELD_SHIFT]          = !echo_window && reg_offset == 8'h38;
        decode[FIELD_WALLS]          = !echo_window && reg_offset == 8'h3A;
        decode[FIELD_TRACK_PROXIMAL] = !echo_window && reg_offset == 8'h3C;
        decode[FIELD_TRACK_DISTAL]   = !echo_window && reg_offset == 8'h3D;
        decode[FIELD_INTERVAL]       = echo_window && reg_addr[11:0] == 12'h200;
        decode[FIELD_COUNT]          = echo_window && reg_addr[11:3] == 9'h041;
        decode[FIELD_POWER]          = echo_window && reg_addr[11:9] == 3'd0;
    end

    reg              access_pending;
    reg              access_we;
    reg [FIELDS-1:0] access_field;
    reg [2:0]        access_probe;
    reg [8:0]        access_slot;
    reg [15:0]       access_data;

    // Writes wait while the copy runs, so every probe is copied from the
    // shadow as it stood in the boundary cycle.
    wire access_go = access_pending && settings_ready && !(access_we && copy_write);
    wire write_go = access_go && access_we;
    wire echo_go = access_go && !access_we && access_field[FIELD_POWER] && block_present;

    always @(posedge clk) begin
        if (rst) begin
            access_pending <= 1'b0;
            access_field <= {FIELDS{1'b0}};
        end else if (reg_stb) begin
            access_pending <= 1'b1;
            access_field <= decode;
        end else if (access_go) begin
            access_pending <= 1'b0;
        end
        if (reg_stb) begin
            access_we <= reg_we;
            access_probe <= reg_addr[10:8];
            access_slot <= reg_addr[8:0];
            access_data <= reg_wdata[15:0];
        end
    end

    // shadow write port, shared by the reset sweep and the host
    wire [2:0] shadow_address = setup_sweep ? setup_probe : access_probe;
    wire [8:0] shadow_write = setup_sweep ? 9'h1FF : (write_go ? access_field[8:0] : 9'h000);

    always @(posedge clk) begin
        if (shadow_write[FIELD_POLE]) begin
            shadow_pole[shadow_address] <= setup_sweep ? RESET_POLE : access_data;
            readback_pole[shadow_address] <= setup_sweep ? RESET_POLE : access_data;
        end
        if (shadow_write[FIELD_GAIN]) begin
            shadow_gain[shadow_address] <= setup_sweep ? RESET_GAIN : access_data;
            readback_gain[shadow_address] <= setup_sweep ? RESET_GAIN : access_data;
        end
        if (shadow_write[FIELD_SMOOTHING]) begin
            shadow_smoothing[shadow_address] <= setup_sweep ? RESET_SMOOTHING : access_data[3:0];
            readback_smoothing[shadow_address] <= setup_sweep ? RESET_SMOOTHING : access_data[3:0];
        end
        if (shadow_write[FIELD_WINDOW]) begin
            shadow_window[shadow_address] <= setup_sweep ? RESET_WINDOW : access_data[2:0];
            readback_window[shadow_address] <= setup_sweep ? RESET_WINDOW : access_data[2:0];
        end
        if (shadow_write[FIELD_PROXIMAL]) begin
            shadow_proximal[shadow_address] <= setup_sweep ? RESET_PROXIMAL : access_data;
            readback_proximal[shadow_address] <= setup_sweep ? RESET_PROXIMAL : access_data;
        end
        if (shadow_write[FIELD_DISTAL]) begin
            shadow_distal[shadow_address] <= setup_sweep ? RESET_DISTAL : access_data;
            readback_distal[shadow_address] <= setup_sweep ? RESET_DISTAL : access_data;
        end
        if (shadow_write[FIELD_CONTROL]) begin
            shadow_follow[shadow_address] <= setup_sweep ? RESET_FOLLOW : access_data[0];
            readback_follow[shadow_address] <= setup_sweep ? RESET_FOLLOW : access_data[0];
        end
        if (shadow_write[FIELD_SETTLING]) begin
            shadow_settling[shadow_address] <= setup_sweep ? RESET_SETTLING : access_data[7:0];
            readback_settling[shadow_address] <= setup_sweep ? RESET_SETTLING : access_data[7:0];
        end
        if (shadow_write[FIELD_SHIFT]) begin
            shadow_shift[shadow_address] <= setup_sweep ? RESET_SHIFT : access_data[3:0];
            readback_shift[shadow_address] <= setup_sweep ? RESET_SHIFT : access_data[3:0];
        end
    end

    // select each field on its own
    reg        select_valid;
    reg [15:0] select_pole, select_gain, select_proximal, select_distal;
    reg [3:0]  select_smoothing, select_shift;
    reg [2:0]  select_window;
    reg        select_follow;
    reg [7:0]  select_settling;
    reg [31:0] select_walls, select_interval;
    reg [23:0] select_track_proximal, select_track_distal;
    reg [5:0]  select_count;

    wire [47:0] readback_theta = theta_readback[access_probe];

    always @(posedge clk) begin
        select_valid <= !rst && access_go && !echo_go;
        select_pole <= access_field[FIELD_POLE] ? readback_pole[access_probe] : 16'd0;
        select_gain <= access_field[FIELD_GAIN] ? readback_gain[access_probe] : 16'd0;
        select_smoothing <= access_field[FIELD_SMOOTHING] ? readback_smoothing[access_probe] : 4'd0;
        select_window <= access_field[FIELD_WINDOW] ? readback_window[access_probe] : 3'd0;
        select_proximal <= access_field[FIELD_PROXIMAL] ? readback_proximal[access_probe] : 16'd0;
        select_distal <= access_field[FIELD_DISTAL] ? readback_distal[access_probe] : 16'd0;
        select_follow <= access_field[FIELD_CONTROL] && readback_follow[access_probe];
        select_settling <= access_field[FIELD_SETTLING] ? readback_settling[access_probe] : 8'd0;
        select_shift <= access_field[FIELD_SHIFT] ? readback_shift[access_probe] : 4'd0;
        select_walls <= access_field[FIELD_WALLS] ? readback_walls[access_probe] : 32'd0;
        select_track_proximal <= access_field[FIELD_TRACK_PROXIMAL] ? readback_theta[23:0] : 24'd0;
        select_track_distal <= access_field[FIELD_TRACK_DISTAL] ? readback_theta[47:24] : 24'd0;
        select_interval <= access_field[FIELD_INTERVAL] ? block_interval : 32'd0;
        select_count <= access_field[FIELD_COUNT] && block_present ? block_count[access_slot[2:0]] : 6'd0;
    end

    // echo reads wait for the stream and for accumulation on the same bank
    reg        host_echo_pending;
    reg        host_echo_wait;
    reg        host_echo_bank;
    reg        echo_answer;
    reg [31:0] echo_word;

    always @(posedge clk) begin
        host_echo_issue <= 1'b0;
        if (rst) begin
            host_echo_pending <= 1'b0;
            host_echo_wait <= 1'b0;
            echo_answer <= 1'b0;
        end else begin
            if (echo_go) begin
                host_echo_pending <= 1'b1;
                host_echo_addr <= access_slot;
            end
            if (host_echo_pending && !stream_active && !(v6 && bank6 == block_bank)) begin
                host_echo_pending <= 1'b0;
                host_echo_issue <= 1'b1;
                host_echo_bank <= block_bank;
            end
            host_echo_wait <= host_echo_issue;
            echo_answer <= host_echo_wait;
        end
        echo_word <= !host_echo_wait ? 32'd0 : host_echo_bank ? echo_out1 : echo_out0;
    end

    // merge the fields into the answer
    always @(posedge clk) begin
        reg_ack <= !rst && (select_valid || echo_answer);
        reg_rdata <= {16'd0, select_pole} | {16'd0, select_gain} | {28'd0, select_smoothing}
                   | {29'd0, select_window} | {16'd0, select_proximal} | {16'd0, select_distal}
                   | {31'd0, select_follow} | {24'd0, select_settling} | {28'd0, select_shift}
                   | select_walls | {8'd0, select_track_proximal} | {8'd0, select_track_distal}
                   | select_interval | {26'd0, select_count} | echo_word;
    end

endmodule
