// Counts the rising edges of each chip clock at its pin in the power window.
module clock_monitor (
    input wire clk,
    input wire adc_clk,
    input wire spi_sclk
);

    longint from_ps;
    longint to_ps;
    longint clk_edges;
    longint adc_clk_edges;
    longint spi_sclk_edges;

    initial begin
        clk_edges = 0;
        adc_clk_edges = 0;
        spi_sclk_edges = 0;
        if (!$value$plusargs("duty_from_ps=%d", from_ps))
            from_ps = 0;
        if (!$value$plusargs("duty_to_ps=%d", to_ps))
            to_ps = 0;
    end

    always @(posedge clk)
        if ($realtime * 1000.0 >= from_ps && $realtime * 1000.0 < to_ps)
            clk_edges = clk_edges + 1;

    always @(posedge adc_clk)
        if ($realtime * 1000.0 >= from_ps && $realtime * 1000.0 < to_ps)
            adc_clk_edges = adc_clk_edges + 1;

    always @(posedge spi_sclk)
        if ($realtime * 1000.0 >= from_ps && $realtime * 1000.0 < to_ps)
            spi_sclk_edges = spi_sclk_edges + 1;

    final begin
        $display("DUTY top %m");
        $display("DUTY clock clk edges %0d", clk_edges);
        $display("DUTY clock adc_clk edges %0d", adc_clk_edges);
        $display("DUTY clock spi_sclk edges %0d", spi_sclk_edges);
    end

endmodule

bind pienza_stw clock_monitor u_clock_monitor (
    .clk      (clk),
    .adc_clk  (adc_clk),
    .spi_sclk (spi_sclk)
);
