// Shifts a flush, a pseudo-random pattern and position codes through every scan chain of the chip netlist.
`timescale 1ns / 1ps

module scan_chain_tb;

`include "scan_chains.svh"

    localparam real PERIOD = 50.0;

    int scan_flops;
    int sram_macros;
    int window;                        // shifts that any chain of the netlist fits in

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [2:0]  scan_in = '0;
    logic        adc_sel = 1'b0;
    logic [7:0]  adc_head = '0;
    logic [11:0] adc_fringe = '0;

    wire  [2:0]  scan_out;
    wire  [15:0] head_data;
    wire  [7:0]  head_gate;
    wire  [2:0]  head_phase;
    wire         dac_din;
    wire         dac_sync_n;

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
        .adc_sel     (adc_sel),
        .adc_head    (adc_head),
        .adc_fringe  (adc_fringe),
        .adc_enc_clk (),
        .head_data   (head_data),
        .head_gate   (head_gate),
        .head_clk    (),
        .head_phase  (head_phase),
        .dac_sclk    (),
        .dac_sync_n  (dac_sync_n),
        .dac_din     (dac_din),
        .spi_sclk    (1'b0),
        .spi_cs_n    (1'b1),
        .spi_mosi    (1'b0),
        .spi_miso    (),
        .host_irq    ()
    );

    // The clock starts once rst_n has reached every flop, so that no timing
    // check meets the settling of the start state.
    initial begin
        #(2 * PERIOD);
        forever #(PERIOD / 2) clk = ~clk;
    end

`include "scan_ports.svh"

    // CHAIN POSITIONS
    // Position 0 is the flop next to the scan input. read_cells() takes every
    // position's flop of the reference netlist by its instance name.
    logic  cell_value [CHAINS][MAX_LENGTH];
    string cell_name [CHAINS][MAX_LENGTH];

`include "scan_cells.svh"

    // SHIFT HELPERS
    // Inputs change on the falling edge and the outputs are sampled there too,
    // so a bit driven before rising edge k is seen before edge k + length.
    bit   history [CHAINS][$];
    logic observed [CHAINS][$];

    task automatic shift(input logic [CHAINS-1:0] bits);
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain].push_back(scan_out_of(chain));
            drive_scan_in(chain, bits[chain]);
            history[chain].push_back(bits[chain]);
        end
    endtask

    task automatic clear();
        for (int chain = 0; chain < CHAINS; chain++) begin
            history[chain].delete();
            observed[chain].delete();
        end
    endtask

    // PATTERN SOURCE
    logic [31:0] state = 32'h1d87_2b41;

    function automatic logic next_bit();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[31];
    endfunction

    int length [CHAINS];
    int errors = 0;

    initial begin
        int code_bits;
        int shortest;
        int longest;
        int total;

        if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
            $fatal(1, "scan_flops plusarg missing");
        end
        if (!$value$plusargs("sram_macros=%d", sram_macros)) begin
            $fatal(1, "sram_macros plusarg missing");
        end
        window = scan_flops + 16;
        $timeformat(-9, 3, " ns", 12);
        errors += check_scan_pins();
        if (errors) begin
            $fatal(1, "scan: %0d checks failed", errors);
        end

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
        for (int cycle = 0; cycle < window; cycle++) begin
            shift('0);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out_of(chain) !== 1'b0) begin
                $error("chain %0d: %s is %b after %0d zeros", chain, scan_pin(SCAN_OUT_PORT[chain], SCAN_OUT_BIT[chain]),
                    scan_out_of(chain), window);
                errors++;
            end
            length[chain] = 0;
        end
        clear();
        shift('1);
        for (int cycle = 1; cycle <= window; cycle++) begin
            shift('0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] == 0 && observed[chain][cycle] === 1'b1) begin
                    length[chain] = cycle;
                end
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops from %s to %s", chain, length[chain],
                scan_pin(SCAN_IN_PORT[chain], SCAN_IN_BIT[chain]), scan_pin(SCAN_OUT_PORT[chain], SCAN_OUT_BIT[chain]));
            if (length[chain] == 0) begin
                $error("chain %0d: the flush marker never reached %s", chain,
                    scan_pin(SCAN_OUT_PORT[chain], SCAN_OUT_BIT[chain]));
                errors++;
            end else if (length[chain] != CHAIN_LENGTH[chain]) begin
                $error("chain %0d: %0d flops shift between its pins, the netlist trace gives %0d", chain,
                    length[chain], CHAIN_LENGTH[chain]);
                errors++;
            end
        end

        // PATTERN
        // A run of 0011 and then a pseudo-random sequence, each chain with its
        // own bits, are compared at the outputs one chain length later.
        clear();
        for (int cycle = 0; cycle < 2 * window; cycle++) begin
            logic [CHAINS-1:0] bits;
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits[chain] = cycle < 64 ? cycle[1] : next_bit();
            end
            shift(bits);
        end
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain].push_back(scan_out_of(chain));
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int mismatches = 0;
            if (length[chain] == 0) continue;
            for (int cycle = length[chain]; cycle < observed[chain].size(); cycle++) begin
                if (observed[chain][cycle] !== history[chain][cycle - length[chain]]) begin
                    mismatches++;
                end
            end
            if (mismatches) begin
                $error("chain %0d: %0d of %0d pattern bits differ at %s", chain, mismatches,
                    observed[chain].size() - length[chain], scan_pin(SCAN_OUT_PORT[chain], SCAN_OUT_BIT[chain]));
                errors++;
            end
        end

        // FLOP ORDER
        // Load k puts bit k of each position's number into that position. A
        // flop that ends up with another number sits elsewhere in its chain
        // than in the reference netlist, which the pattern set assumes, and
        // that no shift through the pins can show.
        begin
            int code [CHAINS][MAX_LENGTH];
            bit unknown [CHAINS][MAX_LENGTH];
            code_bits = MAX_LENGTH > 1 ? $clog2(MAX_LENGTH) : 1;
            name_cells();
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int position = 0; position < MAX_LENGTH; position++) begin
                    code[chain][position] = 0;
                    unknown[chain][position] = 1'b0;
                end
            end
            for (int code_bit = 0; code_bit < code_bits; code_bit++) begin
                for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
                    int position;
                    position = MAX_LENGTH - 1 - cycle;
                    shift({CHAINS{position[code_bit]}});
                end
                @(negedge clk);
                read_cells();
                for (int chain = 0; chain < CHAINS; chain++) begin
                    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
                        if (cell_value[chain][position] === 1'b1) begin
                            code[chain][position] |= 1 << code_bit;
                        end else if (cell_value[chain][position] !== 1'b0) begin
                            unknown[chain][position] = 1'b1;
                        end
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int moved = 0;
                automatic int unknowns = 0;
                for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
                    if (unknown[chain][position]) begin
                        unknowns++;
                        if (unknowns <= 5) begin
                            $display("chain %0d: position %0d (%s) is unknown after a load", chain, position,
                                cell_name[chain][position]);
                        end
                    end else if (code[chain][position] != position) begin
                        moved++;
                        if (moved <= 10) begin
                            $display("chain %0d: position %0d (%s) holds the bit loaded for position %0d", chain,
                                position, cell_name[chain][position], code[chain][position]);
                        end
                    end
                end
                if (moved || unknowns) begin
                    $error("chain %0d: %0d of %0d flops hold another position's bit and %0d are unknown, so the flop order differs from the reference netlist",
                        chain, moved, CHAIN_LENGTH[chain], unknowns);
                    errors++;
                end
            end
            $display("scan: flop order checked by %0d position codes in every chain", code_bits);
        end

        // LENGTHS
        shortest = length[0];
        longest = length[0];
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            shortest = length[chain] < shortest ? length[chain] : shortest;
            longest = length[chain] > longest ? length[chain] : longest;
            total += length[chain];
        end
        if (total != scan_flops) begin
            $error("%0d chains hold %0d flops, the netlist %0d", CHAINS, total, scan_flops);
            errors++;
        end
        if (longest - shortest > 1) begin
            $error("chains are unbalanced: %0d to %0d flops", shortest, longest);
            errors++;
        end
        $display("scan: %0d chains of %0d to %0d flops, %0d in all", CHAINS, shortest, longest, total);

        // SRAM BIST SELECT
        errors += macro_bist_enable_pkg::report(sram_macros);

        if (errors) begin
            $fatal(1, "scan: %0d checks failed", errors);
        end
        $display("scan: every chain shifts its flush and pattern, and holds its flops in the reference order");
        $finish;
    end

endmodule
