// Fan-out register

// Keep the hierarchy so that synthesis cannot merge copies with equal inputs,
// because each copy is meant to sit next to its own group of loads.
(* keep_hierarchy *)
module fanout_register #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
