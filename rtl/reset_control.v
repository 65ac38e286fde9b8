// Reset synchronizers of the clk and adc_clk domains with their scan bypass.
module reset_control (
    input  wire clk,
    input  wire adc_clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire bist_en,
    input  wire adc_reset,
    input  wire dp_reset,
    input  wire spi_cs_n,
    output wire bist_active,
    output wire bist_pending,
    output wire clk_rst_n,
    output wire adc_ptr_rst_n,
    output wire adc_rst_n,
    output wire dp_rst_n,
    output wire spi_clear_n,
    output wire spi_restart_n
);

    wire clk_sync_rst_n;
    wire adc_ptr_sync_rst_n;
    wire adc_request_rst_n;
    wire adc_source_rst_n;
    wire adc_sync_rst_n;
    wire dp_request_rst_n;
    wire dp_source_rst_n;
    wire dp_sync_rst_n;
    wire spi_idle_n;
    wire spi_high_synced;
    wire spi_restart_request_n;
    reg  spi_high_last;
    reg  spi_restart;
    wire bist_synced;
    wire bist_first;

    // CLK DOMAIN
    reset_sync u_clk_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (clk_sync_rst_n)
    );

    reset_mux u_clk_mux (
        .test_mode  (test_mode),
        .func_rst_n (clk_sync_rst_n),
        .test_rst_n (rst_n),
        .rst_n_out  (clk_rst_n)
    );

    // BIST ENABLE SYNCHRONIZER
    // The second flop is in a scan chain and the SRAMs have no timing on
    // A_BIST_EN, so its output is gated with test_mode to hold their BIST select
    // low through shift and capture. Every functional load takes the gated
    // signal (SRAM selects, BIST controller, register busy terms, word 0 copies,
    // datapath reset request), and test_mode is low in function and in BIST.
    sync_2ff u_bist_sync (
        .clk     (clk),
        .rst_n   (clk_rst_n),
        .d       (bist_en),
        .q       (bist_synced),
        .q_early (bist_first)
    );

    assign bist_active = bist_synced & ~test_mode;

    // The first stage tells the register file that the select rises at the
    // next edge, so that it grants no access that the macros would ignore.
    assign bist_pending = bist_first & ~test_mode;

    // FIFO POINTERS
    reset_sync u_adc_ptr_sync (
        .clk       (adc_clk),
        .rst_n_in  (rst_n),
        .rst_n_out (adc_ptr_sync_rst_n)
    );

    reset_mux u_adc_ptr_mux (
        .test_mode  (test_mode),
        .func_rst_n (adc_ptr_sync_rst_n),
        .test_rst_n (rst_n),
        .rst_n_out  (adc_ptr_rst_n)
    );

    // ADC CAPTURE
    // Combined sources also pass a reset_mux ahead of their synchronizer, so
    // that a register bit shifting through a chain never resets its flops.
    assign adc_request_rst_n = rst_n & ~adc_reset;

    reset_mux u_adc_source_mux (
        .test_mode  (test_mode),
        .func_rst_n (adc_request_rst_n),
        .test_rst_n (rst_n),
        .rst_n_out  (adc_source_rst_n)
    );

    reset_sync u_adc_sync (
        .clk       (adc_clk),
        .rst_n_in  (adc_source_rst_n),
        .rst_n_out (adc_sync_rst_n)
    );

    reset_mux u_adc_mux (
        .test_mode  (test_mode),
        .func_rst_n (adc_sync_rst_n),
        .test_rst_n (rst_n),
        .rst_n_out  (adc_rst_n)
    );

    // DATAPATH
    assign dp_request_rst_n = clk_rst_n & ~dp_reset & ~bist_active;

    reset_mux u_dp_source_mux (
        .test_mode  (test_mode),
        .func_rst_n (dp_request_rst_n),
        .test_rst_n (rst_n),
        .rst_n_out  (dp_source_rst_n)
    );

    reset_sync u_dp_sync (
        .clk       (clk),
        .rst_n_in  (dp_source_rst_n),
        .rst_n_out (dp_sync_rst_n)
    );

    reset_mux u_dp_mux (
        .test_mode  (test_mode),
        .func_rst_n (dp_sync_rst_n),
        .test_rst_n (rst_n),
        .rst_n_out  (dp_rst_n)
    );

    // SPI FRAME CLEAR
    assign spi_idle_n = ~spi_cs_n;

    reset_mux u_spi_mux (
        .test_mode  (test_mode),
        .func_rst_n (spi_idle_n),
        .test_rst_n (rst_n),
        .rst_n_out  (spi_clear_n)
    );

    // SPI FRAME RESTART
    // The frame counter and accept flag clear on a pulse of the core clock,
    // which sees spi_cs_n high two to three edges after it rises. The pulse
    // therefore never meets the last spi_sclk edge of a frame, and it ends
    // long before the next frame's first edge. In test mode the SPI flops run
    // on clk, so the pulse also follows the fall of test_mode with spi_cs_n
    // high, and the synchronizer takes a high level in place of the pin.
    sync_2ff #(
        .RESET_VALUE (1)
    ) u_spi_high_sync (
        .clk     (clk),
        .rst_n   (clk_rst_n),
        .d       (spi_cs_n | test_mode),
        .q       (spi_high_synced),
        .q_early ()
    );

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            spi_high_last <= 1'b1;
            spi_restart <= 1'b0;
        end else begin
            spi_high_last <= spi_high_synced & ~test_mode;
            spi_restart <= spi_high_synced & ~spi_high_last;
        end
    end

    assign spi_restart_request_n = rst_n & ~spi_restart;

    reset_mux u_spi_restart_mux (
        .test_mode  (test_mode),
        .func_rst_n (spi_restart_request_n),
        .test_rst_n (rst_n),
        .rst_n_out  (spi_restart_n)
    );

endmodule
