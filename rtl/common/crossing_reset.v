// Crossing reset

module crossing_reset (
    input  wire clk_a,
    input  wire rst_a,
    input  wire clk_b,
    input  wire rst_b,
    output wire rst_cross_a,
    output wire rst_cross_b
);

    // Hold both halves of a crossing while either domain is in reset, so
    // neither side can accept a transfer that the other cannot complete.
    // Each half joins the resets on its own, so the join can sit beside it.
    wire rst_any_a, rst_any_b;

    reset_join join_a (.rst_a(rst_a), .rst_b(rst_b), .rst(rst_any_a));
    reset_join join_b (.rst_a(rst_a), .rst_b(rst_b), .rst(rst_any_b));

    reset_sync sync_a (.clk(clk_a), .rst_in(rst_any_a), .rst_out(rst_cross_a));
    reset_sync sync_b (.clk(clk_b), .rst_in(rst_any_b), .rst_out(rst_cross_b));

endmodule
