// Four CORDIC vectoring micro-rotations over four cycles.
module cordic_stage #(
    parameter STAGE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        start,
    input  wire [17:0] x_in,
    input  wire [17:0] y_in,
    input  wire [15:0] z_in,

    output reg         done,
    output reg  [17:0] x_out,
    output reg  [17:0] y_out,
    output reg  [15:0] z_out
);

    // Entry i is round(65536 * atan(2^-i) / (2 pi)), i from 0 at the right.
    localparam [255:0] ANGLES = 256'h0000_0001_0001_0003_0005_000a_0014_0029_0051_00a3_0146_028b_0511_09fb_12e4_2000;

    // STEP COUNTER
    reg  [1:0] step;
    wire       busy;

    assign busy = |step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 2'd0;
            done <= 1'b0;
        end else begin
            step <= (start | busy) ? step + 2'd1 : 2'd0;
            done <= &step;
        end
    end

    // MICRO-ROTATION
    wire        [3:0]  shift;
    wire signed [17:0] x_now;
    wire signed [17:0] y_now;
    wire        [15:0] z_now;
    wire signed [17:0] x_shifted;
    wire signed [17:0] y_shifted;
    wire        [15:0] angle;
    wire        [17:0] x_next;
    wire        [17:0] y_next;
    wire        [15:0] z_next;

    assign shift     = STAGE * 4 + step;
    assign x_now     = start ? x_in : x_out;
    assign y_now     = start ? y_in : y_out;
    assign z_now     = start ? z_in : z_out;
    assign x_shifted = x_now >>> shift;
    assign y_shifted = y_now >>> shift;
    assign angle     = ANGLES[16 * shift +: 16];

    assign x_next = y_now[17] ? x_now - y_shifted : x_now + y_shifted;
    assign y_next = y_now[17] ? y_now + x_shifted : y_now - x_shifted;
    assign z_next = y_now[17] ? z_now - angle : z_now + angle;

    // GATED STATE
    wire stage_clk;

    clock_gate u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (start | busy),
        .test_enable (scan_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_out <= 18'd0;
            y_out <= 18'd0;
            z_out <= 16'd0;
        end else begin
            x_out <= x_next;
            y_out <= y_next;
            z_out <= z_next;
        end
    end

endmodule
