// Dual-clock block RAM

module dual_clock_ram #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 8,
    parameter OUTPUT_STAGES = 1
) (
    input  wire                  write_clk,
    input  wire                  write_en,
    input  wire [DEPTH_LOG2-1:0] write_address,
    input  wire [WIDTH-1:0]      write_data,

    input  wire                  read_clk,
    input  wire [DEPTH_LOG2-1:0] read_address,
    output reg  [WIDTH-1:0]      read_data
);

    reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2)-1];
    reg [WIDTH-1:0] read_word;
    reg [WIDTH-1:0] output_stage [1:OUTPUT_STAGES];
    integer i;

    always @(posedge write_clk) begin
        if (write_en)
            memory[write_address] <= write_data;
    end

    // register the RAM output in the fabric
    always @(posedge read_clk) begin
        read_word <= memory[read_address];
        output_stage[1] <= read_word;
        for (i = 2; i <= OUTPUT_STAGES; i = i + 1)
            output_stage[i] <= output_stage[i-1];
    end

    always @(*)
        read_data = output_stage[OUTPUT_STAGES];

endmodule
