// Event and audio registers

module host_registers (
    input  wire        clk,
    input  wire        rst,
    input  wire        interval_start,

    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // active event settings
    output reg         event_enable,
    output reg  [7:0]  event_probes,
    output reg  [7:0]  event_ratio,
    output reg  [31:0] event_min_power,
    output reg  [6:0]  event_min_gates,
    output reg  [6:0]  event_max_gates,
    output reg  [3:0]  event_artifact,
    output reg  [15:0] event_max_length,
    output reg  [3:0]  event_idle_shift,

    // active audio settings
    output reg  [3:0]  audio_shift,
    output reg  [47:0] audio_gates,

    // event results
    input  wire [31:0] event_count,
    input  wire [31:0] artifact_count,
    input  wire [31:0] forced_end_count,
    input  wire        last_seen,
    input  wire [2:0]  last_probe,
    input  wire [31:0] last_interval,
    input  wire [63:0] last_gates,
    input  wire [15:0] probe_states,

    // audio results
    input  wire [31:0] audio_requests,
    input  wire [15:0] audio_last_stamp,
    input  wire [15:0] audio_last_pulse
);

    // shadows
    reg        enable_shadow;
    reg [7:0]  probes_shadow;
    reg [7:0]  ratio_shadow;
    reg [31:0] min_power_shadow;
    reg [6:0]  min_gates_shadow;
    reg [6:0]  max_gates_shadow;
    reg [3:0]  artifact_shadow;
    reg [15:0] max_length_shadow;
    reg [3:0]  idle_shift_shadow;
    reg [3:0]  audio_shift_shadow;
    reg [47:0] audio_gates_shadow;

    wire per_probe = reg_addr[19:12] == 8'h01;
    wire [2:0] probe = reg_addr[10:8];
    wire [7:0] offset = reg_addr[7:0];
    wire write = reg_stb && reg_we;

    // select a probe's gate without a multiplier
    integer k, j;
    reg [5:0] gate_read;
    always @(*) begin
        gate_read = 6'd0;
        for (j = 0; j < 8; j = j + 1)
            if (probe == j[2:0])
                gate_read = audio_gates_shadow[6 * j +: 6];
    end

    wire unused_address = &{1'b0, reg_addr[11]};

    // Copy the event results beside the read multiplexer, because the
    // detector sits away from the register bus. A read returns them as they
    // stood a cycle before its strobe.
    reg [31:0] events_read, artifacts_read, forced_ends_read, last_interval_read;
    reg        last_seen_read;
    reg [2:0]  last_probe_read;
    reg [63:0] last_gates_read;
    reg [15:0] states_read;

    always @(posedge clk) begin
        events_read        <= event_count;
        artifacts_read     <= artifact_count;
        forced_ends_read   <= forced_end_count;
        last_seen_read     <= last_seen;
        last_probe_read    <= last_probe;
        last_interval_read <= last_interval;
        last_gates_read    <= last_gates;
        states_read        <= probe_states;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ack            <= 1'b0;
            reg_rdata          <= 32'd0;
            enable_shadow      <= 1'b0;
            probes_shadow      <= 8'hFF;
            ratio_shadow       <= 8'd64;
            min_power_shadow   <= 32'd1024;
            min_gates_shadow   <= 7'd1;
            max_gates_shadow   <= 7'd8;
            artifact_shadow    <= 4'd2;
            max_length_shadow  <= 16'd64;
            idle_shift_shadow  <= 4'd4;
            audio_shift_shadow <= 4'd0;
            audio_gates_shadow <= {8{6'd32}};
        end else begin
            reg_ack <= reg_stb;

            // writes
            if (write && per_probe) begin
                for (k = 0; k < 8; k = k + 1)
                    if (offset == 8'h60 && probe == k[2:0])
                        audio_gates_shadow[6 * k +: 6] <= reg_wdata[5:0];
            end else if (write) begin
                case (offset)
                    8'h00: begin
                        enable_shadow <= reg_wdata[0];
                        probes_shadow <= reg_wdata[15:8];
                    end
                    8'h01: ratio_shadow <= reg_wdata[7:0];
                    8'h02: min_power_shadow <= reg_wdata;
                    8'h03: begin
                        min_gates_shadow <= reg_wdata[6:0];
                        max_gates_shadow <= reg_wdata[14:8];
                        artifact_shadow  <= reg_wdata[19:16];
                    end
                    8'h04: max_length_shadow <= reg_wdata[15:0];
                    8'h05: idle_shift_shadow <= reg_wdata[3:0];
                    8'h10: audio_shift_shadow <= reg_wdata[3:0];
                    default: ;
                endcase
            end

            // reads
            if (reg_stb && per_probe) begin
                reg_rdata <= (offset == 8'h60) ? {26'd0, gate_read} : 32'd0;
            end else if (reg_stb) begin
                case (offset)
                    8'h00:   reg_rdata <= {16'd0, probes_shadow, 7'd0, enable_shadow};
                    8'h01:   reg_rdata <= {24'd0, ratio_shadow};
                    8'h02:   reg_rdata <= min_power_shadow;
                    8'h03:   reg_rdata <= {12'd0, artifact_shadow, 1'b0, max_gates_shadow, 1'b0, min_gates_shadow};
                    8'h04:   reg_rdata <= {16'd0, max_length_shadow};
                    8'h05:   reg_rdata <= {28'd0, idle_shift_shadow};
                    8'h08:   reg_rdata <= events_read;
                    8'h09:   reg_rdata <= artifacts_read;
                    8'h0A:   reg_rdata <= forced_ends_read;
                    8'h0B:   reg_rdata <= {last_seen_read, 28'd0, last_probe_read};
                    8'h0C:   reg_rdata <= last_interval_read;
                    8'h0D:   reg_rdata <= last_gates_read[31:0];
                    8'h0E:   reg_rdata <= last_gates_read[63:32];
                    8'h0F:   reg_rdata <= {16'd0, states_read};
                    8'h10:   reg_rdata <= {28'd0, audio_shift_shadow};
                    8'h11:   reg_rdata <= audio_requests;
                    8'h12:   reg_rdata <= {audio_last_pulse, audio_last_stamp};
                    default: reg_rdata <= 32'd0;
                endcase
            end
        end
    end

    // load the processing settings at the interval boundary
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            event_enable     <= 1'b0;
            event_probes     <= 8'hFF;
            event_ratio      <= 8'd64;
            event_min_power  <= 32'd1024;
            event_min_gates  <= 7'd1;
            event_max_gates  <= 7'd8;
            event_artifact   <= 4'd2;
            event_max_length <= 16'd64;
            event_idle_shift <= 4'd4;
            audio_shift      <= 4'd0;
            audio_gates      <= {8{6'd32}};
        end else if (interval_start) begin
            event_enable     <= enable_shadow;
            event_probes     <= probes_shadow;
            event_ratio      <= ratio_shadow;
            event_min_power  <= min_power_shadow;
            event_min_gates  <= min_gates_shadow;
            event_max_gates  <= max_gates_shadow;
            event_artifact   <= artifact_shadow;
            event_max_length <= max_length_shadow;
            event_idle_shift <= idle_shift_shadow;
            audio_shift      <= audio_shift_shadow;
            audio_gates      <= audio_gates_shadow;
        end
    end

endmodule
