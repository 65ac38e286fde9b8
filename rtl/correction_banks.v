// Ping-pong radial correction tables in two 512x64 macros.
module correction_banks (
    input  wire        clk,
    input  wire        rst_n,

    // BANK SWAP
    input  wire        dp_in_reset,
    input  wire        swap_request,
    input  wire        rev_start,
    output reg         active_bank,
    output reg         swap_pending,
    output reg         swap_taken,

    // ACTUATOR READ
    input  wire        table_request,
    input  wire [8:0]  table_slot,
    output wire [63:0] table_word,

    // LOAD PORT
    input  wire        load_enable,
    input  wire        load_write,
    input  wire [9:0]  load_addr,
    input  wire [31:0] load_data,
    output reg  [31:0] load_read_data,

    // BIST PORT
    input  wire        bist_en,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_write_data,
    output wire [63:0] macro_read_data0,
    output wire [63:0] macro_read_data1
);

endmodule
