// Reset join

// Keep the hierarchy so that synthesis cannot merge the join of one crossing
// half with that of the other, which would leave one of them across the die.
(* keep_hierarchy *)
module reset_join (
    input  wire rst_a,
    input  wire rst_b,
    output wire rst
);

    assign rst = rst_a | rst_b;

endmodule
