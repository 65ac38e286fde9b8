// Four-state check that no output of the chip is unknown once reset has acted.
`timescale 1ns/1ps
module pienza_stw_xcheck_tb;

    reg         clk = 1'b0;
    reg         rst_n;
    reg         adc_clk = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    reg  [7:0]  adc_head = 8'h80;
    reg  [11:0] adc_fringe = 12'h800;
    reg         adc_sel = 1'b0;

    wire [2:0]  scan_out;
    wire        bist_done;
    wire        bist_fail;
    wire        adc_enc_clk;
    wire [15:0] head_data;
    wire [7:0]  head_gate;
    wire        head_clk;
    wire [2:0]  head_phase;
    wire        dac_sclk;
    wire        dac_sync_n;
    wire        dac_din;
    wire        spi_miso;
    wire        host_irq;

    integer     cycle = 0;
    integer     errors = 0;
    reg         skip_reset = 1'b0;

    pienza_stw dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (3'b000),
        .scan_out    (scan_out),
        .bist_en     (1'b0),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .adc_clk     (adc_clk),
        .adc_sel     (adc_sel),
        .adc_head    (adc_head),
        .adc_fringe  (adc_fringe),
        .adc_enc_clk (adc_enc_clk),
        .head_data   (head_data),
        .head_gate   (head_gate),
        .head_clk    (head_clk),
        .head_phase  (head_phase),
        .dac_sclk    (dac_sclk),
        .dac_sync_n  (dac_sync_n),
        .dac_din     (dac_din),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .host_irq    (host_irq)
    );

    // CLOCKS
    always #4.1665 clk = ~clk;
    always #8.3335 adc_clk = ~adc_clk;

    // ADC SAMPLES
    always @(posedge adc_clk) begin
        adc_sel <= #7.0 ~adc_sel;
        adc_head <= #7.0 adc_head + 8'd37;
        adc_fringe <= #7.0 adc_fringe + 12'd291;
    end

    // OUTPUT CHECK
    // Outputs are judged from the twentieth cycle after the release of rst_n,
    // when every reset synchronizer has let go.
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (cycle > 40) begin
            if ($isunknown({scan_out, bist_done, bist_fail, adc_enc_clk, head_data, head_gate,
                            head_clk, head_phase, dac_sclk, dac_sync_n, dac_din, spi_miso, host_irq})) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("XCHECK ERROR at cycle %0d: gate %b clk %b phase %b dac %b%b%b irq %b bist %b%b miso %b enc %b",
                             cycle, head_gate, head_clk, head_phase, dac_sclk, dac_sync_n, dac_din,
                             host_irq, bist_done, bist_fail, spi_miso, adc_enc_clk);
            end
        end
    end

    // SEQUENCE
    initial begin
        if ($test$plusargs("skip_reset"))
            skip_reset = 1'b1;
        rst_n = skip_reset;
        #(20 * 8.333);
        rst_n = 1'b1;
        #(400 * 8.333);
        if (errors == 0) begin
            $display("XCHECK PASS: no unknown output in %0d cycles after reset", cycle - 40);
            $finish;
        end else begin
            $display("XCHECK FAIL: %0d cycles with an unknown output", errors);
            $fatal(1, "unknown outputs after reset");
        end
    end

endmodule
