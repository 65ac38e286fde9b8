// Shows that every pin shared by a scan chain carries its chain only in shift and its function in every other state.
`timescale 1ns / 1ps

module shared_pins_tb;

    localparam real SHIFT_PERIOD = 50.0;
    localparam real CORE_PERIOD = 8.333;
    localparam int LOADS = 4;
    localparam int CAPTURE_CYCLES = 8;
    localparam int FUNCTION_CYCLES = 200;
    localparam int REPORTED = 4;              // mismatch messages a pin and state

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b0;
    logic        bist_en = 1'b0;
    logic [2:0]  scan_in = '0;
    logic        adc_clk = 1'b0;
    logic        adc_sel = 1'b0;
    logic [7:0]  adc_head = '0;
    logic [11:0] adc_fringe = '0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire  [2:0]  scan_out;
    wire  [15:0] head_data;
    wire  [7:0]  head_gate;
    wire  [2:0]  head_phase;
    wire         head_clk, adc_enc_clk, dac_sclk, dac_sync_n, dac_din, spi_miso, host_irq, bist_done, bist_fail;

    // CHIP
    pienza_stw u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .bist_en     (bist_en),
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

    // CHAINS AND SHARED PINS OF THIS NETLIST
    // The map is traced from the netlist: each chain's pins and last flop,
    // and the function input and select of each shared pin's multiplexer.
    `include "shared_pins_map.svh"

    // CLOCKS
    // adc_clk runs only in the functional state, with its edges away from
    // those of clk, so that no sample falls on an edge.
    real half_period = SHIFT_PERIOD / 2;
    bit  adc_clock_on = 1'b0;

    always #(half_period) clk = ~clk;

    initial begin
        #2.0;
        forever #(CORE_PERIOD) adc_clk = adc_clock_on ? ~adc_clk : 1'b0;
    end

    // RECORDS
    typedef enum int {SHIFT, CAPTURE, UNRESET, FUNCTION, BIST} state_t;
    localparam int STATES = 5;
    string state_name [STATES] = '{"shift", "capture", "function from a load", "function", "BIST"};

    int cycles [STATES];
    int value_failures [STATES][CHAINS];
    int select_failures [STATES][CHAINS];
    int apart [STATES][SHARED];           // cycles with function and chain known and different
    bit history [CHAINS][$];
    int errors = 0;
    logic [31:0] lfsr = 32'h1d87_2b45;

    function automatic logic [31:0] next_random();
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        return lfsr;
    endfunction

    function automatic void mismatch(state_t state, int chain, string what, logic seen, logic wanted);
        automatic int count = what == "its select" ? ++select_failures[state][chain] : ++value_failures[state][chain];
        if (count <= REPORTED) begin
            $error("shared pins: %s, %s (chain %0d) is %b, %s %b at %t", state_name[state], SCAN_OUTPUT[chain],
                chain, seen, what, wanted, $realtime);
        end
    endfunction

    // SAMPLING
    // Every sample is taken at the falling edge of clk, before the inputs
    // change.
    task automatic check_function(state_t state);
        cycles[state]++;
        for (int index = 0; index < SHARED; index++) begin
            automatic int chain = SHARED_CHAIN[index];
            if (scan_output[chain] !== function_value[index]) begin
                mismatch(state, chain, "its function", scan_output[chain], function_value[index]);
            end
            if (select_value[index] !== 1'b0) begin
                mismatch(state, chain, "its select", select_value[index], 1'b0);
            end
            if (!$isunknown({function_value[index], last_flop[chain]}) && function_value[index] !== last_flop[chain]) begin
                apart[state][index]++;
            end
        end
    endtask

    task automatic shift_cycle(int cycle);
        logic [CHAINS-1:0] bits;
        @(negedge clk);
        cycles[SHIFT]++;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_output[chain] !== last_flop[chain]) begin
                mismatch(SHIFT, chain, "its chain's last flop", scan_output[chain], last_flop[chain]);
            end else if (cycle >= LENGTH[chain] && scan_output[chain] !== history[chain][cycle - LENGTH[chain]]) begin
                mismatch(SHIFT, chain, "the bit shifted in a chain length before", scan_output[chain],
                    history[chain][cycle - LENGTH[chain]]);
            end
        end
        for (int index = 0; index < SHARED; index++) begin
            if (select_value[index] !== 1'b1) begin
                mismatch(SHIFT, SHARED_CHAIN[index], "its select", select_value[index], 1'b1);
            end
            if (!$isunknown({function_value[index], last_flop[SHARED_CHAIN[index]]}) &&
                function_value[index] !== last_flop[SHARED_CHAIN[index]]) begin
                apart[SHIFT][index]++;
            end
        end
        bits = CHAINS'(next_random());
        for (int chain = 0; chain < CHAINS; chain++) begin
            history[chain].push_back(bits[chain]);
        end
        apply_scan_inputs(bits);
    endtask

    // A load is two chain lengths, so that every chain shows at least a
    // chain length of its own bits at its output.
    task automatic load();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            history[chain].delete();
            longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
        end
        @(negedge clk);
        scan_en = 1'b1;
        for (int cycle = 0; cycle < 2 * longest; cycle++) begin
            shift_cycle(cycle);
        end
        @(negedge clk);
        scan_en = 1'b0;
    endtask

    // The ADC pins and the SPI inputs take random values outside shift.
    task automatic free_inputs();
        logic [31:0] value = next_random();
        {adc_sel, adc_head, adc_fringe} = value[20:0];
        scan_in = value[23:21];
        spi_mosi = value[24];
    endtask

    task automatic function_cycles(state_t state, int count);
        for (int cycle = 0; cycle < count; cycle++) begin
            @(negedge clk);
            check_function(state);
            free_inputs();
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 12);
        foreach (cycles[state]) begin
            cycles[state] = 0;
            foreach (value_failures[state][chain]) begin
                value_failures[state][chain] = 0;
                select_failures[state][chain] = 0;
            end
            foreach (apart[state][index]) apart[state][index] = 0;
        end

        // TEST SETUP
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // SHIFT AND CAPTURE
        // Each load leaves random state in the chains, and capture then runs
        // for a few clk edges with scan_en low. The first sample comes before
        // the first capture edge, with the loaded state at the pins.
        for (int round = 0; round < LOADS; round++) begin
            load();
            #(half_period / 2);
            check_function(CAPTURE);
            free_inputs();
            function_cycles(CAPTURE, CAPTURE_CYCLES);
        end

        // FUNCTION FROM A LOADED STATE
        // test_mode falls with rst_n high after a load, so that the function
        // starts from random state and the multiplexers see both inputs
        // differ. scan_en is raised halfway, which must not select the chain
        // while test_mode is low.
        load();
        @(negedge clk);
        test_mode = 1'b0;
        half_period = CORE_PERIOD / 2;
        adc_clock_on = 1'b1;
        function_cycles(UNRESET, FUNCTION_CYCLES / 2);
        scan_en = 1'b1;
        function_cycles(UNRESET, FUNCTION_CYCLES / 2);
        scan_en = 1'b0;

        // FUNCTION FROM RESET
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        function_cycles(FUNCTION, FUNCTION_CYCLES);

        // MEMORY BIST
        bist_en = 1'b1;
        function_cycles(BIST, FUNCTION_CYCLES);
        bist_en = 1'b0;
        function_cycles(BIST, 8);

        // REPORT
        for (int state = 0; state < STATES; state++) begin
            automatic int failed = 0;
            automatic int by_value = 0;
            automatic int by_select = 0;
            automatic int distinguished = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                failed += (value_failures[state][chain] || select_failures[state][chain]);
                by_value += value_failures[state][chain] != 0;
                by_select += select_failures[state][chain] != 0;
            end
            for (int index = 0; index < SHARED; index++) begin
                distinguished += apart[state][index] != 0;
            end
            errors += failed;
            $display("shared pins: %s: %0d cycles, %0d pins failed (%0d by their value, %0d by their select), %0d of %0d shared pins saw function and chain differ",
                state_name[state], cycles[state], failed, by_value, by_select, distinguished, SHARED);
        end

        // A pin whose function never differed from its chain in capture has
        // not shown which input its multiplexer takes there.
        for (int index = 0; index < SHARED; index++) begin
            if (SAME_SOURCE[index]) begin
                $display("shared pins: %s (chain %0d) ends at the register of its own function, so its multiplexer's inputs never differ",
                    SCAN_OUTPUT[SHARED_CHAIN[index]], SHARED_CHAIN[index]);
            end else if (apart[CAPTURE][index] == 0) begin
                $error("shared pins: capture, %s (chain %0d) never saw its function and chain differ", SCAN_OUTPUT[SHARED_CHAIN[index]],
                    SHARED_CHAIN[index]);
                errors++;
            end
        end

        if (errors) begin
            $fatal(1, "shared pins: FAIL, %0d checks failed", errors);
        end
        $display("shared pins: PASS, %0d shared pins carry their chain in shift and their function in capture, function and BIST",
            SHARED);
        $finish;
    end

endmodule
