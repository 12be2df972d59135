// Spectra bank

module spectra_bank (
    input  wire        clk,

    input  wire [15:0] read_address,
    output wire [17:0] read_data,

    input  wire        write_enable,
    input  wire [15:0] write_address,
    input  wire [17:0] write_data
);

    genvar quarter, group, block;

    // Each copy of the broadcast registers is its own instance, because
    // synthesis merges flip-flops with equal inputs and the whole tree would
    // fall back to one register driving all 64 block RAMs.
    wire [15:0] read_address_1  [0:3];
    wire        write_enable_1  [0:3];
    wire [15:0] write_address_1 [0:3];
    wire [17:0] write_data_1    [0:3];
    wire [9:0]  read_address_2  [0:15];
    wire [3:0]  write_enable_2  [0:15];
    wire [9:0]  write_address_2 [0:15];
    wire [17:0] write_data_2    [0:15];
    reg  [5:0]  select_2 [0:3];
    reg  [5:0]  select_3 [0:3];
    reg  [5:0]  select_4 [0:3];
    reg  [3:0]  select_5 [0:3];
    reg  [1:0]  select_6;

    wire [17:0] block_data [0:63];
    reg  [17:0] level_1 [0:15];
    reg  [17:0] level_2 [0:3];
    reg  [17:0] level_3;

    generate
        // broadcast to four quarters
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
            fanout_register #(.WIDTH(51)) copy (
                .clk(clk),
                .d({read_address, write_enable, write_address, write_data}),
                .q({read_address_1[quarter], write_enable_1[quarter],
                    write_address_1[quarter], write_data_1[quarter]})
            );

            // track the block select for this quarter's returns
            always @(posedge clk) begin
                select_2[quarter] <= read_address_1[quarter][15:10];
                select_3[quarter] <= select_2[quarter];
                select_4[quarter] <= select_3[quarter];
                select_5[quarter] <= select_4[quarter][5:2];
            end
        end

        // broadcast to sixteen groups of four blocks
        for (group = 0; group < 16; group = group + 1) begin : groups
            localparam [3:0] GROUP_ID = group;
            wire [15:0] address_1 = write_address_1[group / 4];
            wire [3:0]  enable_1;

            assign enable_1[0] = write_enable_1[group / 4] && address_1[15:10] == {GROUP_ID, 2'd0};
            assign enable_1[1] = write_enable_1[group / 4] && address_1[15:10] == {GROUP_ID, 2'd1};
            assign enable_1[2] = write_enable_1[group / 4] && address_1[15:10] == {GROUP_ID, 2'd2};
            assign enable_1[3] = write_enable_1[group / 4] && address_1[15:10] == {GROUP_ID, 2'd3};

            fanout_register #(.WIDTH(42)) copy (
                .clk(clk),
                .d({read_address_1[group / 4][9:0], enable_1, address_1[9:0],
                    write_data_1[group / 4]}),
                .q({read_address_2[group], write_enable_2[group], write_address_2[group],
                    write_data_2[group]})
            );

            // return the read data through 4:1 register stages
            always @(posedge clk)
                level_1[group] <= block_data[{GROUP_ID, select_4[group / 4][1:0]}];
        end

        for (block = 0; block < 64; block = block + 1) begin : blocks
            (* ram_style = "block", no_rw_check *) reg [17:0] memory [0:1023];
            reg [17:0] memory_q, memory_qq;
            always @(posedge clk) begin
                if (write_enable_2[block / 4][block % 4])
                    memory[write_address_2[block / 4]] <= write_data_2[block / 4];
                memory_q <= memory[read_address_2[block / 4]];
                memory_qq <= memory_q;
            end
            assign block_data[block] = memory_qq;
        end

        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : returns
            localparam [1:0] QUARTER_ID = quarter;
            always @(posedge clk)
                level_2[quarter] <= level_1[{QUARTER_ID, select_5[quarter][1:0]}];
        end
    endgenerate

    always @(posedge clk) begin
        select_6 <= select_5[0][3:2];
        level_3 <= level_2[select_6];
    end

    assign read_data = level_3;

endmodule
