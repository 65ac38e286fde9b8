// Counts the clock edges that a clock gate passes in the power window.
module gate_monitor (
    input wire clock,
    input wire enable,
    input wire gated_clock
);

    longint from_ps;
    longint to_ps;
    longint edges;
    longint enabled;
    longint passed;

    initial begin
        edges = 0;
        enabled = 0;
        passed = 0;
        if (!$value$plusargs("duty_from_ps=%d", from_ps))
            from_ps = 0;
        if (!$value$plusargs("duty_to_ps=%d", to_ps))
            to_ps = 0;
    end

    always @(posedge clock)
        if ($realtime * 1000.0 >= from_ps && $realtime * 1000.0 < to_ps) begin
            edges = edges + 1;
            if (enable)
                enabled = enabled + 1;
        end

    always @(posedge gated_clock)
        if ($realtime * 1000.0 >= from_ps && $realtime * 1000.0 < to_ps)
            passed = passed + 1;

    final
        $display("DUTY gate %m edges %0d enabled %0d passed %0d", edges, enabled, passed);

endmodule

bind clock_gate gate_monitor u_gate_monitor (
    .clock       (clk),
    .enable      (enable),
    .gated_clock (gated_clk)
);
