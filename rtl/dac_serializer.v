// Serial DAC frame generator on a divide-by-4 forwarded clock.
module dac_serializer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_rst_n,

    input  wire [15:0] code,
    input  wire        code_valid,

    output reg         dac_sclk,
    output reg         dac_sync_n,
    output reg         dac_din
);

endmodule
