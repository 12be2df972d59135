// Transmit sequencer

module tx_sequencer #(
    parameter SECOND_FREQUENCY = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        fire,
    input  wire        interval_start,
    input  wire        mode_load,
    input  wire        freq_select,

    // The bus carries the full word address and data, and only the offset bits are decoded here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg  [13:0] dac_data
);

    localparam [1:0] SAMPLE = 2'd0;
    localparam [1:0] LOOP   = 2'd1;

    // Program RAM, port A for the host and port B for the fetch. A host write to
    // the word being fetched gives an undefined word, as the hardware does, so
    // synthesis may skip the collision logic that would otherwise double the RAM.
    // Without the second frequency only bank 0 is built, and the addresses of
    // bank 1 reach the same words.
    localparam BANK_BITS = SECOND_FREQUENCY ? 1 : 0;

    (* no_rw_check *)
    reg [17:0] program_ram [0:(512 << BANK_BITS) - 1];

    // Register the host access first, so that its write and read share one
    // address and the RAM maps to a single block with two ports.
    wire       program_access = reg_addr[17];
    reg [9:0]  host_address;
    reg [17:0] host_data, host_word;
    reg        host_write, host_pending, host_done;

    always @(posedge clk) begin
        host_address <= reg_addr[9:0];
        host_data <= reg_wdata[17:0];
        host_write <= !rst && reg_stb && program_access && reg_we;
        if (host_write)
            program_ram[host_address[8 + BANK_BITS:0]] <= host_data;
        host_word <= program_ram[host_address[8 + BANK_BITS:0]];
    end

    // load the enable at the boundary
    reg enable_shadow, enable_active;

    always @(posedge clk) begin
        if (rst) begin
            enable_shadow <= 1'b0;
            enable_active <= 1'b0;
        end else begin
            if (reg_stb && !program_access && reg_we && reg_addr[3:0] == 4'h0)
                enable_shadow <= reg_wdata[0];
            if (fire && interval_start && mode_load)
                enable_active <= enable_shadow;
        end
    end

    // answer the host, program accesses two cycles later
    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            host_pending <= 1'b0;
            host_done <= 1'b0;
        end else begin
            host_pending <= reg_stb && program_access;
            host_done <= host_pending;
            reg_ack <= (reg_stb && !program_access) || host_done;
            if (host_done)
                reg_rdata <= {14'd0, host_word};
            else if (reg_addr[3:0] == 4'h0)
                reg_rdata <= {31'd0, enable_shadow};
            else if (reg_addr[3:0] == 4'h1)
                reg_rdata <= {31'd0, enable_active};
            else
                reg_rdata <= 32'd0;
        end
    end

    // fetch one word per cycle
    reg       start, bank, run_enable, stopped;
    reg       fetch_valid, ram_valid, out_valid;
    reg [8:0] fetch_address, ram_address, out_address;
    reg [8:0] loop_start, loop_end;
    reg [6:0] loop_count;
    reg [17:0] ram_word, out_word;

    wire       decode   = out_valid && run_enable && !stopped;
    wire [1:0] opcode   = out_word[17:16];
    wire       loop_set = decode && opcode == LOOP;
    wire       jump     = fetch_address == loop_end && loop_count != 7'd0;
    wire [9:0] fetch_word = {bank, fetch_address};

    always @(posedge clk) begin
        if (rst) begin
            start <= 1'b0;
            fetch_valid <= 1'b0;
            fetch_address <= 9'd0;
            bank <= 1'b0;
            run_enable <= 1'b0;
            ram_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            start <= fire;
            if (start) begin
                fetch_valid <= 1'b1;
                fetch_address <= 9'd0;
                bank <= SECOND_FREQUENCY ? freq_select : 1'b0;
                run_enable <= enable_active;
            end else if (fetch_valid) begin
                fetch_address <= jump ? loop_start : fetch_address + 9'd1;
            end
            ram_valid <= fetch_valid && !start;
            out_valid <= ram_valid && !start;
        end
        ram_word <= program_ram[fetch_word[8 + BANK_BITS:0]];
        ram_address <= fetch_address;
        out_word <= ram_word;
        out_address <= ram_address;
    end

    // decode at the RAM output, a restart wins over the word
    always @(posedge clk) begin
        if (rst) begin
            stopped <= 1'b0;
            loop_start <= 9'd0;
            loop_end <= 9'd0;
            loop_count <= 7'd0;
            dac_data <= 14'd0;
        end else begin
            if (loop_set) begin
                loop_start <= out_address + 9'd1;
                loop_end <= out_address + out_word[15:7];
            end

            if (start)
                loop_count <= 7'd0;
            else if (loop_set)
                loop_count <= out_word[6:0];
            else if (fetch_valid && jump)
                loop_count <= loop_count - 7'd1;

            if (start)
                stopped <= 1'b0;
            else if (decode && opcode[1])
                stopped <= 1'b1;

            if (!decode || opcode[1])
                dac_data <= 14'd0;
            else if (opcode == SAMPLE)
                dac_data <= out_word[13:0];
        end
    end

endmodule
