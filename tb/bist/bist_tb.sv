// Runs one memory BIST pass from the pins and checks bist_done, bist_fail and BIST_RESULT.
`timescale 1ns / 1ps

module bist_tb;

    localparam real PERIOD = 8.333;
    localparam real ADC_PERIOD = 16.667;
    localparam real SPI_PERIOD = 50.0;
    localparam int PASS_CYCLES = 5125;
    localparam int SLACK_CYCLES = 2;
    localparam int FALL_CYCLES = 4;
    localparam logic [14:0] BIST_RESULT = 15'h0006;
    localparam logic [14:0] STATUS = 15'h0003;

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bist_en = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire         bist_done;
    wire         bist_fail;
    wire         host_irq;

    // CHIP
    pienza_stw u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (3'b000),
        .scan_out    (),
        .bist_en     (bist_en),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .adc_clk     (adc_clk),
        .adc_sel     (1'b0),
        .adc_head    (8'd0),
        .adc_fringe  (12'd0),
        .adc_enc_clk (),
        .head_data   (),
        .head_gate   (),
        .head_clk    (),
        .head_phase  (),
        .dac_sclk    (),
        .dac_sync_n  (),
        .dac_din     (),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .host_irq    (host_irq)
    );

    // CLOCKS
    // The clocks start once rst_n has reached every flop, so that no timing
    // check meets the settling of the start state. The ADC return clock runs
    // at its own rate with an offset phase.
    localparam real QUIET = 100.0;

    initial begin
        #(QUIET);
        forever #(PERIOD / 2) clk = ~clk;
    end

    initial begin
        #(QUIET + 3.1);
        forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
    end

    int errors = 0;

    // SPI HOST
    // Mode 0 frames of 48 bits. Response bit 48 - k is sampled at rising edge k.
    task automatic spi_frame(input logic [47:0] request, output logic [47:0] reply);
        spi_cs_n = 1'b0;
        #(SPI_PERIOD);
        for (int edge_number = 1; edge_number <= 48; edge_number++) begin
            spi_mosi = request[48 - edge_number];
            #(SPI_PERIOD / 2);
            reply[48 - edge_number] = spi_miso;
            spi_sclk = 1'b1;
            #(SPI_PERIOD / 2);
            spi_sclk = 1'b0;
        end
        #(SPI_PERIOD / 2);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(300.0);
    endtask

    task automatic register_read(input logic [14:0] address, output logic [31:0] data);
        logic [47:0] reply;
        spi_frame({1'b0, address, 32'h0}, reply);
        spi_frame({1'b0, 15'h0000, 32'h0}, reply);
        if (reply[47:32] !== 16'h0000) begin
            $error("SPI reply of address 0x%0h has %h in its upper bits", address, reply[47:32]);
            errors++;
        end
        data = reply[31:0];
    endtask

    // PIN CHECKS
    task automatic expect_pins(input logic done, input logic fail, input string when);
        if (bist_done !== done || bist_fail !== fail) begin
            $error("%s: bist_done %b bist_fail %b, expected %b %b", when, bist_done, bist_fail, done, fail);
            errors++;
        end
    endtask

    initial begin
        logic [9:0] expect_flags;
        logic [31:0] result;
        logic [31:0] status;
        int cycles;

        if (!$value$plusargs("expect_flags=%h", expect_flags)) begin
            expect_flags = 10'h000;
        end

        // RESET
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        expect_pins(1'b0, 1'b0, "after reset");

        // PASS
        // bist_en rises at a falling edge of clk, so that the synchronizer
        // input never meets the capturing edge.
        bist_en = 1'b1;
        cycles = 0;
        while (bist_done !== 1'b1 && cycles < PASS_CYCLES + 100) begin
            @(negedge clk);
            cycles++;
            if (bist_done === 1'b0 && bist_fail !== 1'b0) begin
                $error("bist_fail is %b before bist_done at cycle %0d", bist_fail, cycles);
                errors++;
            end
        end
        $display("bist: bist_done rose %0d cycles after bist_en", cycles);
        if (bist_done !== 1'b1) begin
            $fatal(1, "bist: bist_done never rose within %0d cycles", cycles);
        end
        if (cycles < PASS_CYCLES - SLACK_CYCLES || cycles > PASS_CYCLES + SLACK_CYCLES) begin
            $error("the pass took %0d cycles, not %0d", cycles, PASS_CYCLES);
            errors++;
        end
        repeat (2) @(negedge clk);
        expect_pins(1'b1, |expect_flags, "end of the pass");

        // RESULT REGISTER
        register_read(BIST_RESULT, result);
        register_read(STATUS, status);
        $display("bist: bist_fail %b, BIST_RESULT flags 0x%03h done %b, STATUS[9:8] %b", bist_fail, result[9:0],
            result[16], status[9:8]);
        if (result[9:0] !== expect_flags || result[16] !== 1'b1) begin
            $error("BIST_RESULT is 0x%08h, expected flags 0x%03h and done", result, expect_flags);
            errors++;
        end
        if (status[9:8] !== {|expect_flags, 1'b1}) begin
            $error("STATUS[9:8] is %b, expected %b1", status[9:8], |expect_flags);
            errors++;
        end
        expect_pins(1'b1, |expect_flags, "after the register reads");

        // END OF THE PASS
        // The pins follow bist_en down within a few cycles and the register
        // keeps the result.
        @(negedge clk);
        bist_en = 1'b0;
        repeat (FALL_CYCLES) @(negedge clk);
        expect_pins(1'b0, 1'b0, "after bist_en fell");
        register_read(BIST_RESULT, result);
        if (result[9:0] !== expect_flags || result[16] !== 1'b1) begin
            $error("BIST_RESULT is 0x%08h after bist_en fell, expected flags 0x%03h and done", result, expect_flags);
            errors++;
        end
        expect_pins(1'b0, 1'b0, "idle after the pass");

        if (errors) begin
            $fatal(1, "bist: %0d checks failed", errors);
        end
        $display("bist: PASS, March C- over ten macros gives flags 0x%03h at the pins and in BIST_RESULT", expect_flags);
        $finish;
    end

endmodule
