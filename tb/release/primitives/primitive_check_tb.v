// Model check of the netlist primitives

`timescale 1ns / 1ps

module primitive_check_tb;

    reg        clk_a = 1'b0, clk_b = 1'b0;
    reg        tile_write = 1'b0, word_write = 1'b0;
    reg [13:0] tile_write_address = 14'd0, tile_read_address = 14'd0;
    reg [3:0]  tile_write_data = 4'd0;
    reg [9:0]  word_address_a = 10'd0, word_address_b = 10'd0;
    reg [17:0] word_write_data = 18'd0, factor_a = 18'd0, factor_b = 18'd0;
    reg [8:0]  table_address = 9'd0;

    wire [161:0] rtl_out, netlist_out;

    primitive_check rtl (
        .clk_a(clk_a), .clk_b(clk_b), .tile_write(tile_write), .tile_write_address(tile_write_address),
        .tile_write_data(tile_write_data), .tile_read_address(tile_read_address),
        .tile_read_data(rtl_out[3:0]), .word_write(word_write), .word_address_a(word_address_a),
        .word_write_data(word_write_data), .word_address_b(word_address_b),
        .word_read_a(rtl_out[21:4]), .word_read_b(rtl_out[39:22]), .table_address(table_address),
        .table_data(rtl_out[75:40]), .factor_a(factor_a), .factor_b(factor_b),
        .product_signed(rtl_out[111:76]), .product_unsigned(rtl_out[147:112])
    );

    primitive_check_netlist netlist (
        .clk_a(clk_a), .clk_b(clk_b), .tile_write(tile_write), .tile_write_address(tile_write_address),
        .tile_write_data(tile_write_data), .tile_read_address(tile_read_address),
        .tile_read_data(netlist_out[3:0]), .word_write(word_write), .word_address_a(word_address_a),
        .word_write_data(word_write_data), .word_address_b(word_address_b),
        .word_read_a(netlist_out[21:4]), .word_read_b(netlist_out[39:22]), .table_address(table_address),
        .table_data(netlist_out[75:40]), .factor_a(factor_a), .factor_b(factor_b),
        .product_signed(netlist_out[111:76]), .product_unsigned(netlist_out[147:112])
    );

    assign rtl_out[161:148] = 14'd0;
    assign netlist_out[161:148] = 14'd0;

    // Two unrelated clocks
    always #5 clk_a = ~clk_a;
    always #7 clk_b = ~clk_b;

    // Random traffic on a small address range, so that reads meet writes
    always @(negedge clk_a) begin
        tile_write <= $random;
        tile_write_address <= $random & 14'h3F0F;
        tile_write_data <= $random;
        word_write <= $random;
        word_address_a <= $random & 10'h30F;
        word_write_data <= $random;
        factor_a <= $random;
        factor_b <= $random;
    end

    always @(negedge clk_b) begin
        tile_read_address <= $random & 14'h3F0F;
        word_address_b <= $random & 10'h30F;
        table_address <= $random;
    end

    // Compare after every edge of either clock
    integer cycle = 0;
    integer mismatches = 0;

    always @(posedge clk_a or posedge clk_b) begin
        #1;
        cycle = cycle + 1;
        if (cycle > 4 && rtl_out !== netlist_out) begin
            mismatches = mismatches + 1;
            if (mismatches <= 5)
                $display("  FAIL at %0t: RTL %h netlist %h", $time, rtl_out, netlist_out);
        end
        if (cycle % 20000 == 0)
            $display("primitive_check: %0d edges, %0d mismatches", cycle, mismatches);
        if (cycle == 100000) begin
            if (mismatches == 0)
                $display("primitive_check: passed, %0d edges equal", cycle);
            else
                $display("primitive_check: FAIL %0d mismatches", mismatches);
            $finish;
        end
    end

endmodule
