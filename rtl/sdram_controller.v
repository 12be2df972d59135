// SDRAM command pipeline

module sdram_controller #(
    parameter READ_LATENCY = 5,
    parameter INIT_CYCLES = 20000,
    parameter REFRESH_CYCLES = 780
) (
    input  wire        clk,
    input  wire        rst,
    output reg         ready,
    output wire        idle,

    input  wire        burst_valid,
    output reg         burst_taken,
    input  wire        burst_write,
    input  wire [1:0]  burst_bank,
    input  wire [12:0] burst_row,
    input  wire [8:0]  burst_column,
    input  wire [9:0]  burst_length,
    input  wire [8:0]  burst_tag,

    output reg         fetch,
    input  wire [31:0] fetch_data,

    output reg         read_valid,
    output reg  [31:0] read_data,
    output reg  [8:0]  read_tag,

    output reg         sdram_cke,
    output reg         sdram_cs_n,
    output reg         sdram_ras_n,
    output reg         sdram_cas_n,
    output reg         sdram_we_n,
    output reg  [1:0]  sdram_ba,
    output reg  [12:0] sdram_a,
    output reg  [31:0] sdram_dq_out,
    output reg         sdram_dq_oe,
    output reg  [3:0]  sdram_dqm,
    input  wire [31:0] sdram_dq_in
);

    localparam T_RCD = 2;
    localparam T_RP = 2;
    localparam T_RAS = 5;
    localparam T_RC = 7;
    localparam T_RRD = 2;
    localparam T_RFC = 7;
    localparam T_WR = 2;
    localparam T_MRD = 2;
    localparam CAS_LATENCY = 3;
    localparam T_TURN = CAS_LATENCY + 2;
    // The write data arrives three cycles after its fetch, so eight entries
    // keep a burst streaming with three fetches in flight.
    localparam FETCH_DEPTH = 8;
    localparam [12:0] MODE_WORD = 13'h030;

    localparam [2:0] CMD_NOP = 3'b111;
    localparam [2:0] CMD_ACTIVE = 3'b011;
    localparam [2:0] CMD_READ = 3'b101;
    localparam [2:0] CMD_WRITE = 3'b100;
    localparam [2:0] CMD_PRECHARGE = 3'b010;
    localparam [2:0] CMD_REFRESH = 3'b001;
    localparam [2:0] CMD_MODE = 3'b000;

    localparam [1:0] OP_NONE = 2'd0;
    localparam [1:0] OP_BURST = 2'd1;
    localparam [1:0] OP_REFRESH = 2'd2;

    function [2:0] down(input [2:0] value);
        down = (value == 3'd0) ? 3'd0 : value - 3'd1;
    endfunction

    function [2:0] later(input [2:0] value, input [2:0] limit);
        later = (value > limit) ? value : limit;
    endfunction

    // zero and below-2 flags of later(down(value), limit) and of a loaded limit
    function zero_later(input [2:0] value, input [2:0] limit);
        zero_later = limit == 3'd0 && value <= 3'd1;
    endfunction

    function soon_later(input [2:0] value, input [2:0] limit);
        soon_later = limit <= 3'd1 && value <= 3'd2;
    endfunction

    // power-up sequence
    localparam [2:0] INIT_WAIT = 3'd0;
    localparam [2:0] INIT_PRECHARGE = 3'd1;
    localparam [2:0] INIT_REFRESH_1 = 3'd2;
    localparam [2:0] INIT_REFRESH_2 = 3'd3;
    localparam [2:0] INIT_MODE = 3'd4;
    localparam [2:0] INIT_DONE = 3'd5;

    reg [2:0]  init_state;
    reg [15:0] init_count;
    reg        init_match;

    // The power-up wait is needed once. A later reset only closes the banks
    // and reloads the mode, so refresh is not held off for 200 us.
    /* verilator lint_off PROCASSINIT */
    reg        powered_up = 1'b0;
    /* verilator lint_on PROCASSINIT */
    wire [15:0] wait_cycles = powered_up ? 16'd8 : INIT_CYCLES[15:0];

    // The end of each step is compared one cycle ahead, because the count
    // restarts at 0 after every step and no step is shorter than two cycles.
    reg [15:0] init_before_end;

    always @(*) begin
        case (init_state)
            INIT_WAIT: init_before_end = wait_cycles - 16'd2;
            INIT_PRECHARGE: init_before_end = T_RP[15:0] - 16'd2;
            INIT_REFRESH_1, INIT_REFRESH_2: init_before_end = T_RFC[15:0] - 16'd2;
            default: init_before_end = T_MRD[15:0] - 16'd2;
        endcase
    end

    always @(posedge clk)
        init_match <= !rst && !init_match && init_state != INIT_DONE &&
                      init_count == init_before_end;

    // refresh requests
    reg [10:0] refresh_timer;
    reg [3:0]  refresh_owed;
    wire       refresh_tick = (refresh_timer == REFRESH_CYCLES - 1);

    // current operation
    reg [1:0]  op;
    reg        op_write;
    reg [1:0]  op_bank;
    reg [12:0] op_row;
    reg [8:0]  op_column;
    reg [9:0]  op_left;
    reg [9:0]  op_fetch_left;
    reg [8:0]  op_tag;

    // bank table and timers
    reg [3:0]  bank_open;
    reg [12:0] bank_row [0:3];

    // The offered burst's row is compared with its bank's open row while the
    // offer waits, and the controller takes an offer only after one cycle, so
    // the 13-bit compare and the bank multiplexers stay out of the issue path.
    reg        offer_seen;
    reg        offer_hit;
    reg [2:0]  act_wait [0:3];
    reg [2:0]  column_wait [0:3];
    reg [2:0]  precharge_wait [0:3];
    reg [2:0]  rrd_wait;
    reg [2:0]  rfc_wait;
    reg [2:0]  turn_wait;

    // Every timer also keeps a registered zero flag, so the issue decision
    // reads one bit per bank instead of a count.
    reg [2:0]  act_next [0:3];
    reg [2:0]  column_next [0:3];
    reg [2:0]  precharge_next [0:3];
    reg [2:0]  rrd_next;
    reg [2:0]  rfc_next;
    reg [2:0]  turn_next;
    reg [3:0]  act_zero;
    reg [3:0]  precharge_zero;
    reg        rrd_zero;
    reg        rfc_zero;
    reg        turn_zero;

    // timers of each bank below 2, and the flags of the operation's own bank
    reg [3:0]  act_soon;
    reg [3:0]  column_soon;
    reg [3:0]  precharge_soon;
    reg        op_open;
    reg        op_hit;
    reg        op_act_zero;
    reg        op_column_zero;
    reg        op_precharge_zero;

    // write data prefetch
    reg [31:0] fetch_queue [0:FETCH_DEPTH-1];
    reg [2:0]  fetch_head;
    reg [2:0]  fetch_tail;
    reg [3:0]  fetch_count;
    reg [2:0]  fetch_pipe;

    // read return, one stage per cycle from the command port to the data port
    localparam STAGES = READ_LATENCY + 1;
    reg [STAGES:1] return_valid;
    reg [8:0]  return_tag [1:STAGES];

    wire       burst_ready = ready && op == OP_NONE && refresh_owed == 4'd0 && offer_seen;
    wire       start_burst = burst_ready && burst_valid;
    assign idle = op == OP_NONE;

    // choose one command
    wire       data_ok = !op_write || (turn_zero && fetch_count != 4'd0);
    wire       issue_column = op == OP_BURST && op_hit && op_column_zero && data_ok;
    wire       issue_precharge = op == OP_BURST && op_open && !op_hit && op_precharge_zero;
    wire       issue_activate = op == OP_BURST && !op_open && op_act_zero && rrd_zero && rfc_zero;

    wire [3:0] precharge_clear;
    wire [3:0] act_clear;
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : bank_ready
            assign precharge_clear[g] = !bank_open[g] || precharge_zero[g];
            assign act_clear[g] = act_zero[g];
        end
    endgenerate

    wire       issue_precharge_all = op == OP_REFRESH && bank_open != 4'd0 && precharge_clear == 4'hF;
    wire       issue_refresh = op == OP_REFRESH && bank_open == 4'd0 && act_clear == 4'hF &&
                               rfc_zero;
    wire [3:0] fetch_flight = {3'd0, fetch} + {3'd0, fetch_pipe[0]} + {3'd0, fetch_pipe[1]} +
                              {3'd0, fetch_pipe[2]};
    wire       fetch_room = fetch_count + fetch_flight < FETCH_DEPTH;
    wire       fetch_now = op == OP_BURST && op_write && op_fetch_left != 10'd0 && fetch_room;
    wire       pop = issue_column && op_write;

    integer b;
    integer s;

    // timers after this cycle's command
    integer t;
    integer u;

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            act_next[t] = down(act_wait[t]);
            column_next[t] = down(column_wait[t]);
            precharge_next[t] = down(precharge_wait[t]);
        end
        rrd_next = down(rrd_wait);
        rfc_next = down(rfc_wait);
        turn_next = down(turn_wait);
        if (issue_column) begin
            if (op_write)
                precharge_next[op_bank] = later(precharge_next[op_bank], T_WR - 1);
            else
                turn_next = T_TURN - 1;
        end else if (issue_precharge) begin
            act_next[op_bank] = later(act_next[op_bank], T_RP - 1);
        end else if (issue_activate) begin
            column_next[op_bank] = T_RCD - 1;
            precharge_next[op_bank] = later(precharge_next[op_bank], T_RAS - 1);
            act_next[op_bank] = T_RC - 1;
            rrd_next = T_RRD - 1;
        end else if (issue_precharge_all) begin
            for (t = 0; t < 4; t = t + 1)
                act_next[t] = later(act_next[t], T_RP - 1);
        end else if (issue_refresh) begin
            rfc_next = T_RFC - 1;
            for (t = 0; t < 4; t = t + 1)
                act_next[t] = later(act_next[t], T_RFC - 1);
        end
    end

    // The flags come from the old counts and this cycle's command, in
    // parallel with the counts, so that no compare follows the issue decision.
    reg [3:0]  act_zero_next;
    reg [3:0]  act_soon_next;
    reg [3:0]  column_soon_next;
    reg [3:0]  precharge_zero_next;
    reg [3:0]  precharge_soon_next;

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            act_zero_next[t] = act_wait[t] <= 3'd1;
            act_soon_next[t] = act_wait[t] <= 3'd2;
            column_soon_next[t] = column_wait[t] <= 3'd2;
            precharge_zero_next[t] = precharge_wait[t] <= 3'd1;
            precharge_soon_next[t] = precharge_wait[t] <= 3'd2;
            if (issue_precharge_all || (issue_precharge && op_bank == t[1:0])) begin
                act_zero_next[t] = zero_later(act_wait[t], T_RP - 1);
                act_soon_next[t] = soon_later(act_wait[t], T_RP - 1);
            end
            if (issue_refresh) begin
                act_zero_next[t] = zero_later(act_wait[t], T_RFC - 1);
                act_soon_next[t] = soon_later(act_wait[t], T_RFC - 1);
            end
            if (issue_activate && op_bank == t[1:0]) begin
                act_zero_next[t] = T_RC - 1 == 0;
                act_soon_next[t] = T_RC - 1 <= 1;
                column_soon_next[t] = T_RCD - 1 <= 1;
                precharge_zero_next[t] = zero_later(precharge_wait[t], T_RAS - 1);
                precharge_soon_next[t] = soon_later(precharge_wait[t], T_RAS - 1);
            end
            if (pop && op_bank == t[1:0]) begin
                precharge_zero_next[t] = zero_later(precharge_wait[t], T_WR - 1);
                precharge_soon_next[t] = soon_later(precharge_wait[t], T_WR - 1);
            end
        end
    end

    always @(posedge clk) begin
        for (u = 0; u < 4; u = u + 1) begin
            act_wait[u] <= rst ? 3'd0 : act_next[u];
            column_wait[u] <= rst ? 3'd0 : column_next[u];
            precharge_wait[u] <= rst ? 3'd0 : precharge_next[u];
        end
        act_zero <= act_zero_next | {4{rst}};
        act_soon <= act_soon_next | {4{rst}};
        column_soon <= column_soon_next | {4{rst}};
        precharge_zero <= precharge_zero_next | {4{rst}};
        precharge_soon <= precharge_soon_next | {4{rst}};
        rrd_wait <= rst ? 3'd0 : rrd_next;
        rfc_wait <= rst ? 3'd0 : rfc_next;
        turn_wait <= rst ? 3'd0 : turn_next;
        rrd_zero <= rst || (issue_activate ? T_RRD - 1 == 0 : rrd_wait <= 3'd1);
        rfc_zero <= rst || (issue_refresh ? T_RFC - 1 == 0 : rfc_wait <= 3'd1);
        turn_zero <= rst || (issue_column && !op_write ? T_TURN - 1 == 0 : turn_wait <= 3'd1);
    end

    // Flags of the operation's bank for the next cycle. A new operation issues
    // no command in the cycle it is taken, so its bank's timers only count down.
    always @(posedge clk) begin
        offer_seen <= !rst && burst_valid && !start_burst;
        burst_taken <= !rst && start_burst;
        offer_hit <= bank_open[burst_bank] && bank_row[burst_bank] == burst_row;
        if (start_burst) begin
            op_open <= bank_open[burst_bank];
            op_hit <= offer_hit;
            op_act_zero <= act_soon[burst_bank];
            op_column_zero <= column_soon[burst_bank];
            op_precharge_zero <= precharge_soon[burst_bank];
        end else begin
            if (issue_activate) begin
                op_open <= 1'b1;
                op_hit <= 1'b1;
            end else if (issue_precharge) begin
                op_open <= 1'b0;
            end
            op_act_zero <= !issue_precharge && !issue_activate && act_soon[op_bank];
            op_column_zero <= !issue_activate && column_soon[op_bank];
            op_precharge_zero <= !pop && !issue_activate && precharge_soon[op_bank];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            init_state <= INIT_WAIT;
            init_count <= 16'd0;
            refresh_timer <= 11'd0;
            refresh_owed <= 4'd0;
            op <= OP_NONE;
            op_write <= 1'b0;
            op_bank <= 2'd0;
            op_row <= 13'd0;
            op_column <= 9'd0;
            op_left <= 10'd0;
            op_fetch_left <= 10'd0;
            op_tag <= 9'd0;
            bank_open <= 4'd0;
            for (b = 0; b < 4; b = b + 1)
                bank_row[b] <= 13'd0;
            fetch <= 1'b0;
            fetch_head <= 3'd0;
            fetch_tail <= 3'd0;
            fetch_count <= 4'd0;
            fetch_pipe <= 3'd0;
            return_valid <= {STAGES{1'b0}};
            read_valid <= 1'b0;
            read_data <= 32'd0;
            read_tag <= 9'd0;
            sdram_cke <= 1'b1;
            sdram_cs_n <= 1'b1;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_NOP;
            sdram_ba <= 2'd0;
            sdram_a <= 13'd0;
            sdram_dq_out <= 32'd0;
            sdram_dq_oe <= 1'b0;
            sdram_dqm <= 4'hF;
        end else begin
            sdram_cke <= 1'b1;
            sdram_cs_n <= 1'b0;
            sdram_dqm <= 4'h0;
            sdram_dq_oe <= 1'b0;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_NOP;

            // power-up sequence
            if (init_state != INIT_DONE)
                init_count <= init_count + 16'd1;
            case (init_state)
                INIT_WAIT:
                    if (init_match) begin
                        powered_up <= 1'b1;
                        init_state <= INIT_PRECHARGE;
                        init_count <= 16'd0;
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_PRECHARGE;
                        sdram_a <= 13'h0400;
                    end
                INIT_PRECHARGE, INIT_REFRESH_1:
                    if (init_match) begin
                        init_state <= init_state + 3'd1;
                        init_count <= 16'd0;
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_REFRESH;
                    end
                INIT_REFRESH_2:
                    if (init_match) begin
                        init_state <= INIT_MODE;
                        init_count <= 16'd0;
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_MODE;
                        sdram_ba <= 2'd0;
                        sdram_a <= MODE_WORD;
                    end
                INIT_MODE:
                    if (init_match) begin
                        init_state <= INIT_DONE;
                        ready <= 1'b1;
                    end
                default: ;
            endcase

            // owe a refresh every 7.8 us
            if (ready) begin
                refresh_timer <= refresh_tick ? 11'd0 : refresh_timer + 11'd1;
                if (refresh_tick && !(issue_refresh))
                    refresh_owed <= refresh_owed + 4'd1;
                else if (!refresh_tick && issue_refresh)
                    refresh_owed <= refresh_owed - 4'd1;
            end

            // start an operation
            if (op == OP_NONE && ready) begin
                if (refresh_owed != 4'd0) begin
                    op <= OP_REFRESH;
                end else if (burst_valid && offer_seen) begin
                    op <= OP_BURST;
                    op_write <= burst_write;
                    op_bank <= burst_bank;
                    op_row <= burst_row;
                    op_column <= burst_column;
                    op_left <= burst_length;
                    op_fetch_left <= burst_write ? burst_length : 10'd0;
                    op_tag <= burst_tag;
                end
            end

            // issue the chosen command
            if (issue_column) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= op_write ? CMD_WRITE : CMD_READ;
                sdram_ba <= op_bank;
                sdram_a <= {4'd0, op_column};
                op_column <= op_column + 9'd1;
                op_tag <= {op_tag[8], op_tag[7:0] + 8'd1};
                op_left <= op_left - 10'd1;
                if (op_left == 10'd1)
                    op <= OP_NONE;
                if (op_write) begin
                    sdram_dq_out <= fetch_queue[fetch_head];
                    sdram_dq_oe <= 1'b1;
                end
            end else if (issue_precharge) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_PRECHARGE;
                sdram_ba <= op_bank;
                sdram_a <= 13'd0;
                bank_open[op_bank] <= 1'b0;
            end else if (issue_activate) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_ACTIVE;
                sdram_ba <= op_bank;
                sdram_a <= op_row;
                bank_open[op_bank] <= 1'b1;
                bank_row[op_bank] <= op_row;
            end else if (issue_precharge_all) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_PRECHARGE;
                sdram_a <= 13'h0400;
                bank_open <= 4'd0;
            end else if (issue_refresh) begin
                {sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_REFRESH;
                op <= OP_NONE;
            end

            // prefetch write data
            fetch <= fetch_now;
            if (fetch_now)
                op_fetch_left <= op_fetch_left - 10'd1;
            fetch_pipe <= {fetch_pipe[1:0], fetch};
            if (fetch_pipe[2]) begin
                fetch_queue[fetch_tail] <= fetch_data;
                fetch_tail <= fetch_tail + 3'd1;
            end
            if (pop)
                fetch_head <= fetch_head + 3'd1;
            fetch_count <= fetch_count + {3'd0, fetch_pipe[2]} - {3'd0, pop};

            // return read data in issue order
            return_valid <= {return_valid[STAGES-1:1], issue_column && !op_write};
            return_tag[1] <= op_tag;
            for (s = 2; s <= STAGES; s = s + 1)
                return_tag[s] <= return_tag[s-1];
            read_valid <= return_valid[STAGES];
            read_data <= sdram_dq_in;
            read_tag <= return_tag[STAGES];
        end
    end

endmodule
