// Block RAM model

// Behavioural DP16KD for the netlist testbench. The memory is held as 1,024
// words of 18 bits, laid out as the INITVAL parameters give them (word w in
// bits 20 (w mod 16) of INITVAL w/16). A 36-bit port is the write side (port
// A, data on DIA and DIB) or the read side (port B, data on DOA and DOB) of
// the pseudo dual-port mode and covers words 2w and 2w+1. Narrower ports pack
// their words into the 18-bit words without the two parity bits, which holds
// only when both ports of one block have the same width.

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter INIT_DATA = "STATIC"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam WIDE = DATA_WIDTH_A == 36;

    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // Decode the chip selects
    function [2:0] decode(input [39:0] text);
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    // Load the initial contents
    localparam [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] memory [0:1023];
    integer w;

    initial begin
        for (w = 0; w < 1024; w = w + 1)
            memory[w] = INIT_ALL[w * 20 +: 18];
        if (DATA_WIDTH_A != DATA_WIDTH_B && !WIDE)
            $display("DP16KD: ports of widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    end

    // Word and bit position of an access
    function [9:0] word_of(input integer width, input [13:0] address);
        case (width)
            36: word_of = {address[13:5], 1'b0};
            18: word_of = address[13:4];
            9:  word_of = address[13:4];
            4:  word_of = address[13:4];
            2:  word_of = address[13:4];
            default: word_of = address[13:4];
        endcase
    endfunction

    function [17:0] lane_mask(input integer width, input [13:0] address);
        case (width)
            9:  lane_mask = 18'h1FF << (9 * address[3]);
            4:  lane_mask = 18'hF << (9 * address[3] + 4 * address[2]);
            2:  lane_mask = 18'h3 << (9 * address[3] + 2 * address[2:1]);
            1:  lane_mask = 18'h1 << (9 * address[3] + address[2:0]);
            default: lane_mask = 18'h3FFFF;
        endcase
    endfunction

    function [4:0] lane_shift(input integer width, input [13:0] address);
        case (width)
            9:  lane_shift = 9 * address[3];
            4:  lane_shift = 9 * address[3] + 4 * address[2];
            2:  lane_shift = 9 * address[3] + 2 * address[2:1];
            1:  lane_shift = 9 * address[3] + address[2:0];
            default: lane_shift = 0;
        endcase
    endfunction

    // Byte enables of the 18-bit and 36-bit ports sit on the low address bits
    function [17:0] byte_mask(input integer width, input [1:0] enables, input [13:0] address);
        if (width >= 18)
            byte_mask = {{9{enables[1]}}, {9{enables[0]}}};
        else
            byte_mask = lane_mask(width, address);
    endfunction

    wire [9:0]  word_a = word_of(DATA_WIDTH_A, address_a);
    wire [9:0]  word_b = word_of(DATA_WIDTH_B, address_b);
    wire [17:0] mask_a = byte_mask(DATA_WIDTH_A, address_a[1:0], address_a);
    wire [17:0] mask_a_high = byte_mask(DATA_WIDTH_A, address_a[3:2], address_a);
    wire [17:0] mask_b = byte_mask(DATA_WIDTH_B, address_b[1:0], address_b);
    wire [17:0] wide_a = data_in_a << lane_shift(DATA_WIDTH_A, address_a);
    wire [17:0] wide_b = data_in_b << lane_shift(DATA_WIDTH_B, address_b);

    wire write_a = CEA && WEA && select_a;
    wire write_b = CEB && WEB && select_b && !WIDE;
    wire read_a = CEA && select_a && !WIDE;
    wire read_b = CEB && select_b;

    // Write ports
    always @(posedge clock_a) begin
        if (write_a) begin
            memory[word_a] <= (memory[word_a] & ~mask_a) | (wide_a & mask_a);
            if (WIDE)
                memory[word_a + 10'd1] <= (memory[word_a + 10'd1] & ~mask_a_high) | (data_in_b & mask_a_high);
        end
    end

    always @(posedge clock_b) begin
        if (write_b)
            memory[word_b] <= (memory[word_b] & ~mask_b) | (wide_b & mask_b);
    end

    // Read ports
    wire [17:0] merged_a = (memory[word_a] & ~mask_a) | (wide_a & mask_a);
    wire [17:0] merged_b = (memory[word_b] & ~mask_b) | (wide_b & mask_b);
    wire [17:0] old_a = (memory[word_a] & lane_mask(DATA_WIDTH_A, address_a)) >> lane_shift(DATA_WIDTH_A, address_a);
    wire [17:0] new_a = (merged_a & lane_mask(DATA_WIDTH_A, address_a)) >> lane_shift(DATA_WIDTH_A, address_a);
    wire [17:0] old_b = (memory[word_b] & lane_mask(DATA_WIDTH_B, address_b)) >> lane_shift(DATA_WIDTH_B, address_b);
    wire [17:0] new_b = (merged_b & lane_mask(DATA_WIDTH_B, address_b)) >> lane_shift(DATA_WIDTH_B, address_b);

    reg [17:0] latch_a = 18'd0, latch_b = 18'd0, latch_wide = 18'd0;
    reg [17:0] register_a = 18'd0, register_b = 18'd0, register_wide = 18'd0;

    // Data seen by each read port at its clock edge
    wire [17:0] next_a = !write_a || WRITEMODE_A == "READBEFOREWRITE" ? old_a :
                         WRITEMODE_A == "WRITETHROUGH" ? new_a : latch_a;
    wire [17:0] next_b = WIDE ? memory[word_b] :
                         !write_b || WRITEMODE_B == "READBEFOREWRITE" ? old_b :
                         WRITEMODE_B == "WRITETHROUGH" ? new_b : latch_b;

    // Clear the output latches and registers on RST, at once in the ASYNC
    // mode and at the clock edge in the SYNC mode
    generate
        if (RESETMODE == "ASYNC") begin : clear_async
            always @(posedge clock_a or posedge RSTA)
                if (RSTA) begin
                    latch_a <= 18'd0;
                    register_a <= 18'd0;
                end else begin
                    if (read_a)
                        latch_a <= next_a;
                    if (OCEA)
                        register_a <= latch_a;
                end

            always @(posedge clock_b or posedge RSTB)
                if (RSTB) begin
                    latch_b <= 18'd0;
                    latch_wide <= 18'd0;
                    register_b <= 18'd0;
                    register_wide <= 18'd0;
                end else begin
                    if (read_b) begin
                        latch_b <= next_b;
                        latch_wide <= memory[word_b + 10'd1];
                    end
                    if (OCEB) begin
                        register_b <= latch_b;
                        register_wide <= latch_wide;
                    end
                end
        end else begin : clear_sync
            always @(posedge clock_a)
                if (RSTA) begin
                    latch_a <= 18'd0;
                    register_a <= 18'd0;
                end else begin
                    if (read_a)
                        latch_a <= next_a;
                    if (OCEA)
                        register_a <= latch_a;
                end

            always @(posedge clock_b)
                if (RSTB) begin
                    latch_b <= 18'd0;
                    latch_wide <= 18'd0;
                    register_b <= 18'd0;
                    register_wide <= 18'd0;
                end else begin
                    if (read_b) begin
                        latch_b <= next_b;
                        latch_wide <= memory[word_b + 10'd1];
                    end
                    if (OCEB) begin
                        register_b <= latch_b;
                        register_wide <= latch_wide;
                    end
                end
        end
    endgenerate

    wire [17:0] out_a = WIDE ? (REGMODE_B == "OUTREG" ? register_b : latch_b)
                             : (REGMODE_A == "OUTREG" ? register_a : latch_a);
    wire [17:0] out_b = WIDE ? (REGMODE_B == "OUTREG" ? register_wide : latch_wide)
                             : (REGMODE_B == "OUTREG" ? register_b : latch_b);

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
