// Interferometer demodulator: gain and offset, CORDIC angle, position unwrap.
module demodulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        sample_valid,
    input  wire        sample_sel,
    input  wire [11:0] sample_fringe,

    input  wire [11:0] sine_offset,
    input  wire [11:0] cosine_offset,
    input  wire [15:0] sine_gain,
    input  wire [15:0] cosine_gain,

    output reg  [31:0] position,
    output reg         position_valid
);

endmodule
