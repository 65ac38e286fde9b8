// Actuator PID loop with slot correction, one update per 120 cycles.
module actuator_loop (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    // SETTINGS
    input  wire        loop_enable,
    input  wire [31:0] target,
    input  wire [15:0] kp,
    input  wire [15:0] ki,
    input  wire [15:0] kd,
    input  wire [4:0]  out_shift,

    // POSITION AND SLOT
    input  wire [31:0] position,
    input  wire [8:0]  slot,
    input  wire [15:0] slot_fraction,

    // CORRECTION TABLE READ
    output reg         table_request,
    output reg  [8:0]  table_slot,
    input  wire [63:0] table_word,

    // DAC CODE
    output reg  [15:0] dac_code,
    output reg         code_valid
);

endmodule
