// Capture ring and SDRAM arbiter

module capture_ring #(
    parameter RING_SLOTS = 2016
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        cross_rst,
    input  wire        usb_cross_rst,

    input  wire [1:0]  full_level,
    input  wire [27:0] full_seq_0,
    input  wire [27:0] full_seq_1,
    input  wire [15:0] full_kept_0,
    input  wire [15:0] full_kept_1,
    output wire [1:0]  written_level,
    output wire [13:0] tile_read_address,
    input  wire [31:0] tile_read_data,
    output wire [7:0]  status_read_address,
    input  wire [15:0] status_read_data,

    output reg         window_write,
    output reg  [7:0]  window_address,
    output reg  [31:0] window_data,
    output wire [1:0]  ready_level,
    input  wire [1:0]  consumed_level,
    output reg  [31:0] window_interval_0,
    output reg  [31:0] window_interval_1,
    output reg  [8:0]  window_slot_0,
    output reg  [8:0]  window_slot_1,

    input  wire        trigger_level,
    input  wire        request_level,
    input  wire        request_release,
    input  wire [10:0] request_pre,
    input  wire [10:0] request_post,
    output wire        ack_level,
    output reg  [31:0] snapshot_state,
    output reg  [31:0] snapshot_first_seq,
    output reg  [31:0] snapshot_trigger_seq,
    output reg  [31:0] snapshot_lengths,
    output reg  [10:0] snapshot_first_slot,
    output reg  [31:0] snapshot_ignored,

    // status and error strobes, all in clk_sdram
    output reg         capture_frozen,
    output reg         trigger_ignored,
    output reg         download_dropped,

    output reg         download_write,
    output reg  [31:0] download_data,
    input  wire [4:0]  download_level,

    input  wire        controller_ready,
    input  wire        controller_idle,
    output reg         burst_valid,
    input  wire        burst_taken,
    output reg         burst_write,
    output reg  [1:0]  burst_bank,
    output reg  [12:0] burst_row,
    output reg  [8:0]  burst_column,
    output reg  [9:0]  burst_length,
    output reg  [8:0]  burst_tag,
    input  wire        fetch,
    output wire [31:0] fetch_data,
    input  wire        read_valid,
    input  wire [31:0] read_data,
    input  wire [8:0]  read_tag
);

    localparam CAPTURE_LIMIT = RING_SLOTS - 16;
    localparam [10:0] LAST_SLOT = RING_SLOTS[10:0] - 11'd1;
    localparam [12:0] STATUS_ROW = 13'd8064;
    localparam [31:0] MAGIC = 32'h43415054;
    localparam [9:0] HISTORY_MAX = 10'd1023;

    localparam [1:0] CAPTURE_IDLE = 2'd0;
    localparam [1:0] CAPTURE_POST = 2'd1;
    localparam [1:0] CAPTURE_FROZEN = 2'd2;

    function [10:0] slot_add(input [10:0] slot, input [10:0] offset);
        reg [11:0] sum;
        begin
            sum = {1'b0, slot} + {1'b0, offset};
            slot_add = (sum >= RING_SLOTS[11:0]) ? sum[10:0] - RING_SLOTS[10:0] : sum[10:0];
        end
    endfunction

    function [10:0] slot_back(input [10:0] slot, input [10:0] offset);
        slot_back = (slot >= offset) ? slot - offset : slot + RING_SLOTS[10:0] - offset;
    endfunction

    function [10:0] smaller(input [10:0] a, input [10:0] b);
        smaller = (a < b) ? a : b;
    endfunction

    // ------------------------------------------------------------------
    // tile queue

    wire [1:0] full_event;
    reg  [1:0] written;
    reg  [1:0] queued;

    // both queued only when the controller fell behind; the older goes first
    wire       pick = (queued == 2'b11) ? (full_seq_1 < full_seq_0) : queued[1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : tile_crossing
            toggle_receive full_receive (
                .clk(clk), .rst(cross_rst), .level_in(full_level[b]), .event_out(full_event[b])
            );
            toggle_send written_send (
                .clk(clk), .rst(cross_rst), .event_in(written[b]), .level(written_level[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // ring state

    reg  [10:0] next_slot;
    reg  [10:0] last_slot;
    reg  [27:0] last_seq;
    reg         have_last;
    reg  [9:0]  history;
    reg  [10:0] recent_slot [0:7];
    reg  [7:0]  recent_valid;

    reg  [1:0]  capture;
    reg  [10:0] first_slot;
    reg  [10:0] capture_size;
    reg  [10:0] post_left;
    reg  [10:0] wrap_start;
    reg  [27:0] first_seq;
    reg  [27:0] trigger_seq;
    reg  [10:0] pre_taken;
    reg  [10:0] post_taken;
    reg  [15:0] capture_number;
    reg  [31:0] ignored_count;
    reg  [7:0]  download_restarts;
    reg  [10:0] pre_setting;
    reg  [10:0] post_setting;

    // ------------------------------------------------------------------
    // tile write job

    reg         job_active;
    reg         job_buffer;
    reg  [10:0] job_slot;
    reg  [27:0] job_seq;
    reg  [15:0] job_kept;
    reg  [4:0]  job_part;
    reg         job_wait;
    reg         job_accepted;
    reg  [12:0] fetch_index;
    reg  [12:0] fetch_index_after;
    reg  [13:0] burst_fetch_base;
    reg         fetch_status;
    reg  [2:0]  fetch_status_pipe;
    reg  [2:0]  fetch_half_pipe;
    reg  [2:0]  fetch_kept_pipe;

    wire        job_request = job_active && !job_wait;
    // The end of a tile write is registered, so that the controller's idle
    // flag does not reach the ring updates in the same cycle.
    reg         job_done;
    wire        job_ending = job_active && job_accepted && controller_idle && !job_done;

    always @(posedge clk)
        job_done <= !rst && !cross_rst && job_ending;
    wire [4:0]  job_part_next = job_part + 5'd1;

    // The tile buffers take their address through two registers, one near
    // the ring and one beside each RAM, so it runs one fetch ahead. Fetches
    // within a burst are in order.
    // The first address of a burst comes straight from the offer, in the
    // cycle in which the controller reports it taken.
    assign tile_read_address = {job_buffer, burst_taken ? burst_fetch_base[12:0] :
                                            fetch ? fetch_index_after : fetch_index};
    assign status_read_address = {job_buffer, fetch_index[6:0]};

    // mask dropped pulses and build status words on the way out of the RAMs
    wire [15:0] seq_half = fetch_half_pipe[2] ? {4'd0, job_seq[27:16]} : job_seq[15:0];
    wire [15:0] status_low = fetch_kept_pipe[2] ? status_read_data : 16'h0010;
    assign fetch_data = fetch_status_pipe[2] ? {seq_half, status_low} :
                        (fetch_kept_pipe[2] ? tile_read_data : 32'd0);

    // ------------------------------------------------------------------
    // window job

    reg         pending_valid;
    reg  [26:0] pending_interval;
    reg  [10:0] pending_slot [0:7];

    reg         window_active;
    reg  [26:0] window_interval;
    reg  [10:0] window_tap_slot [0:7];
    reg  [8:0]  window_gate;
    reg  [3:0]  window_step;
    reg         fill_next;
    reg  [1:0]  busy;
    reg  [1:0]  filling;
    reg  [7:0]  got [0:1];
    reg  [1:0]  ready_toggle;
    wire [1:0]  consumed_event;

    wire [2:0]  window_tap = window_step[2:0] ^ {window_gate[0], 2'b00};
    // The tap slots turn round so that the tap in turn is always in entry 0.
    wire [10:0] tap_slot = window_tap_slot[0];

    // A buffer is only taken by the window that fills it, and the next start
    // uses the other buffer, so a start check one cycle old is never too late.
    reg  [1:0]  buffer_free;
    wire        window_start_ok = buffer_free[fill_next];

    // a newer interval takes over at the window boundary before any read
    wire        take_over = pending_valid && !(job_done && job_seq[0]) &&
                            (!window_active || window_step == 4'd0);
    wire        window_request = window_active && window_step != 4'd8 &&
                                 (window_step != 4'd0 || (window_start_ok && !pending_valid));

    always @(posedge clk)
        buffer_free <= ~(busy | filling);

    generate
        for (b = 0; b < 2; b = b + 1) begin : window_crossing
            toggle_send ready_send (
                .clk(clk), .rst(cross_rst), .event_in(ready_toggle[b]), .level(ready_level[b])
            );
            toggle_receive consumed_receive (
                .clk(clk), .rst(cross_rst), .level_in(consumed_level[b]), .event_out(consumed_event[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // download job

    localparam [2:0] DOWNLOAD_IDLE = 3'd0;
    localparam [2:0] DOWNLOAD_HEADER = 3'd1;
    localparam [2:0] DOWNLOAD_TILES = 3'd2;
    localparam [2:0] DOWNLOAD_DONE = 3'd3;
    localparam [2:0] DOWNLOAD_FLUSH = 3'd4;

    reg  [2:0]  download_state;
    reg  [3:0]  header_index;
    reg  [10:0] download_tile;
    reg         download_last;
    reg  [10:0] download_slot;
    reg  [4:0]  download_part;
    reg  [9:0]  outstanding;
    reg  [8:0]  stage_write_pointer;
    reg  [8:0]  stage_read_pointer;
    reg  [9:0]  stage_count;
    reg  [1:0]  stage_pipe;
    wire [31:0] stage_read_data;
    reg         stage_write;
    reg  [31:0] stage_data;
    wire [2:0]  stage_flight = {2'd0, stage_pipe[0]} + {2'd0, stage_pipe[1]} + {2'd0, download_write};

    // The FIFO level is registered, and can then miss the last write, so two
    // more places are kept free than the words in flight need.
    reg  [4:0]  level_seen;
    wire        drain = stage_count != 10'd0 && !usb_cross_rst &&
                        {1'b0, level_seen} + {3'd0, stage_flight} < 6'd12;

    always @(posedge clk)
        level_seen <= download_level;
    wire        staging_empty = stage_count == 10'd0 && outstanding == 10'd0;

    // A release loses the words that have not yet entered the FIFO. A clk_usb
    // reset loses none, because the stream then starts again.
    wire        stream_delivered = download_state == DOWNLOAD_DONE && staging_empty &&
                                   !stage_write && stage_pipe == 2'd0;
    wire        download_request = download_state == DOWNLOAD_TILES && staging_empty &&
                                   capture == CAPTURE_FROZEN && !usb_cross_rst;

    // The tile and part counts move only at a grant, and the next grant is at
    // least four cycles later, so what they select can be registered.
    reg  [9:0]  burst_words;

    always @(posedge clk) begin
        download_last <= download_tile + 11'd1 == capture_size;
        burst_words <= download_part == 5'd0 ? 10'd128 : 10'd512;
    end
    wire [31:0] total_words = {8'd0, capture_size, 13'd0} + {14'd0, capture_size, 7'd0};

    reg  [31:0] header_word;
    always @(*) begin
        case (header_index[2:0])
            3'd0: header_word = MAGIC;
            3'd1: header_word = {16'd0, capture_number};
            3'd2: header_word = {4'd0, first_seq};
            3'd3: header_word = {21'd0, pre_taken};
            3'd4: header_word = {21'd0, post_taken};
            3'd5: header_word = {4'd0, trigger_seq};
            3'd6: header_word = {21'd0, first_slot};
            default: header_word = total_words;
        endcase
    end

    dual_clock_ram #(.WIDTH(32), .DEPTH_LOG2(9)) staging (
        .write_clk(clk), .write_en(stage_write), .write_address(stage_write_pointer),
        .write_data(stage_data),
        .read_clk(clk), .read_address(stage_read_pointer), .read_data(stage_read_data)
    );

    // ------------------------------------------------------------------
    // arbiter: tile writes first, then windows, then the download

    // The next burst waits in a register, and is chosen only while that
    // register is empty. The controller reports a taken offer one cycle
    // later, and takes no offer in the cycle after it took one.
    // The choice reads the requests of the cycle before. Two loads are at
    // least four cycles apart, and a request can only fall between loads by a
    // grant, except a window start when a tile write ends, which is held off.
    localparam [1:0] SOURCE_JOB = 2'd0;
    localparam [1:0] SOURCE_WINDOW = 2'd1;
    localparam [1:0] SOURCE_DOWNLOAD = 2'd2;

    reg  [1:0]  burst_source;
    wire        load = controller_ready && !burst_valid;
    reg         job_asks;
    reg         window_asks;
    reg         download_asks;
    wire        grant_job = load && job_asks;
    wire        grant_window = load && !job_asks && window_asks;
    wire        grant_download = load && !job_asks && !window_asks && download_asks && !usb_cross_rst;

    always @(posedge clk) begin
        job_asks <= !rst && !cross_rst && job_request;
        window_asks <= !rst && !cross_rst && window_request && !job_done;
        download_asks <= download_request;
    end

    always @(posedge clk) begin
        if (rst || cross_rst) begin
            burst_valid <= 1'b0;
        end else if (load) begin
            burst_valid <= job_asks || window_asks || (download_asks && !usb_cross_rst);
        end else if (burst_taken) begin
            burst_valid <= 1'b0;
        end
        // The offer is loaded whenever it is empty, and holds the download's
        // fields when nothing is asked for, because it is then not valid.
        if (load && job_asks) begin
            burst_source <= SOURCE_JOB;
            burst_write <= 1'b1;
            burst_bank <= job_slot[1:0];
            burst_tag <= 9'd0;
            if (job_part[4]) begin
                burst_row <= STATUS_ROW + {6'd0, job_slot[10:4]};
                burst_column <= {job_slot[3:2], 7'd0};
                burst_length <= 10'd128;
                burst_fetch_base <= 14'h2000;
            end else begin
                burst_row <= {job_slot[10:2], job_part[3:0]};
                burst_column <= 9'd0;
                burst_length <= 10'd512;
                burst_fetch_base <= {1'b0, job_part[3:0], 9'd0};
            end
        end else if (load && window_asks) begin
            burst_source <= SOURCE_WINDOW;
            burst_write <= 1'b0;
            burst_bank <= tap_slot[1:0];
            burst_row <= {tap_slot[10:2], window_gate[8:5]};
            burst_column <= {window_gate[4:0], 4'd0};
            burst_length <= 10'd16;
            burst_tag <= {1'b0, fill_next, window_tap, 4'd0};
        end else if (load) begin
            burst_source <= SOURCE_DOWNLOAD;
            burst_write <= 1'b0;
            burst_bank <= download_slot[1:0];
            burst_tag <= {1'b1, 8'd0};
            if (download_part == 5'd0) begin
                burst_row <= STATUS_ROW + {6'd0, download_slot[10:4]};
                burst_column <= {download_slot[3:2], 7'd0};
                burst_length <= 10'd128;
            end else begin
                burst_row <= {download_slot[10:2], download_part[3:0] - 4'd1};
                burst_column <= 9'd0;
                burst_length <= 10'd512;
            end
        end
    end

    // ------------------------------------------------------------------
    // events that change the ring wait for a cycle without a finished job

    wire        trigger_event;
    wire        request_event;
    reg         trigger_pending;
    reg         request_pending;
    reg         ack_toggle;

    toggle_receive trigger_receive (
        .clk(clk), .rst(cross_rst), .level_in(trigger_level), .event_out(trigger_event)
    );
    toggle_receive request_receive (
        .clk(clk), .rst(cross_rst), .level_in(request_level), .event_out(request_event)
    );
    toggle_send ack_send (
        .clk(clk), .rst(cross_rst), .event_in(ack_toggle), .level(ack_level)
    );

    // The capture bounds are registered, so a trigger waits until they have
    // settled after the last change of history or settings. It also waits
    // through the last burst of a tile write, which keeps the wrap slot,
    // computed from the capture size, settled when the tile ends.
    reg  [2:0]  settle;
    reg         take_trigger;
    reg         take_request;

    // Decide one cycle ahead, so that the ring updates read only registers.
    // No tile write can end in the cycle after a decision, because a trigger
    // waits through the last burst and a request through the job's last cycle.
    wire        trigger_due = trigger_pending && !job_done && !(job_active && job_wait) &&
                              settle == 3'd0;
    wire        request_due = request_pending && !job_done && !job_ending && !trigger_due;

    always @(posedge clk) begin
        take_trigger <= !rst && !cross_rst && trigger_due;
        take_request <= !rst && !cross_rst && request_due;
    end

    // capture bounds at a trigger
    reg  [10:0] pre_limit;
    reg  [10:0] pre_now;
    reg  [10:0] post_now;
    reg  [10:0] back_offset;
    reg         back_none;
    reg  [10:0] first_back;

    always @(posedge clk) begin
        pre_limit <= smaller(pre_setting, CAPTURE_LIMIT[10:0] - 11'd1);
        pre_now <= smaller(pre_limit, {1'b0, history});
        post_now <= post_setting == 11'd0 ? 11'd1 : smaller(post_setting, CAPTURE_LIMIT[10:0] - pre_now);
        back_offset <= pre_now - 11'd1;
        back_none <= pre_now == 11'd0;
        first_back <= back_none ? next_slot : slot_back(last_slot, back_offset);
        if (rst || job_done || request_due)
            settle <= 3'd5;
        else if (settle != 3'd0)
            settle <= settle - 3'd1;
    end

    // ring update at the end of a tile write
    // A tile write lasts thousands of cycles, so the sequence increment and
    // compare are registered in turn and have long settled when the job ends.
    reg         consecutive;
    reg  [27:0] seq_after_last;

    always @(posedge clk) begin
        seq_after_last <= last_seq + 28'd1;
        consecutive <= have_last && job_seq == seq_after_last;
    end
    wire [10:0] size_next = capture_size + 11'd1;
    wire        freezing = capture == CAPTURE_POST && post_left == 11'd1;
    reg  [1:0]  pad;
    reg  [10:0] wrap_next;
    reg  [10:0] after_slot;

    // both depend only on the job's slot and the capture size, which stay
    // put for the thousands of cycles of a tile write
    always @(posedge clk) begin
        pad <= 2'd0 - size_next[1:0];
        wrap_next <= slot_add(job_slot, {8'd0, 1'b0, pad} + 11'd1);
        after_slot <= (job_slot == LAST_SLOT) ? 11'd0 : job_slot + 11'd1;
    end
    wire        frozen_next = capture == CAPTURE_FROZEN || freezing;
    wire [10:0] wrap_target = freezing ? wrap_next : wrap_start;

    integer k;

    always @(posedge clk) begin
        if (rst || cross_rst) begin
            queued <= 2'b00;
            written <= 2'b00;
            job_active <= 1'b0;
            job_wait <= 1'b0;
            job_accepted <= 1'b0;
            history <= 10'd0;
            have_last <= 1'b0;
            recent_valid <= 8'd0;
            pending_valid <= 1'b0;
            window_active <= 1'b0;
            fill_next <= 1'b0;
            busy <= 2'b00;
            filling <= 2'b00;
            ready_toggle <= 2'b00;
            trigger_pending <= 1'b0;
            request_pending <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            written <= 2'b00;
            ready_toggle <= 2'b00;
            ack_toggle <= 1'b0;

            // queue handed-over tiles
            queued <= queued | full_event;

            // start a tile write
            if (!job_active && queued != 2'b00) begin
                job_active <= 1'b1;
                job_buffer <= pick;
                job_slot <= next_slot;
                job_seq <= pick ? full_seq_1 : full_seq_0;
                job_kept <= pick ? full_kept_1 : full_kept_0;
                job_part <= 5'd0;
                job_wait <= 1'b0;
                job_accepted <= 1'b0;
                queued[pick] <= 1'b0;
            end

            if (grant_job) begin
                job_part <= job_part_next;
                if (job_part[4])
                    job_wait <= 1'b1;
            end
            if (burst_taken && burst_source == SOURCE_JOB && job_wait)
                job_accepted <= 1'b1;

            // finish a tile write and move the ring on
            if (job_done) begin
                job_active <= 1'b0;
                written[job_buffer] <= 1'b1;
                history <= consecutive ? (history == HISTORY_MAX ? history : history + 10'd1) : 10'd1;
                recent_valid <= (consecutive ? recent_valid : 8'd0) | (8'd1 << job_seq[2:0]);
                recent_slot[job_seq[2:0]] <= job_slot;
                last_seq <= job_seq;
                have_last <= 1'b1;

                // Start the interval that this tile closes if the seven tiles
                // before it are in the table. The history count cannot tell,
                // because a release clears it while the table stays.
                if (job_seq[0] && consecutive && (&(recent_valid | (8'd1 << job_seq[2:0])))) begin
                    pending_valid <= 1'b1;
                    pending_interval <= job_seq[27:1];
                    for (k = 0; k < 8; k = k + 1)
                        pending_slot[k] <= recent_slot[(job_seq[2:0] + 3'd1 + k[2:0])];
                    pending_slot[7] <= job_slot;
                end
            end

            // windows: take the newest interval at a window boundary
            if (take_over) begin
                window_active <= 1'b1;
                pending_valid <= 1'b0;
                window_interval <= pending_interval;
                for (k = 0; k < 8; k = k + 1)
                    window_tap_slot[k] <= pending_slot[k];
                window_gate <= 9'd0;
                window_step <= 4'd0;
            end
            if (grant_window) begin
                window_step <= window_step + 4'd1;
                for (k = 0; k < 8; k = k + 1)
                    window_tap_slot[k] <= window_tap_slot[(k + 1) % 8];
            end

            // the next gate starts at the other half of the taps
            if (window_active && window_step == 4'd8) begin
                for (k = 0; k < 8; k = k + 1)
                    window_tap_slot[k] <= window_tap_slot[(k + 4) % 8];
                filling[fill_next] <= 1'b1;
                if (fill_next) begin
                    window_interval_1 <= {5'd0, window_interval};
                    window_slot_1 <= window_gate;
                end else begin
                    window_interval_0 <= {5'd0, window_interval};
                    window_slot_0 <= window_gate;
                end
                fill_next <= !fill_next;
                window_step <= 4'd0;
                window_gate <= window_gate + 9'd1;
                if (window_gate == 9'd511)
                    window_active <= 1'b0;
            end

            // a filled window is ready once all its words are back
            for (k = 0; k < 2; k = k + 1) begin
                if (filling[k] && got[k] == 8'd128) begin
                    filling[k] <= 1'b0;
                    busy[k] <= 1'b1;
                    ready_toggle[k] <= 1'b1;
                end
                if (consumed_event[k])
                    busy[k] <= 1'b0;
            end

            // crossing events
            if (trigger_event)
                trigger_pending <= 1'b1;
            else if (trigger_due)
                trigger_pending <= 1'b0;
            if (request_event)
                request_pending <= 1'b1;
            else if (request_due)
                request_pending <= 1'b0;
            if (take_request)
                ack_toggle <= 1'b1;
            if (take_request && request_release)
                history <= 10'd0;
        end
    end

    // count window words as they come back
    wire window_begin = grant_window && window_step == 4'd0;

    integer w;

    always @(posedge clk) begin
        window_write <= read_valid && !read_tag[8];
        window_address <= read_tag[7:0];
        window_data <= read_data;
        for (w = 0; w < 2; w = w + 1) begin
            if (window_begin && fill_next == w[0])
                got[w] <= 8'd0;
            else if (read_valid && !read_tag[8] && read_tag[7] == w[0])
                got[w] <= got[w] + 8'd1;
        end
    end

    // write data fetch for tile writes
    always @(posedge clk) begin
        if (burst_taken && burst_source == SOURCE_JOB) begin
            fetch_index <= burst_fetch_base[12:0];
            fetch_index_after <= burst_fetch_base[12:0] + 13'd1;
            fetch_status <= burst_fetch_base[13];
        end else if (fetch) begin
            fetch_index <= fetch_index_after;
            fetch_index_after <= fetch_index_after + 13'd1;
        end
        fetch_status_pipe <= {fetch_status_pipe[1:0], fetch_status};
        fetch_half_pipe <= {fetch_half_pipe[1:0], fetch_index[0]};
        fetch_kept_pipe <= {fetch_kept_pipe[1:0],
                            job_kept[fetch_status ? fetch_index[6:3] : fetch_index[3:0]]};
    end

    // ring position, capture and settings, all in clk_sdram
    always @(posedge clk) begin
        if (rst) begin
            next_slot <= 11'd0;
            last_slot <= 11'd0;
            capture <= CAPTURE_IDLE;
            first_slot <= 11'd0;
            capture_size <= 11'd0;
            post_left <= 11'd0;
            wrap_start <= 11'd0;
            first_seq <= 28'd0;
            trigger_seq <= 28'd0;
            pre_taken <= 11'd0;
            post_taken <= 11'd0;
            capture_number <= 16'd0;
            ignored_count <= 32'd0;
            pre_setting <= 11'd782;
            post_setting <= 11'd781;
        end else begin
            if (job_done) begin
                last_slot <= job_slot;
                next_slot <= (frozen_next && after_slot == first_slot) ? wrap_target : after_slot;
                if (capture == CAPTURE_POST) begin
                    if (capture_size == pre_taken)
                        trigger_seq <= job_seq;
                    if (capture_size == 11'd0)
                        first_seq <= job_seq;
                    capture_size <= size_next;
                    post_left <= post_left - 11'd1;
                    if (freezing) begin
                        capture <= CAPTURE_FROZEN;
                        wrap_start <= wrap_next;
                    end
                end
            end else if (take_trigger && !cross_rst) begin
                if (capture == CAPTURE_IDLE) begin
                    capture <= CAPTURE_POST;
                    capture_number <= capture_number + 16'd1;
                    pre_taken <= pre_now;
                    post_taken <= post_now;
                    capture_size <= pre_now;
                    post_left <= post_now;
                    first_slot <= first_back;
                    first_seq <= last_seq - {17'd0, pre_now} + 28'd1;
                end else begin
                    ignored_count <= ignored_count + 32'd1;
                end
            end else if (take_request && !cross_rst) begin
                pre_setting <= request_pre;
                post_setting <= request_post;
                if (request_release) begin
                    capture <= CAPTURE_IDLE;
                    capture_size <= 11'd0;
                    post_left <= 11'd0;
                end
            end
        end
    end

    // status and error strobes, with the conditions of the update above
    wire        ring_trigger = !rst && !job_done && take_trigger && !cross_rst;
    wire        ring_release = !rst && !job_done && !ring_trigger && take_request && !cross_rst &&
                               request_release;

    always @(posedge clk) begin
        capture_frozen <= !rst && capture == CAPTURE_FROZEN;
        trigger_ignored <= ring_trigger && capture != CAPTURE_IDLE;
        download_dropped <= ring_release && capture == CAPTURE_FROZEN && !stream_delivered;
    end

    // status snapshot, refreshed at every control request
    always @(posedge clk) begin
        if (take_request) begin
            snapshot_state <= {download_restarts, capture_number, 3'd0,
                               stream_delivered, 2'd0, capture};
            snapshot_first_seq <= {4'd0, first_seq};
            snapshot_trigger_seq <= {4'd0, trigger_seq};
            snapshot_lengths <= {5'd0, pre_taken, 5'd0, capture_size};
            snapshot_first_slot <= first_slot;
            snapshot_ignored <= ignored_count;
        end
    end

    // ------------------------------------------------------------------
    // download through the staging buffer

    always @(posedge clk) begin
        if (rst) begin
            download_state <= DOWNLOAD_IDLE;
            header_index <= 4'd0;
            download_tile <= 11'd0;
            download_slot <= 11'd0;
            download_part <= 5'd0;
            outstanding <= 10'd0;
            stage_write_pointer <= 9'd0;
            stage_read_pointer <= 9'd0;
            stage_count <= 10'd0;
            stage_pipe <= 2'd0;
            stage_write <= 1'b0;
            download_write <= 1'b0;
            download_restarts <= 8'd0;
        end else begin
            stage_write <= 1'b0;

            // header words go straight into the staging buffer
            if (download_state == DOWNLOAD_HEADER) begin
                stage_write <= 1'b1;
                stage_data <= header_word;
                header_index <= header_index + 4'd1;
                if (header_index == 4'd7) begin
                    download_state <= DOWNLOAD_TILES;
                    download_tile <= 11'd0;
                    download_slot <= first_slot;
                    download_part <= 5'd0;
                end
            end else if (read_valid && read_tag[8]) begin
                stage_write <= 1'b1;
                stage_data <= read_data;
            end

            if (grant_download) begin
                outstanding <= outstanding + burst_words - {9'd0, read_valid && read_tag[8]};
                if (download_part == 5'd16) begin
                    download_part <= 5'd0;
                    download_tile <= download_tile + 11'd1;
                    download_slot <= (download_slot == LAST_SLOT) ? 11'd0 : download_slot + 11'd1;
                    if (download_last)
                        download_state <= DOWNLOAD_DONE;
                end else begin
                    download_part <= download_part + 5'd1;
                end
            end else if (read_valid && read_tag[8]) begin
                outstanding <= outstanding - 10'd1;
            end

            // start, stop or restart the download
            case (download_state)
                DOWNLOAD_IDLE:
                    if (capture == CAPTURE_FROZEN && !usb_cross_rst) begin
                        download_state <= DOWNLOAD_HEADER;
                        header_index <= 4'd0;
                    end
                DOWNLOAD_FLUSH:
                    if (outstanding == 10'd0 && !(read_valid && read_tag[8]))
                        download_state <= DOWNLOAD_IDLE;
                default:
                    if (capture != CAPTURE_FROZEN || usb_cross_rst) begin
                        download_state <= DOWNLOAD_FLUSH;
                        if (usb_cross_rst && capture == CAPTURE_FROZEN)
                            download_restarts <= download_restarts + 8'd1;
                    end
            endcase

            // drain the staging buffer into the clk_usb FIFO
            stage_pipe <= {stage_pipe[0], 1'b0};
            download_write <= stage_pipe[1];
            download_data <= stage_read_data;
            if (drain) begin
                stage_pipe[0] <= 1'b1;
                stage_read_pointer <= stage_read_pointer + 9'd1;
            end
            if (stage_write)
                stage_write_pointer <= stage_write_pointer + 9'd1;
            stage_count <= stage_count + {9'd0, stage_write} - {9'd0, drain};

            // throw away what is staged when the download stops
            if (download_state == DOWNLOAD_FLUSH) begin
                stage_read_pointer <= stage_write_pointer + {8'd0, stage_write};
                stage_count <= 10'd0;
                stage_pipe <= 2'd0;
                download_write <= 1'b0;
            end
        end
    end

endmodule
