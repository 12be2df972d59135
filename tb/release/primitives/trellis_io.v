// I/O buffer model

// TRELLIS_IO for the netlist testbench. The cell library's model compares T
// with Z, which Verilator cannot build on a top-level inout, so this one
// takes T as a plain enable, as the project's BB model does.

module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_only
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_only
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
