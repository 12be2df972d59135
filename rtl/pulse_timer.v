// Pulse timer

module pulse_timer (
    input  wire        clk,
    input  wire        rst,

    // The bus carries the full word address and data, and only the offset bits are decoded here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         fire,
    output reg  [31:0] pulse_number,
    output reg  [15:0] sample_count,
    output reg         interval_start,
    output reg  [7:0]  mode_load,
    output reg  [31:0] generation,
    output wire [15:0] pulse_interval
);

    localparam [15:0] PRI_MIN = 16'd5120;

    reg        running;
    reg [15:0] pri_shadow;
    reg [15:0] pri_active;
    reg [15:0] pri_last;
    reg        pri_pending;
    reg [7:0]  pending;

    assign pulse_interval = pri_active;

    // decode host writes
    wire write_pri   = reg_stb && reg_we && reg_addr[3:0] == 4'h0;
    wire write_apply = reg_stb && reg_we && reg_addr[3:0] == 4'h2;

    wire [15:0] pri_next     = write_pri ? reg_wdata[15:0] : pri_shadow;
    wire        pri_due      = pri_pending || write_pri;
    wire [7:0]  pending_next = pending | (write_apply ? reg_wdata[7:0] : 8'h00)
                               | (write_pri ? 8'hFF : 8'h00);

    // find the next fire
    // The last count is kept in a register of its own, so the compare does
    // not wait on pulse_interval, whose loads across the die pull its
    // flip-flops away from the counter.
    wire [15:0] pri_loaded  = pri_next < PRI_MIN ? PRI_MIN : pri_next;
    wire        pulse_end   = !running || sample_count == pri_last;
    wire [31:0] number_next = running ? pulse_number + 32'd1 : 32'd0;
    wire        boundary    = pulse_end && number_next[4:0] == 5'd0;

    // count cycles and pulses
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            fire <= 1'b0;
            pulse_number <= 32'd0;
            sample_count <= 16'd0;
            interval_start <= 1'b0;
        end else if (pulse_end) begin
            running <= 1'b1;
            fire <= 1'b1;
            pulse_number <= number_next;
            sample_count <= 16'd0;
            interval_start <= boundary;
        end else begin
            fire <= 1'b0;
            sample_count <= sample_count + 16'd1;
            interval_start <= 1'b0;
        end
    end

    // load shadows at the interval boundary
    integer probe;

    always @(posedge clk) begin
        if (rst) begin
            pri_shadow <= PRI_MIN;
            pri_active <= PRI_MIN;
            pri_last <= PRI_MIN - 16'd1;
            pri_pending <= 1'b0;
            pending <= 8'h00;
            mode_load <= 8'h00;
            generation <= 32'd0;
        end else begin
            pri_shadow <= pri_next;
            if (boundary) begin
                if (pri_due) begin
                    pri_active <= pri_loaded;
                    pri_last <= pri_loaded - 16'd1;
                end
                pri_pending <= 1'b0;
                pending <= 8'h00;
                mode_load <= pending_next;
                for (probe = 0; probe < 8; probe = probe + 1)
                    if (pending_next[probe])
                        generation[4*probe +: 4] <= generation[4*probe +: 4] + 4'd1;
            end else begin
                pri_pending <= pri_due;
                pending <= pending_next;
                mode_load <= 8'h00;
            end
        end
    end

    // answer the host
    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= reg_stb;
            case (reg_addr[3:0])
                4'h0:    reg_rdata <= {16'd0, pri_shadow};
                4'h1:    reg_rdata <= {16'd0, pri_active};
                4'h2:    reg_rdata <= {24'd0, pending};
                4'h3:    reg_rdata <= generation;
                4'h4:    reg_rdata <= pulse_number;
                default: reg_rdata <= 32'd0;
            endcase
        end
    end

endmodule
