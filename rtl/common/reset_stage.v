// Reset stage

// Keep the hierarchy so that synthesis cannot merge the copies of one stage.
(* keep_hierarchy *)
module reset_stage (
    input  wire clk,
    input  wire rst_in,
    input  wire d,
    output reg  q
);

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            q <= 1'b1;
        else
            q <= d;
    end

endmodule
