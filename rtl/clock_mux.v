// Test clock multiplexer that hands a domain to the core clock in test mode.
module clock_mux (
    input  wire func_clock,
    input  wire test_clock,
    input  wire test_mode,
    output wire clock
);

    sg13g2_mux2_2 u_cell (
        .A0 (func_clock),
        .A1 (test_clock),
        .S  (test_mode),
        .X  (clock)
    );

endmodule
