// ADC bus capture into an eight-entry FIFO read on a fixed schedule.
module adc_capture (
    // ADC DOMAIN
    input  wire        adc_clk,
    input  wire        adc_ptr_rst_n,
    input  wire        adc_rst_n,
    input  wire        adc_sel,
    input  wire [7:0]  adc_head,
    input  wire [11:0] adc_fringe,

    // CORE DOMAIN
    input  wire        clk,
    input  wire        rst_n,
    output reg         sample_valid,
    output reg         sample_sel,
    output reg  [7:0]  sample_head,
    output reg  [11:0] sample_fringe,
    output reg         fifo_running,
    output reg         fifo_underflow,
    output reg         fifo_overflow
);

endmodule
