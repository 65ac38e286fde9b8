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

endmodule
