// Pienza-STW chip top with the pad ring, the test clock multiplexers and the core.
module pienza_stw (
    // CLOCK, RESET AND TEST
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [2:0]  scan_in,
    output wire [2:0]  scan_out,
    input  wire        bist_en,
    output wire        bist_done,
    output wire        bist_fail,

    // ADC
    input  wire        adc_clk,
    input  wire        adc_sel,
    input  wire [7:0]  adc_head,
    input  wire [11:0] adc_fringe,
    output wire        adc_enc_clk,

    // HEADS
    output wire [15:0] head_data,
    output wire [7:0]  head_gate,
    output wire        head_clk,
    output wire [2:0]  head_phase,

    // DAC
    output wire        dac_sclk,
    output wire        dac_sync_n,
    output wire        dac_din,

    // HOST
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        host_irq
);

    // CORE-SIDE NETS
    wire        clk_core;
    wire        rst_n_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire [2:0]  scan_in_core;
    wire [2:0]  scan_out_core;
    wire        bist_en_core;
    wire        bist_done_core;
    wire        bist_fail_core;
    wire        adc_clk_core;
    wire        adc_sel_core;
    wire [7:0]  adc_head_core;
    wire [11:0] adc_fringe_core;
    wire        adc_enc_clk_core;
    wire [15:0] head_data_core;
    wire [7:0]  head_gate_core;
    wire        head_clk_core;
    wire [2:0]  head_phase_core;
    wire        dac_sclk_core;
    wire        dac_sync_n_core;
    wire        dac_din_core;
    wire        spi_sclk_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        host_irq_core;
    wire        adc_clk_muxed;
    wire        spi_sclk_muxed;

    // INPUT PADS
    pad_in u_pad_clk        (.pad(clk),        .core(clk_core));
    pad_in u_pad_rst_n      (.pad(rst_n),      .core(rst_n_core));
    pad_in u_pad_test_mode  (.pad(test_mode),  .core(test_mode_core));
    pad_in u_pad_scan_en    (.pad(scan_en),    .core(scan_en_core));
    pad_in u_pad_scan_in [2:0] (.pad(scan_in), .core(scan_in_core));
    pad_in u_pad_bist_en    (.pad(bist_en),    .core(bist_en_core));
    pad_in u_pad_adc_clk    (.pad(adc_clk),    .core(adc_clk_core));
    pad_in u_pad_adc_sel    (.pad(adc_sel),    .core(adc_sel_core));
    pad_in u_pad_adc_head [7:0] (.pad(adc_head), .core(adc_head_core));
    pad_in u_pad_adc_fringe [11:0] (.pad(adc_fringe), .core(adc_fringe_core));
    pad_in u_pad_spi_sclk   (.pad(spi_sclk),   .core(spi_sclk_core));
    pad_in u_pad_spi_cs_n   (.pad(spi_cs_n),   .core(spi_cs_n_core));
    pad_in u_pad_spi_mosi   (.pad(spi_mosi),   .core(spi_mosi_core));

    // OUTPUT PADS
    pad_out u_pad_scan_out [2:0] (.core(scan_out_core), .pad(scan_out));
    pad_out u_pad_bist_done  (.core(bist_done_core),  .pad(bist_done));
    pad_out u_pad_bist_fail  (.core(bist_fail_core),  .pad(bist_fail));
    pad_out u_pad_adc_enc_clk (.core(adc_enc_clk_core), .pad(adc_enc_clk));
    pad_out u_pad_head_data [15:0] (.core(head_data_core), .pad(head_data));
    pad_out u_pad_head_gate [7:0] (.core(head_gate_core), .pad(head_gate));
    pad_out u_pad_head_clk   (.core(head_clk_core),   .pad(head_clk));
    pad_out u_pad_head_phase [2:0] (.core(head_phase_core), .pad(head_phase));
    pad_out u_pad_dac_sclk   (.core(dac_sclk_core),   .pad(dac_sclk));
    pad_out u_pad_dac_sync_n (.core(dac_sync_n_core), .pad(dac_sync_n));
    pad_out u_pad_dac_din    (.core(dac_din_core),    .pad(dac_din));
    pad_out u_pad_spi_miso   (.core(spi_miso_core),   .pad(spi_miso));
    pad_out u_pad_host_irq   (.core(host_irq_core),   .pad(host_irq));

    // SUPPLY PADS
    (* keep *) pad_vdd   u_pad_vdd   [5:0] ();
    (* keep *) pad_vss   u_pad_vss   [5:0] ();
    (* keep *) pad_iovdd u_pad_iovdd [3:0] ();
    (* keep *) pad_iovss u_pad_iovss [3:0] ();

    // TEST CLOCK MULTIPLEXERS
    clock_mux u_adc_clk_mux (
        .func_clock (adc_clk_core),
        .test_clock (clk_core),
        .test_mode  (test_mode_core),
        .clock      (adc_clk_muxed)
    );

    clock_mux u_spi_sclk_mux (
        .func_clock (spi_sclk_core),
        .test_clock (clk_core),
        .test_mode  (test_mode_core),
        .clock      (spi_sclk_muxed)
    );

    // CORE
    stw_core u_core (
        .clk         (clk_core),
        .rst_n       (rst_n_core),
        .adc_clk     (adc_clk_muxed),
        .spi_sclk    (spi_sclk_muxed),
        .test_mode   (test_mode_core),
        .scan_en     (scan_en_core),
        .scan_in     (scan_in_core),
        .bist_en     (bist_en_core),
        .adc_sel     (adc_sel_core),
        .adc_head    (adc_head_core),
        .adc_fringe  (adc_fringe_core),
        .spi_cs_n    (spi_cs_n_core),
        .spi_mosi    (spi_mosi_core),
        .adc_enc_clk (adc_enc_clk_core),
        .head_data   (head_data_core),
        .head_gate   (head_gate_core),
        .head_clk    (head_clk_core),
        .head_phase  (head_phase_core),
        .dac_sclk    (dac_sclk_core),
        .dac_sync_n  (dac_sync_n_core),
        .dac_din     (dac_din_core),
        .spi_miso    (spi_miso_core),
        .host_irq    (host_irq_core),
        .bist_done   (bist_done_core),
        .bist_fail   (bist_fail_core),
        .scan_out    (scan_out_core)
    );

endmodule
