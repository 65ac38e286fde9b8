// Clock gate with a scan test enable, on the kit's latch-based gate.
module clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // The gate stays open while its registers' reset is asserted. They hold
    // their reset value then anyway, and a simulation that starts with the
    // reset already low would otherwise give them no edge to take it on.
    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable | ~rst_n),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
