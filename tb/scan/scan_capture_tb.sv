// Loads patterns through every scan chain, captures once in test mode and unloads the response.
`timescale 1ns / 1ps

module scan_capture_tb;

`include "scan_chains.svh"

    localparam real PERIOD = 50.0;
    localparam int INPUTS = 26;
    localparam int OUTPUTS = 39;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [2:0]  scan_in = 3'b000;
    wire  [2:0]  scan_out;

    logic        bist_en = 1'b0;
    logic        adc_clk = 1'b0;
    logic        adc_sel = 1'b0;
    logic [7:0]  adc_head = 8'd0;
    logic [11:0] adc_fringe = 12'd0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;

    wire         adc_enc_clk;
    wire  [15:0] head_data;
    wire  [7:0]  head_gate;
    wire         head_clk;
    wire  [2:0]  head_phase;
    wire         dac_sclk;
    wire         dac_sync_n;
    wire         dac_din;
    wire         spi_miso;
    wire         host_irq;
    wire         bist_done;
    wire         bist_fail;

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

    // The clock starts once rst_n has reached every flop, so that no timing
    // check meets the settling of the start state.
    initial begin
        #(2 * PERIOD);
        forever #(PERIOD / 2) clk = ~clk;
    end

    wire [OUTPUTS-1:0] outputs = {scan_out, bist_fail, bist_done, host_irq, spi_miso, dac_din, dac_sync_n,
        dac_sclk, head_phase, head_clk, head_gate, head_data, adc_enc_clk};

`include "scan_ports.svh"

    // PATTERN SOURCE
    // A xorshift generator keeps the sequence the same in every simulator and
    // for every view of the design.
    logic [31:0] state = 32'h1d87_2b41;

    function automatic logic next_bit();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[31];
    endfunction

    // MACRO CONTENTS
    // Every word and read latch of the ten macros starts from a known value,
    // so that the registers behind them capture a defined word. The paths are
    // the netlist's flat instance names.
    function automatic logic [63:0] preset_word(input int macro, input int address);
        logic [63:0] word;
        word = {32'h9e37_79b9 * (address + 1), 32'h85eb_ca6b * (address + 7 * macro + 3)};
        return word ^ {8{macro[7:0]}};
    endfunction

    initial begin
        for (int address = 0; address < 512; address++) begin
            u_dut.\u_core.g_head[0].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(0, address);
            u_dut.\u_core.g_head[1].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(1, address);
            u_dut.\u_core.g_head[2].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(2, address);
            u_dut.\u_core.g_head[3].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(3, address);
            u_dut.\u_core.g_head[4].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(4, address);
            u_dut.\u_core.g_head[5].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(5, address);
            u_dut.\u_core.g_head[6].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(6, address);
            u_dut.\u_core.g_head[7].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(7, address);
            u_dut.\u_core.u_banks.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(8, address);
            u_dut.\u_core.u_banks.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = preset_word(9, address);
        end
        u_dut.\u_core.g_head[0].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(0, 512);
        u_dut.\u_core.g_head[1].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(1, 512);
        u_dut.\u_core.g_head[2].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(2, 512);
        u_dut.\u_core.g_head[3].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(3, 512);
        u_dut.\u_core.g_head[4].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(4, 512);
        u_dut.\u_core.g_head[5].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(5, 512);
        u_dut.\u_core.g_head[6].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(6, 512);
        u_dut.\u_core.g_head[7].u_head.u_template.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(7, 512);
        u_dut.\u_core.u_banks.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(8, 512);
        u_dut.\u_core.u_banks.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = preset_word(9, 512);
    end

    int shift_length;
    int patterns;
    int sram_macros;
    int response;
    logic load_bits [CHAINS][$];
    logic unload_bits [CHAINS][$];

    // LOAD AND UNLOAD
    // Every chain shifts shift_length bits, while the response of the last
    // capture comes out. A chain's output is sampled at the falling edge ahead
    // of each shift, so sample j holds the flop j places from the chain end.
    // The shared pins carry chain data only while scan_en is high.
    task automatic shift_pattern(input int kind);
        for (int chain = 0; chain < CHAINS; chain++) begin
            load_bits[chain].delete();
            unload_bits[chain].delete();
        end
        for (int cycle = 0; cycle < shift_length; cycle++) begin
            logic [CHAINS-1:0] bits;
            @(negedge clk);
            scan_en = 1'b1;
            macro_bist_enable_pkg::phase = "shift";
            for (int chain = 0; chain < CHAINS; chain++) begin
                unload_bits[chain].push_back(scan_out_of(chain));
                case (kind)
                    0: bits[chain] = 1'b0;
                    1: bits[chain] = 1'b1;
                    2: bits[chain] = cycle[1] ^ chain[0];
                    default: bits[chain] = next_bit();
                endcase
                load_bits[chain].push_back(bits[chain]);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                drive_scan_in(chain, bits[chain]);
            end
        end
    endtask

    task automatic write_chains(input int pattern, input string name, ref logic bits [CHAINS][$]);
        for (int chain = 0; chain < CHAINS; chain++) begin
            $fwrite(response, "%0d %s %0d ", pattern, name, chain);
            for (int index = 0; index < bits[chain].size(); index++) begin
                $fwrite(response, "%b", bits[chain][index]);
            end
            $fwrite(response, "\n");
        end
    endtask

    // CAPTURE
    // scan_en falls for one clock with the inputs of the pattern applied, the
    // shared ADC pins among them as free inputs. The reset pattern also pulses
    // rst_n, which reaches every internal reset through its test-mode
    // multiplexer.
    task automatic capture(input int pattern, input bit with_reset);
        logic [INPUTS-1:0] inputs;
        @(negedge clk);
        for (int index = 0; index < INPUTS; index++) begin
            inputs[index] = next_bit();
        end
        {bist_en, adc_clk, adc_sel, adc_head, adc_fringe, spi_sclk, spi_cs_n, spi_mosi} = inputs;
        scan_en = 1'b0;
        macro_bist_enable_pkg::phase = "capture";
        if (with_reset) begin
            rst_n = 1'b0;
        end
        $fwrite(response, "%0d inputs %b\n", pattern, inputs);
        #(PERIOD / 2 - 1.0);
        $fwrite(response, "%0d outputs %b\n", pattern, outputs);
        @(posedge clk);
        #(PERIOD / 4);
        rst_n = 1'b1;
    endtask

    initial begin
        string file_name;
        if (check_scan_pins()) begin
            $fatal(1, "scan capture: the bench cannot drive or read every chain");
        end
        if (!$value$plusargs("response=%s", file_name)) begin
            $fatal(1, "response file missing (+response=)");
        end
        if (!$value$plusargs("patterns=%d", patterns)) begin
            patterns = 32;
        end
        if (!$value$plusargs("sram_macros=%d", sram_macros)) begin
            $fatal(1, "sram_macros plusarg missing");
        end
        $timeformat(-9, 3, " ns", 12);
        shift_length = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            shift_length = CHAIN_LENGTH[chain] > shift_length ? CHAIN_LENGTH[chain] : shift_length;
        end
        response = $fopen(file_name, "w");
        if (response == 0) begin
            $fatal(1, "cannot write %s", file_name);
        end
        $fwrite(response, "chains %0d lengths", CHAINS);
        for (int chain = 0; chain < CHAINS; chain++) begin
            $fwrite(response, " %0d", CHAIN_LENGTH[chain]);
        end
        $fwrite(response, " patterns %0d\n", patterns);

        // RESET
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        macro_bist_enable_pkg::phase = "shift";
        macro_bist_enable_pkg::armed = 1'b1;

        // PATTERNS
        // Patterns 0 to 2 are all zeros, all ones and a 0011 run, the rest
        // pseudo-random, and the last one captures under reset.
        for (int pattern = 0; pattern <= patterns; pattern++) begin
            shift_pattern(pattern < patterns ? (pattern < 3 ? pattern : 3) : 0);
            if (pattern > 0) begin
                write_chains(pattern - 1, "unload", unload_bits);
            end
            if (pattern < patterns) begin
                write_chains(pattern, "load", load_bits);
                capture(pattern, pattern == patterns - 1);
            end
        end
        $fwrite(response, "end\n");
        $fclose(response);
        $display("scan capture: %0d patterns of %0d shifts written to %s", patterns, shift_length, file_name);

        // SRAM BIST SELECT
        // A change fails the run after the response is written, so that the
        // comparison still runs.
        void'(macro_bist_enable_pkg::report(sram_macros));
        $finish;
    end

endmodule
