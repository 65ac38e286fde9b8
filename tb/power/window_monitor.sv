// Prints the times that bound the tracking stretch of a bench run.
module window_monitor (
    input wire       clk,
    input wire       dp_rst_n,
    input wire       dp_reset,
    input wire [7:0] head_enable,
    input wire       tb_loop,
    input wire       act_loop,
    input wire [7:0] head_gate
);

    always @(negedge dp_reset)
        $display("WINDOW dp_reset_low_ns %0.3f heads %b tb_loop %b act_loop %b", $realtime, head_enable, tb_loop, act_loop);

    always @(posedge dp_reset)
        $display("WINDOW dp_reset_high_ns %0.3f heads %b tb_loop %b act_loop %b", $realtime, head_enable, tb_loop, act_loop);

    always @(posedge dp_rst_n)
        $display("WINDOW dp_rst_n_rise_ns %0.3f heads %b tb_loop %b act_loop %b", $realtime, head_enable, tb_loop, act_loop);

    always @(negedge dp_rst_n)
        $display("WINDOW dp_rst_n_fall_ns %0.3f", $realtime);

    // WRITE GATES AT THE PINS
    always @(head_gate)
        $display("WINDOW head_gate_ns %0.3f gates %b", $realtime, head_gate);

    final
        $display("WINDOW end_ns %0.3f", $realtime);

endmodule

bind stw_core window_monitor u_window_monitor (
    .clk         (clk),
    .dp_rst_n    (dp_rst_n),
    .dp_reset    (dp_reset),
    .head_enable (head_enable),
    .tb_loop     (tb_loop),
    .act_loop    (act_loop),
    .head_gate   (head_gate)
);
