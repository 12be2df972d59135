// Memories and multipliers for the model check

module primitive_check (
    input  wire               clk_a,
    input  wire               clk_b,
    input  wire               tile_write,
    input  wire [13:0]        tile_write_address,
    input  wire [3:0]         tile_write_data,
    input  wire [13:0]        tile_read_address,
    output reg  [3:0]         tile_read_data,
    input  wire               word_write,
    input  wire [9:0]         word_address_a,
    input  wire [17:0]        word_write_data,
    input  wire [9:0]         word_address_b,
    output reg  [17:0]        word_read_a,
    output reg  [17:0]        word_read_b,
    input  wire [8:0]         table_address,
    output reg  [35:0]        table_data,
    input  wire [17:0]        factor_a,
    input  wire [17:0]        factor_b,
    output reg  signed [35:0] product_signed,
    output reg  [35:0]        product_unsigned
);

    // Narrow memory, one bit per block
    reg [3:0] tile [0:16383];

    always @(posedge clk_a)
        if (tile_write)
            tile[tile_write_address] <= tile_write_data;

    always @(posedge clk_b)
        tile_read_data <= tile[tile_read_address];

    // 18-bit memory, read before write on port A
    reg [17:0] words [0:1023];

    always @(posedge clk_a) begin
        if (word_write)
            words[word_address_a] <= word_write_data;
        word_read_a <= words[word_address_a];
    end

    always @(posedge clk_b)
        word_read_b <= words[word_address_b];

    // 36-bit table with contents
    reg [35:0] table_rom [0:511];
    integer i;

    initial
        for (i = 0; i < 512; i = i + 1)
            table_rom[i] = {i[8:0], ~i[8:0], i[8:0] ^ 9'h15A, i[8:0] + 9'd77};

    always @(posedge clk_b)
        table_data <= table_rom[table_address];

    // Signed and unsigned products
    always @(posedge clk_a) begin
        product_signed <= $signed(factor_a) * $signed(factor_b);
        product_unsigned <= factor_a * factor_b;
    end

endmodule
