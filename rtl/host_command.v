// Host command parser

module host_command #(
    parameter CAPTURE_IDLE_LIMIT = 64
) (
    input  wire        clk,
    input  wire        rst,

    // host link
    input  wire [31:0] rx_word,
    input  wire        rx_valid,
    output wire        rx_ready,
    output reg  [31:0] tx_word,
    output reg         tx_valid,
    input  wire        tx_ready,
    input  wire        tx_taken,

    // register bus, clk_usb half of the crossing
    input  wire        bus_ready,
    output reg         bus_request,
    output reg         bus_write,
    output reg  [19:0] bus_address,
    output reg  [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata,
    input  wire [7:0]  bus_status,

    // capture download FIFO, first word fall through
    input  wire [31:0] capture_word,
    input  wire        capture_empty,
    output wire        capture_read,

    // flash programmer
    output reg         flash_start,
    output reg  [3:0]  flash_operation,
    output reg  [23:0] flash_address,
    output reg  [8:0]  flash_count,
    input  wire        flash_done,
    input  wire [7:0]  flash_status,
    input  wire [8:0]  flash_words,
    input  wire [7:0]  flash_buffer_address,
    input  wire        flash_buffer_write,
    input  wire [31:0] flash_buffer_wdata,
    output wire [31:0] buffer_rdata,
    input  wire        flash_restart_active,
    output reg         flash_restart_go
);

    localparam COMMAND       = 4'd0;
    localparam WRITE_WORD    = 4'd1;
    localparam BUS_ISSUE     = 4'd2;
    localparam BUS_WAIT      = 4'd3;
    localparam CAPTURE       = 4'd4;
    localparam FLASH_ADDRESS = 4'd5;
    localparam FLASH_DATA    = 4'd6;
    localparam FLASH_CHECK   = 4'd7;
    localparam FLASH_RUN     = 4'd8;
    localparam HEADER        = 4'd9;
    localparam DATA_FETCH    = 4'd10;
    localparam DATA_WAIT     = 4'd11;
    localparam DATA_SEND     = 4'd12;
    localparam RESTART_SEND  = 4'd13;
    localparam RESTART_WAIT  = 4'd14;

    localparam [3:0] OP_WRITE   = 4'h1;
    localparam [3:0] OP_READ    = 4'h2;
    localparam [3:0] OP_CAPTURE = 4'h3;
    localparam [3:0] OP_FLASH   = 4'h4;

    localparam [7:0] ST_UNKNOWN = 8'd1;
    localparam [7:0] ST_EMPTY   = 8'd4;
    localparam [7:0] ST_REFUSED = 8'd6;

    localparam [3:0]  FLASH_RESTART = 4'h5;
    localparam [31:0] RESTART_KEY = 32'h5A0FC3A5;

    reg [3:0]  state;
    reg [3:0]  opcode;
    reg [8:0]  count;
    reg [8:0]  index;
    reg [7:0]  status;
    reg [8:0]  words;
    reg [6:0]  idle_cycles;
    reg [1:0]  fetch_phase;
    reg        flash_active;
    reg        key_match;
    reg        low_bits_set;

    // Capture flags, decided a cycle ahead so that the empty flag of the
    // download FIFO, which sits beside the SDRAM controller, passes one LUT
    // before the parser's registers.
    reg        capturing;
    reg        capture_more;
    reg        idle_last;

    // response buffer
    reg [31:0] buffer [0:255];
    reg [31:0] buffer_read_word;
    reg [31:0] buffer_read_q;
    reg        parser_write;
    reg [7:0]  parser_write_address;
    reg [31:0] parser_write_data;
    reg [7:0]  parser_read_address;

    wire       buffer_write         = flash_active ? flash_buffer_write : parser_write;
    wire [7:0] buffer_write_address = flash_active ? flash_buffer_address : parser_write_address;
    wire [31:0] buffer_write_data   = flash_active ? flash_buffer_wdata : parser_write_data;
    wire [7:0] buffer_read_address  = flash_active ? flash_buffer_address : parser_read_address;

    always @(posedge clk) begin
        if (buffer_write)
            buffer[buffer_write_address] <= buffer_write_data;
        buffer_read_word <= buffer[buffer_read_address];
        buffer_read_q    <= buffer_read_word;
    end

    assign buffer_rdata = buffer_read_q;

    // word intake
    wire take_command = (state == COMMAND) && rx_valid;
    wire take_data    = (state == WRITE_WORD || state == FLASH_ADDRESS || state == FLASH_DATA) && rx_valid;
    assign rx_ready   = take_command || take_data;

    assign capture_read = capturing && capture_more && !capture_empty;
    wire   idle_next_last = idle_cycles == CAPTURE_IDLE_LIMIT - 2;
    wire   more_after_take = index + 9'd1 != count;

    // flash argument checks
    wire [3:0]  rx_opcode  = rx_word[31:28];
    wire [8:0]  rx_count   = {1'b0, rx_word[27:20]} + 9'd1;
    wire        flash_writes = (flash_operation == 4'h3) || (flash_operation == 4'h4);
    wire        flash_protected = flash_address < 24'h400000 || flash_address >= 24'hFFF000;
    wire        flash_too_long  = (flash_operation == 4'h3) && (count > 9'd64);
    wire        flash_known = (flash_operation <= FLASH_RESTART);
    wire        flash_restart = (flash_operation == FLASH_RESTART);
    wire        restart_accepted = (opcode == OP_FLASH) && flash_restart && (status == 8'd0);

    function [7:0] worse;
        input [7:0] a, b;
        worse = (a > b) ? a : b;
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= COMMAND;
            opcode       <= 4'd0;
            count        <= 9'd0;
            index        <= 9'd0;
            status       <= 8'd0;
            words        <= 9'd0;
            idle_cycles  <= 7'd0;
            fetch_phase  <= 2'd0;
            flash_active <= 1'b0;
            key_match    <= 1'b0;
            low_bits_set <= 1'b0;
            capturing    <= 1'b0;
            capture_more <= 1'b0;
            idle_last    <= 1'b0;
            flash_restart_go <= 1'b0;
            tx_word      <= 32'd0;
            tx_valid     <= 1'b0;
            bus_request  <= 1'b0;
            bus_write    <= 1'b0;
            bus_address  <= 20'd0;
            bus_wdata    <= 32'd0;
            flash_start  <= 1'b0;
            flash_operation <= 4'd0;
            flash_address   <= 24'd0;
            flash_count     <= 9'd0;
            parser_write         <= 1'b0;
            parser_write_address <= 8'd0;
            parser_write_data    <= 32'd0;
            parser_read_address  <= 8'd0;
        end else begin
            bus_request  <= 1'b0;
            flash_start  <= 1'b0;
            parser_write <= 1'b0;
            flash_restart_go <= 1'b0;

            case (state)
                // decode a command word
                COMMAND: begin
                    if (rx_valid) begin
                        opcode      <= rx_opcode;
                        count       <= rx_count;
                        index       <= 9'd0;
                        status      <= 8'd0;
                        words       <= 9'd0;
                        idle_cycles <= 7'd0;
                        capture_more <= 1'b1;
                        idle_last   <= CAPTURE_IDLE_LIMIT == 1;
                        capturing   <= rx_opcode == OP_CAPTURE;
                        bus_address <= rx_word[19:0];
                        flash_operation <= rx_word[19:16];
                        low_bits_set <= rx_word[15:0] != 16'd0;
                        case (rx_opcode)
                            OP_WRITE:   state <= WRITE_WORD;
                            OP_READ:    state <= BUS_ISSUE;
                            OP_CAPTURE: state <= CAPTURE;
                            OP_FLASH:   state <= FLASH_ADDRESS;
                            default: begin
                                status <= ST_UNKNOWN;
                                state  <= HEADER;
                            end
                        endcase
                    end
                end

                WRITE_WORD: begin
                    if (rx_valid) begin
                        bus_wdata <= rx_word;
                        state     <= BUS_ISSUE;
                    end
                end

                BUS_ISSUE: begin
                    if (bus_ready) begin
                        bus_request <= 1'b1;
                        bus_write   <= (opcode == OP_WRITE);
                        state       <= BUS_WAIT;
                    end
                end

                // collect the answer, zero on failure
                BUS_WAIT: begin
                    if (bus_done) begin
                        status      <= worse(status, bus_status);
                        bus_address <= bus_address + 20'd1;
                        index       <= index + 9'd1;
                        if (opcode == OP_READ) begin
                            parser_write         <= 1'b1;
                            parser_write_address <= index[7:0];
                            parser_write_data    <= (bus_status == 8'd0) ? bus_rdata : 32'd0;
                            words                <= index + 9'd1;
                        end
                        if (index + 9'd1 == count)
                            state <= HEADER;
                        else if (opcode == OP_WRITE)
                            state <= WRITE_WORD;
                        else
                            state <= BUS_ISSUE;
                    end
                end

                // copy the download stream until count words or 64 empty cycles
                CAPTURE: begin
                    parser_write_address <= index[7:0];
                    parser_write_data    <= capture_word;
                    if (!capture_more) begin
                        capturing <= 1'b0;
                        state     <= HEADER;
                    end else if (!capture_empty) begin
                        parser_write <= 1'b1;
                        index        <= index + 9'd1;
                        words        <= index + 9'd1;
                        idle_cycles  <= 7'd0;
                        capture_more <= more_after_take;
                        idle_last    <= CAPTURE_IDLE_LIMIT == 1;
                    end else if (idle_last) begin
                        capturing <= 1'b0;
                        status    <= ST_EMPTY;
                        state     <= HEADER;
                    end else begin
                        idle_cycles <= idle_cycles + 7'd1;
                        idle_last   <= idle_next_last;
                    end
                end

                FLASH_ADDRESS: begin
                    if (rx_valid) begin
                        flash_address <= rx_word[23:0];
                        flash_count   <= count;
                        key_match     <= rx_word == RESTART_KEY;
                        state         <= (flash_operation == 4'h3) ? FLASH_DATA : FLASH_CHECK;
                    end
                end

                // program data goes to the buffer first
                FLASH_DATA: begin
                    if (rx_valid) begin
                        parser_write         <= 1'b1;
                        parser_write_address <= index[7:0];
                        parser_write_data    <= rx_word;
                        index                <= index + 9'd1;
                        if (index + 9'd1 == count)
                            state <= FLASH_CHECK;
                    end
                end

                FLASH_CHECK: begin
                    if (!flash_known) begin
                        status <= ST_UNKNOWN;
                        state  <= HEADER;
                    end else if (low_bits_set || (flash_writes && (flash_protected || flash_too_long)) ||
                                 (flash_restart && !key_match)) begin
                        status <= ST_REFUSED;
                        state  <= HEADER;
                    end else begin
                        flash_active <= 1'b1;
                        flash_start  <= 1'b1;
                        state        <= FLASH_RUN;
                    end
                end

                FLASH_RUN: begin
                    if (flash_done) begin
                        flash_active <= 1'b0;
                        status       <= flash_status;
                        words        <= flash_words;
                        state        <= HEADER;
                    end
                end

                HEADER: begin
                    if (!tx_valid) begin
                        tx_word  <= {4'hA, opcode, status, 7'd0, words};
                        tx_valid <= 1'b1;
                    end else if (tx_ready) begin
                        tx_valid <= 1'b0;
                        index    <= 9'd0;
                        if (restart_accepted)
                            state <= RESTART_SEND;
                        else
                            state <= (words == 9'd0) ? COMMAND : DATA_FETCH;
                    end
                end

                // the restart waits until the chip has taken the header
                RESTART_SEND: begin
                    if (!flash_restart_active) begin
                        state <= COMMAND;
                    end else if (tx_taken) begin
                        flash_restart_go <= 1'b1;
                        state            <= RESTART_WAIT;
                    end
                end

                RESTART_WAIT: begin
                    if (!flash_restart_active)
                        state <= COMMAND;
                end

                // wait out the three-cycle buffer latency
                DATA_FETCH: begin
                    parser_read_address <= index[7:0];
                    fetch_phase         <= 2'd0;
                    state               <= DATA_WAIT;
                end

                DATA_WAIT: begin
                    fetch_phase <= fetch_phase + 2'd1;
                    if (fetch_phase == 2'd2) begin
                        tx_word  <= buffer_read_q;
                        tx_valid <= 1'b1;
                        state    <= DATA_SEND;
                    end
                end

                DATA_SEND: begin
                    if (tx_ready) begin
                        tx_valid <= 1'b0;
                        index    <= index + 9'd1;
                        state    <= (index + 9'd1 == words) ? COMMAND : DATA_FETCH;
                    end
                end

                default:
                    state <= COMMAND;
            endcase
        end
    end

endmodule
