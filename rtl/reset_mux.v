// Test-mode bypass of an internal asynchronous reset.
module reset_mux (
    input  wire test_mode,
    input  wire func_rst_n,
    input  wire test_rst_n,
    output wire rst_n_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (func_rst_n),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
