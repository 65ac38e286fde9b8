// Shifts a flush and a pseudo-random pattern through the three scan chains of the chip netlist.
`timescale 1ns / 1ps

module scan_chain_tb;

    localparam real PERIOD = 50.0;
    localparam int CHAINS = 3;

    int scan_flops;
    int sram_macros;
    int max_length;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [2:0]  scan_in = 3'b000;
    wire  [2:0]  scan_out;

    // CHIP
    pienza_stw u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .bist_en     (1'b0),
        .bist_done   (),
        .bist_fail   (),
        .adc_clk     (1'b0),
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
        .spi_sclk    (1'b0),
        .spi_cs_n    (1'b1),
        .spi_mosi    (1'b0),
        .spi_miso    (),
        .host_irq    ()
    );

    always #(PERIOD / 2) clk = ~clk;

    // SHIFT HELPERS
    // Inputs change on the falling edge and scan_out is sampled there too, so
    // a bit driven before rising edge k is seen before edge k + length.
    bit history [CHAINS][$];
    logic [2:0] observed [$];

    task automatic shift(input logic [2:0] bits);
        @(negedge clk);
        observed.push_back(scan_out);
        scan_in = bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
            history[chain].push_back(bits[chain]);
        end
    endtask

    int length [CHAINS];
    int errors = 0;
    logic [15:0] lfsr = 16'hace1;

    initial begin
        if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
            $fatal(1, "scan_flops plusarg missing");
        end
        if (!$value$plusargs("sram_macros=%d", sram_macros)) begin
            $fatal(1, "sram_macros plusarg missing");
        end
        max_length = scan_flops + 16;
        $timeformat(-9, 3, " ns", 12);

        // RESET
        // In test_mode every internal reset follows rst_n, so one pulse gives
        // the chains a known start.
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        macro_bist_enable_pkg::phase = "shift";
        macro_bist_enable_pkg::armed = 1'b1;

        // FLUSH
        // Zeros fill every chain, then a single one is shifted in and timed
        // at each output.
        for (int cycle = 0; cycle < max_length; cycle++) begin
            shift(3'b000);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out[chain] !== 1'b0) begin
                $error("chain %0d: scan_out is %b after %0d zeros", chain, scan_out[chain], max_length);
                errors++;
            end
            length[chain] = 0;
        end
        observed.delete();
        shift(3'b111);
        for (int cycle = 1; cycle <= max_length; cycle++) begin
            shift(3'b000);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] == 0 && observed[cycle][chain] === 1'b1) begin
                    length[chain] = cycle;
                end
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops", chain, length[chain]);
            if (length[chain] == 0) begin
                $error("chain %0d: the flush marker never reached scan_out", chain);
                errors++;
            end
        end

        // PATTERN
        // A run of 0011 and then a 16-bit LFSR sequence, each chain with its
        // own phase, are compared at scan_out one chain length later.
        for (int chain = 0; chain < CHAINS; chain++) begin
            history[chain].delete();
        end
        observed.delete();
        for (int cycle = 0; cycle < 2 * max_length; cycle++) begin
            logic [2:0] bits;
            if (cycle < 64) begin
                bits = {3{cycle[1]}};
            end else begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                bits = lfsr[2:0] ^ lfsr[9:7];
            end
            shift(bits);
        end
        @(negedge clk);
        observed.push_back(scan_out);
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int mismatches = 0;
            if (length[chain] == 0) continue;
            for (int cycle = length[chain]; cycle < observed.size(); cycle++) begin
                if (observed[cycle][chain] !== history[chain][cycle - length[chain]]) begin
                    mismatches++;
                end
            end
            if (mismatches) begin
                $error("chain %0d: %0d of %0d pattern bits differ at scan_out", chain, mismatches,
                    observed.size() - length[chain]);
                errors++;
            end
        end

        // LENGTHS
        if (length[0] + length[1] + length[2] != scan_flops) begin
            $error("chains hold %0d flops, the netlist %0d", length[0] + length[1] + length[2], scan_flops);
            errors++;
        end
        if ((length[0] > length[1] ? length[0] - length[1] : length[1] - length[0]) > 1 ||
            (length[1] > length[2] ? length[1] - length[2] : length[2] - length[1]) > 1 ||
            (length[0] > length[2] ? length[0] - length[2] : length[2] - length[0]) > 1) begin
            $error("chains are unbalanced: %0d, %0d and %0d flops", length[0], length[1], length[2]);
            errors++;
        end

        // SRAM BIST SELECT
        errors += macro_bist_enable_pkg::report(sram_macros);

        if (errors) begin
            $fatal(1, "scan: %0d checks failed", errors);
        end
        $display("scan: every chain shifts its flush and pattern");
        $finish;
    end

endmodule
