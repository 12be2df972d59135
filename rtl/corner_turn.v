// Corner turn, SDRAM and capture

module corner_turn #(
    parameter RING_SLOTS = 2016,
    parameter READ_LATENCY = 5,
    parameter INIT_CYCLES = 20000,
    parameter REFRESH_CYCLES = 780
) (
    input  wire        clk_sample,
    input  wire        rst_sample,
    input  wire        clk_sdram,
    input  wire        rst_sdram,
    input  wire        clk_usb,
    input  wire        rst_usb,

    // notched records
    input  wire        notch_valid,
    input  wire [8:0]  notch_slot,
    input  wire [15:0] notch_i,
    input  wire [15:0] notch_q,
    input  wire [15:0] notch_status,
    input  wire [31:0] notch_pulse,

    // overrun report towards spectrum validity
    output wire        overrun_valid,
    output wire [2:0]  overrun_probe,
    output wire [31:0] overrun_pulse,

    // FFT input windows
    output wire        win_valid,
    output wire [8:0]  win_slot,
    output wire [31:0] win_interval,
    output wire [6:0]  win_index,
    output wire [15:0] win_i,
    output wire [15:0] win_q,

    // capture trigger from the event detector
    input  wire        capture_trigger,

    // register bus
    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // status levels and error strobes in clk_sample
    output wire        capture_frozen,
    output wire        sdram_ready,
    output wire        tile_overrun,
    output wire        trigger_ignored,
    output wire        capture_dropped,

    // capture download in clk_usb
    output wire [31:0] capture_word,
    output wire        capture_empty,
    input  wire        capture_read,

    // SDRAM pins, registered again in the I/O cells
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [31:0] sdram_dq_out,
    output wire        sdram_dq_oe,
    output wire [3:0]  sdram_dqm,
    input  wire [31:0] sdram_dq_in
);

    // crossing resets
    // The download crossing reset clears the FIFO pointers asynchronously and
    // the ring's download state synchronously. Both uses see the same
    // synchronized release.
    wire rst_cross_sample;
    wire rst_cross_sdram;
    /* verilator lint_off SYNCASYNCNET */
    wire rst_cross_download;
    /* verilator lint_on SYNCASYNCNET */
    wire rst_cross_usb;

    crossing_reset sample_sdram_reset (
        .clk_a(clk_sample), .rst_a(rst_sample), .clk_b(clk_sdram), .rst_b(rst_sdram),
        .rst_cross_a(rst_cross_sample), .rst_cross_b(rst_cross_sdram)
    );
    crossing_reset sdram_usb_reset (
        .clk_a(clk_sdram), .rst_a(rst_sdram), .clk_b(clk_usb), .rst_b(rst_usb),
        .rst_cross_a(rst_cross_download), .rst_cross_b(rst_cross_usb)
    );

    // tile writer in clk_sample
    wire        tile_write;
    wire [13:0] tile_write_address;
    wire [31:0] tile_write_data;
    wire        status_write;
    wire [7:0]  status_write_address;
    wire [15:0] status_write_data;
    wire [1:0]  full_level;
    wire [1:0]  written_level;
    wire [27:0] full_seq_0;
    wire [27:0] full_seq_1;
    wire [15:0] full_kept_0;
    wire [15:0] full_kept_1;
    wire [31:0] overrun_count;
    wire [31:0] dropped_records;

    tile_writer writer (
        .clk(clk_sample), .rst(rst_sample), .cross_rst(rst_cross_sample),
        .notch_valid(notch_valid && !rst_sample), .notch_slot(notch_slot), .notch_i(notch_i),
        .notch_q(notch_q), .notch_status(notch_status), .notch_pulse(notch_pulse),
        .tile_write(tile_write), .tile_address(tile_write_address), .tile_data(tile_write_data),
        .status_write(status_write), .status_address(status_write_address),
        .status_data(status_write_data),
        .full_level(full_level), .full_seq_0(full_seq_0), .full_seq_1(full_seq_1),
        .full_kept_0(full_kept_0), .full_kept_1(full_kept_1), .written_level(written_level),
        .overrun_valid(overrun_valid), .overrun_probe(overrun_probe), .overrun_pulse(overrun_pulse),
        .overrun_count(overrun_count), .overrun_strobe(tile_overrun),
        .dropped_count(dropped_records)
    );

    // tile and status buffers, two tiles each
    wire [13:0] tile_read_address;
    wire [31:0] tile_read_data;
    wire [7:0]  status_read_address;
    wire [15:0] status_read_data;

    // The 32 tile RAMs sit in a long row, and the placer spreads them. The
    // read address passes one register near the ring and then a copy beside
    // each RAM, so the long nets to the copies start at a register rather than
    // at the ring's address multiplexer. The controller takes the word three
    // cycles after its fetch.
    wire [13:0] tile_read_address_near;

    fanout_register #(.WIDTH(14)) tile_address_stage (
        .clk(clk_sdram), .d(tile_read_address), .q(tile_read_address_near)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : tile_buffers
            wire [13:0] bit_address;

            fanout_register #(.WIDTH(14)) address_copy (
                .clk(clk_sdram), .d(tile_read_address_near), .q(bit_address)
            );

            dual_clock_ram #(.WIDTH(1), .DEPTH_LOG2(14), .OUTPUT_STAGES(1)) tile_buffer (
                .write_clk(clk_sample), .write_en(tile_write), .write_address(tile_write_address),
                .write_data(tile_write_data[bit_index]),
                .read_clk(clk_sdram), .read_address(bit_address),
                .read_data(tile_read_data[bit_index])
            );
        end
    endgenerate
    // The status words take one more output register to match the tile words.
    dual_clock_ram #(.WIDTH(16), .DEPTH_LOG2(8), .OUTPUT_STAGES(2)) status_buffers (
        .write_clk(clk_sample), .write_en(status_write), .write_address(status_write_address),
        .write_data(status_write_data),
        .read_clk(clk_sdram), .read_address(status_read_address), .read_data(status_read_data)
    );

    // trigger toggle
    wire trigger_level;

    toggle_send trigger_send (
        .clk(clk_sample), .rst(rst_cross_sample), .event_in(capture_trigger), .level(trigger_level)
    );

    // capture registers and their handshake
    wire        request_level;
    wire        request_release;
    wire [10:0] request_pre;
    wire [10:0] request_post;
    wire        ack_level;
    wire [31:0] snapshot_state;
    wire [31:0] snapshot_first_seq;
    wire [31:0] snapshot_trigger_seq;
    wire [31:0] snapshot_lengths;
    wire [10:0] snapshot_first_slot;
    wire [31:0] snapshot_ignored;
    wire [31:0] dropped_window_words;

    capture_registers registers (
        .clk(clk_sample), .rst(rst_sample), .cross_rst(rst_cross_sample),
        .reg_stb(reg_stb && !rst_sample), .reg_we(reg_we), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .request_level(request_level), .request_release(request_release),
        .request_pre(request_pre), .request_post(request_post), .ack_level(ack_level),
        .snapshot_state(snapshot_state), .snapshot_first_seq(snapshot_first_seq),
        .snapshot_trigger_seq(snapshot_trigger_seq), .snapshot_lengths(snapshot_lengths),
        .snapshot_first_slot(snapshot_first_slot), .snapshot_ignored(snapshot_ignored),
        .overrun_count(overrun_count), .dropped_records(dropped_records),
        .dropped_window_words(dropped_window_words)
    );

    // FFT input buffer
    wire        window_write;
    wire [7:0]  window_write_address;
    wire [31:0] window_write_data;
    wire [7:0]  window_read_address;
    wire [31:0] window_read_data;
    wire [1:0]  ready_level;
    wire [1:0]  consumed_level;
    wire [31:0] window_interval_0;
    wire [31:0] window_interval_1;
    wire [8:0]  window_slot_0;
    wire [8:0]  window_slot_1;

    dual_clock_ram #(.WIDTH(32), .DEPTH_LOG2(8)) window_buffers (
        .write_clk(clk_sdram), .write_en(window_write), .write_address(window_write_address),
        .write_data(window_write_data),
        .read_clk(clk_sample), .read_address(window_read_address), .read_data(window_read_data)
    );

    fft_input_buffer windows (
        .clk(clk_sample), .rst(rst_sample), .cross_rst(rst_cross_sample),
        .ready_level(ready_level), .consumed_level(consumed_level),
        .window_interval_0(window_interval_0), .window_interval_1(window_interval_1),
        .window_slot_0(window_slot_0), .window_slot_1(window_slot_1),
        .ram_address(window_read_address), .ram_data(window_read_data),
        .win_valid(win_valid), .win_slot(win_slot), .win_interval(win_interval),
        .win_index(win_index), .win_i(win_i), .win_q(win_q),
        .dropped_count(dropped_window_words)
    );

    // ring, arbiter and controller in clk_sdram
    wire        controller_ready;
    wire        controller_idle;
    wire        burst_valid;
    wire        burst_taken;
    wire        burst_write;
    wire [1:0]  burst_bank;
    wire [12:0] burst_row;
    wire [8:0]  burst_column;
    wire [9:0]  burst_length;
    wire [8:0]  burst_tag;
    wire        fetch;
    wire [31:0] fetch_data;
    wire        read_valid;
    wire [31:0] read_data;
    wire [8:0]  read_tag;
    wire        download_write;
    wire [31:0] download_data;
    wire [4:0]  download_level;
    wire        ring_frozen;
    wire        ring_ignored;
    wire        ring_dropped;

    // The ring lies away from the controller, so it takes its reset from a
    // copy of its own placed beside it. The copy asserts with rst_sdram and
    // releases a cycle after it, while the crossing resets still hold the
    // ring and the controller runs its initialization.
    wire rst_ring;

    reset_stage ring_reset (
        .clk(clk_sdram), .rst_in(rst_sdram), .d(rst_sdram), .q(rst_ring)
    );

    capture_ring #(.RING_SLOTS(RING_SLOTS)) ring (
        .clk(clk_sdram), .rst(rst_ring), .cross_rst(rst_cross_sdram),
        .usb_cross_rst(rst_cross_download),
        .full_level(full_level), .full_seq_0(full_seq_0), .full_seq_1(full_seq_1),
        .full_kept_0(full_kept_0), .full_kept_1(full_kept_1), .written_level(written_level),
        .tile_read_address(tile_read_address), .tile_read_data(tile_read_data),
        .status_read_address(status_read_address), .status_read_data(status_read_data),
        .window_write(window_write), .window_address(window_write_address),
        .window_data(window_write_data), .ready_level(ready_level),
        .consumed_level(consumed_level),
        .window_interval_0(window_interval_0), .window_interval_1(window_interval_1),
        .window_slot_0(window_slot_0), .window_slot_1(window_slot_1),
        .trigger_level(trigger_level), .request_level(request_level),
        .request_release(request_release), .request_pre(request_pre),
        .request_post(request_post), .ack_level(ack_level),
        .snapshot_state(snapshot_state), .snapshot_first_seq(snapshot_first_seq),
        .snapshot_trigger_seq(snapshot_trigger_seq), .snapshot_lengths(snapshot_lengths),
        .snapshot_first_slot(snapshot_first_slot), .snapshot_ignored(snapshot_ignored),
        .download_write(download_write), .download_data(download_data),
        .download_level(download_level),
        .capture_frozen(ring_frozen), .trigger_ignored(ring_ignored),
        .download_dropped(ring_dropped),
        .controller_ready(controller_ready), .controller_idle(controller_idle),
        .burst_valid(burst_valid), .burst_taken(burst_taken), .burst_write(burst_write),
        .burst_bank(burst_bank), .burst_row(burst_row), .burst_column(burst_column),
        .burst_length(burst_length), .burst_tag(burst_tag),
        .fetch(fetch), .fetch_data(fetch_data),
        .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag)
    );

    sdram_controller #(
        .READ_LATENCY(READ_LATENCY), .INIT_CYCLES(INIT_CYCLES), .REFRESH_CYCLES(REFRESH_CYCLES)
    ) controller (
        .clk(clk_sdram), .rst(rst_sdram), .ready(controller_ready), .idle(controller_idle),
        .burst_valid(burst_valid), .burst_taken(burst_taken), .burst_write(burst_write),
        .burst_bank(burst_bank), .burst_row(burst_row), .burst_column(burst_column),
        .burst_length(burst_length), .burst_tag(burst_tag),
        .fetch(fetch), .fetch_data(fetch_data),
        .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
        .sdram_a(sdram_a), .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe),
        .sdram_dqm(sdram_dqm), .sdram_dq_in(sdram_dq_in)
    );

    // status and errors into clk_sample
    // Both levels read 0 while the crossing is in reset, as the ring and the
    // controller restart with a reset of clk_sdram. The synchronizer has no
    // reset of its own, since the crossing reset is a synchronous one here.
    wire [1:0] status_sync_level;
    reg  [1:0] status_level;

    sync_bits #(.WIDTH(2)) status_sync (
        .clk(clk_sample), .rst(1'b0),
        .d({ring_frozen, controller_ready}), .q(status_sync_level)
    );

    always @(posedge clk_sample)
        status_level <= rst_cross_sample ? 2'b00 : status_sync_level;

    assign capture_frozen = status_level[1];
    assign sdram_ready = status_level[0];

    wire [1:0] error_level;

    toggle_send ignored_send (
        .clk(clk_sdram), .rst(rst_cross_sdram), .event_in(ring_ignored), .level(error_level[0])
    );
    toggle_send dropped_send (
        .clk(clk_sdram), .rst(rst_cross_sdram), .event_in(ring_dropped), .level(error_level[1])
    );
    toggle_receive ignored_receive (
        .clk(clk_sample), .rst(rst_cross_sample), .level_in(error_level[0]),
        .event_out(trigger_ignored)
    );
    toggle_receive dropped_receive (
        .clk(clk_sample), .rst(rst_cross_sample), .level_in(error_level[1]),
        .event_out(capture_dropped)
    );

    // download FIFO into clk_usb
    wire download_empty;

    // the FIFO levels are only needed on the write side
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) download_fifo (
        .write_clk(clk_sdram), .write_rst(rst_cross_download), .write_en(download_write),
        .write_data(download_data), .full(), .write_level(download_level),
        .read_clk(clk_usb), .read_rst(rst_cross_usb), .read_en(capture_read && !rst_cross_usb),
        .read_data(capture_word), .empty(download_empty), .read_level()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    assign capture_empty = download_empty || rst_cross_usb;

`ifndef SYNTHESIS
    // Check that every WRITE carries the tile buffer word of its own SDRAM
    // address. Copies of both buffers are kept from the writer's side, and
    // the row of each bank is taken from the ACTIVE commands on the outputs.
    reg [31:0] tile_copy [0:16383];
    reg [15:0] status_copy [0:255];

    always @(posedge clk_sample) begin
        if (tile_write)
            tile_copy[tile_write_address] <= tile_write_data;
        if (status_write)
            status_copy[status_write_address] <= status_write_data;
    end

    localparam [12:0] CHECK_STATUS_ROW = 13'd8064;
    reg  [12:0] check_row [0:3];
    reg         check_hold;
    reg         check_hold_last;
    reg  [31:0] check_expected;
    wire [2:0]  check_command = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    wire [12:0] check_bank_row = check_row[sdram_ba];
    wire [12:0] check_index = {check_bank_row[3:0], sdram_a[8:0]};
    wire [6:0]  check_status_index = sdram_a[6:0];

    always @* begin
        if (check_bank_row >= CHECK_STATUS_ROW)
            check_expected = {check_status_index[0] ? {4'd0, ring.job_seq[27:16]} : ring.job_seq[15:0],
                              ring.job_kept[check_status_index[6:3]] ?
                                  status_copy[{ring.job_buffer, check_status_index}] : 16'h0010};
        else
            check_expected = ring.job_kept[check_index[3:0]] ? tile_copy[{ring.job_buffer, check_index}] : 32'd0;
    end

    // A crossing reset leaves the burst in progress to finish with words of
    // a buffer that the writer may already refill, so those WRITEs are skipped.
    always @(posedge clk_sdram) begin
        if (!sdram_cs_n && check_command == 3'b011)
            check_row[sdram_ba] <= sdram_a;
        check_hold <= rst_sdram || rst_cross_sdram || (check_hold && !controller_idle);
        check_hold_last <= check_hold;
        if (!sdram_cs_n && check_command == 3'b100 && !check_hold && !check_hold_last &&
            sdram_dq_out != check_expected) begin
            $display("%t tile write: WRITE to bank %0d, row %0d, column %0d carries 0x%08h, its buffer word is 0x%08h",
                     $time, sdram_ba, check_bank_row, sdram_a[8:0], sdram_dq_out, check_expected);
            $stop;
        end
    end
`endif

endmodule
