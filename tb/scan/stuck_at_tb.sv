// Plays the tester cycles of the stuck-at patterns into the chip netlist and compares every strobed output.
`timescale 1ns / 1ps

module stuck_at_tb;

    localparam int INPUTS = 33;
    localparam int OUTPUTS = 39;
    localparam int SHOWN = 20;         // mismatches printed, known and unknown apart

    logic [INPUTS-1:0] in_value = '0;
    wire  [OUTPUTS-1:0] out_value;

    // CHIP
    pienza_stw u_dut (
        .clk         (in_value[0]),
        .rst_n       (in_value[1]),
        .test_mode   (in_value[2]),
        .scan_en     (in_value[3]),
        .scan_in     (in_value[6:4]),
        .bist_en     (in_value[7]),
        .adc_clk     (in_value[8]),
        .adc_sel     (in_value[9]),
        .adc_head    (in_value[17:10]),
        .adc_fringe  (in_value[29:18]),
        .spi_sclk    (in_value[30]),
        .spi_cs_n    (in_value[31]),
        .spi_mosi    (in_value[32]),
        .scan_out    (out_value[2:0]),
        .bist_done   (out_value[3]),
        .bist_fail   (out_value[4]),
        .adc_enc_clk (out_value[5]),
        .head_data   (out_value[21:6]),
        .head_gate   (out_value[29:22]),
        .head_clk    (out_value[30]),
        .head_phase  (out_value[33:31]),
        .dac_sclk    (out_value[34]),
        .dac_sync_n  (out_value[35]),
        .dac_din     (out_value[36]),
        .spi_miso    (out_value[37]),
        .host_irq    (out_value[38])
    );

    // PORT NAMES
    // Bit i of in_value and out_value carries in_names[i] and out_names[i].
    string in_names [INPUTS];
    string out_names [OUTPUTS];

    function automatic string bit_of(input string port, input int bit_index, input int width);
        return width == 1 ? port : $sformatf("%s[%0d]", port, bit_index);
    endfunction

    task automatic name_input(input string port, input int first, input int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            in_names[first + bit_index] = bit_of(port, bit_index, width);
        end
    endtask

    task automatic name_output(input string port, input int first, input int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            out_names[first + bit_index] = bit_of(port, bit_index, width);
        end
    endtask

    initial begin
        name_input("clk", 0, 1);
        name_input("rst_n", 1, 1);
        name_input("test_mode", 2, 1);
        name_input("scan_en", 3, 1);
        name_input("scan_in", 4, 3);
        name_input("bist_en", 7, 1);
        name_input("adc_clk", 8, 1);
        name_input("adc_sel", 9, 1);
        name_input("adc_head", 10, 8);
        name_input("adc_fringe", 18, 12);
        name_input("spi_sclk", 30, 1);
        name_input("spi_cs_n", 31, 1);
        name_input("spi_mosi", 32, 1);
        name_output("scan_out", 0, 3);
        name_output("bist_done", 3, 1);
        name_output("bist_fail", 4, 1);
        name_output("adc_enc_clk", 5, 1);
        name_output("head_data", 6, 16);
        name_output("head_gate", 22, 8);
        name_output("head_clk", 30, 1);
        name_output("head_phase", 31, 3);
        name_output("dac_sclk", 34, 1);
        name_output("dac_sync_n", 35, 1);
        name_output("dac_din", 36, 1);
        name_output("spi_miso", 37, 1);
        name_output("host_irq", 38, 1);
    end

    // VECTOR FILE
    int    vectors;
    string line;
    int    line_number = 0;
    int    playing_line = 0;       // line of the vector that plays
    bit    end_seen = 1'b0;

    function automatic bit next_line();
        line = "";
        if (!$fgets(line, vectors)) begin
            return 1'b0;
        end
        line_number++;
        if (line.len() > 0 && line[line.len() - 1] == "\n") begin
            line = line.substr(0, line.len() - 2);
        end
        return 1'b1;
    endfunction

    function automatic int find_input(input string name);
        foreach (in_names[index]) begin
            if (in_names[index] == name) return index;
        end
        return -1;
    endfunction

    function automatic int find_output(input string name);
        foreach (out_names[index]) begin
            if (out_names[index] == name) return index;
        end
        return -1;
    endfunction

    // COLUMNS
    // The vector file lists its columns by port name, and each is mapped to
    // the bench's bit of that port. chain is the scan chain that ends at an
    // output column, and -1 for an output that no chain ends at.
    int in_columns;
    int out_columns;
    int in_bit [INPUTS];
    int out_bit [OUTPUTS];
    int out_chain [OUTPUTS];
    int scan_en_column;
    int clock_bit;
    real period;
    real strobe;
    real rise;
    longint expected_compares = -1;
    longint expected_vectors = -1;

    task automatic read_header();
        string word;
        string name;
        int column;
        int chain;
        bit in_used [INPUTS];
        bit out_used [OUTPUTS];
        in_columns = 0;
        out_columns = 0;
        period = 0.0;
        forever begin
            if (!next_line()) begin
                $fatal(1, "stuck_at: the vector file ends inside its header");
            end
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            void'($sscanf(line, "%s", word));
            if (word == "begin") begin
                break;
            end
            case (word)
                "timing": begin
                    if ($sscanf(line, "timing period %f strobe %f rise %f", period, strobe, rise) != 3) begin
                        $fatal(1, "stuck_at: line %0d: cannot read %s", line_number, line);
                    end
                end
                "input": begin
                    if ($sscanf(line, "input %d %s", column, name) != 2 || column != in_columns) begin
                        $fatal(1, "stuck_at: line %0d: cannot read %s", line_number, line);
                    end
                    in_bit[column] = find_input(name);
                    if (in_bit[column] < 0 || in_used[in_bit[column]]) begin
                        $fatal(1, "stuck_at: line %0d: input %s is not a chip input or is listed twice", line_number, name);
                    end
                    in_used[in_bit[column]] = 1'b1;
                    if (name == "scan_en") scan_en_column = column;
                    in_columns++;
                end
                "output": begin
                    if ($sscanf(line, "output %d %s %d", column, name, chain) != 3 || column != out_columns) begin
                        $fatal(1, "stuck_at: line %0d: cannot read %s", line_number, line);
                    end
                    out_bit[column] = find_output(name);
                    if (out_bit[column] < 0 || out_used[out_bit[column]]) begin
                        $fatal(1, "stuck_at: line %0d: output %s is not a chip output or is listed twice", line_number, name);
                    end
                    out_used[out_bit[column]] = 1'b1;
                    out_chain[column] = chain;
                    out_columns++;
                end
                "compares": void'($sscanf(line, "compares %d", expected_compares));
                "vectors": void'($sscanf(line, "vectors %d", expected_vectors));
                default: ;
            endcase
        end
        if (period <= 0.0 || strobe <= 0.0 || strobe >= rise || rise >= period) begin
            $fatal(1, "stuck_at: no usable timing line in the vector file header");
        end
        if (in_columns != INPUTS || out_columns != OUTPUTS) begin
            $fatal(1, "stuck_at: the vector file has %0d inputs and %0d outputs, the chip %0d and %0d", in_columns,
                out_columns, INPUTS, OUTPUTS);
        end
        if (expected_compares < 0 || expected_vectors < 0) begin
            $fatal(1, "stuck_at: the vector file header gives no compare or vector count");
        end
        clock_bit = find_input("clk");
    endtask

    // BIT NAMES
    // A chain's output bit in a shift cycle is character k of the chain's
    // unload (so<chain>:<k>), every other bit the port strobed (po:<port>),
    // a shared output in capture among them.
    function automatic string bit_name(input int column, input string place);
        int character;
        if (out_chain[column] >= 0 && $sscanf(place, "s%d", character) == 1) begin
            return $sformatf("so%0d:%0d", out_chain[column], character);
        end
        return {"po:", out_names[out_bit[column]]};
    endfunction

    // MASKED BIT
    // +mask=PATTERN/BIT takes one bit out of the comparison, so that a fault
    // whose only detecting bit it is must go unseen.
    int    mask_pattern = -2;
    string mask_bit = "";

    // FAULT SELECT
    // The instrumented netlist of the fault injection applies the fault that
    // +fault= selects; a plain netlist has no fault sites.
    bit fault_window = 1'b0;

    initial begin
        if (stuck_at_fault_pkg::requested >= 0) begin
            $display("stuck_at: fault %0d selected, applied after the test setup%s", stuck_at_fault_pkg::requested,
                stuck_at_fault_pkg::hold >= 0 ? $sformatf(", stopped flops held at %0d", stuck_at_fault_pkg::hold) : "");
        end
        if (!(stuck_at_fault_pkg::hold inside {-1, 0, 1})) begin
            $fatal(1, "stuck_at: +hold=%0d is not 0 or 1", stuck_at_fault_pkg::hold);
        end
        if (!(stuck_at_fault_pkg::macro_hold inside {-1, 0, 1})) begin
            $fatal(1, "stuck_at: +macro_hold=%0d is not 0 or 1", stuck_at_fault_pkg::macro_hold);
        end
        if (stuck_at_fault_pkg::macro_hold >= 0) begin
            $display("stuck_at: macro outputs held at %0d", stuck_at_fault_pkg::macro_hold);
        end
    end

    // A fault at v acts from the first checkpoint after the test setup's last
    // clock edge at which clk is at v, so that applying it makes no edge.
    task automatic apply_faults();
        if (!fault_window || stuck_at_fault_pkg::requested < 0) return;
        for (int value = 0; value < 2; value++) begin
            if (!stuck_at_fault_pkg::applied[value] && in_value[clock_bit] === value[0]) begin
                stuck_at_fault_pkg::selected = stuck_at_fault_pkg::requested;
                stuck_at_fault_pkg::applied[value] = 1'b1;
                $display("stuck_at: faults at %0d act from %t, clk at %0d", value, $realtime, value);
            end
        end
    endtask

    // PLAYER
    longint compares = 0;
    longint masked = 0;
    longint mismatches = 0;
    longint known_mismatches = 0;     // against a 0 or 1, not an unknown
    longint played = 0;
    int     stop_after = 0;
    int     observed = 0;
    int     first_pattern = -1;
    int     last_pattern = -1;

    task automatic play_vector(input string in_text, input string out_text, input int pattern, input string place,
                               input bit last_setup);
        bit pulse [INPUTS];
        bit any_pulse = 1'b0;

        // INPUTS AT THE VECTOR START
        for (int column = 0; column < INPUTS; column++) begin
            pulse[column] = 1'b0;
            case (in_text[column])
                "0": in_value[in_bit[column]] = 1'b0;
                "1": in_value[in_bit[column]] = 1'b1;
                "P": begin
                    in_value[in_bit[column]] = 1'b0;
                    pulse[column] = 1'b1;
                    any_pulse = 1'b1;
                end
                "X": in_value[in_bit[column]] = 1'bx;
                default: $fatal(1, "stuck_at: line %0d: input character %s", playing_line, in_text.substr(column, column));
            endcase
        end
        if (place != "t") begin
            macro_bist_enable_pkg::armed = 1'b1;
            macro_bist_enable_pkg::phase = in_text[scan_en_column] == "1" ? "shift" : "capture";
        end

        // STROBE
        // Fault checkpoints sit halfway into the low and the high phase of clk.
        #(strobe / 2);
        apply_faults();
        #(strobe - strobe / 2);
        if (observed) begin
            $fdisplay(observed, "%0d %s %b", pattern, place, out_value);
        end
        for (int column = 0; column < OUTPUTS; column++) begin
            logic actual;
            logic expect_value;
            case (out_text[column])
                "-": continue;
                "X": begin
                    masked += pattern >= 0;
                    continue;
                end
                "0": expect_value = 1'b0;
                "1": expect_value = 1'b1;
                default: $fatal(1, "stuck_at: line %0d: output character %s", playing_line, out_text.substr(column, column));
            endcase
            if (pattern == mask_pattern && bit_name(column, place) == mask_bit) begin
                masked++;
                $display("stuck_at: pattern %0d bit %s masked by request", pattern, mask_bit);
                continue;
            end
            compares++;
            actual = out_value[out_bit[column]];
            if (actual !== expect_value) begin
                mismatches++;
                if (actual === ~expect_value) begin
                    known_mismatches++;
                end
                if (actual === ~expect_value ? known_mismatches <= SHOWN : mismatches - known_mismatches <= SHOWN) begin
                    $display("stuck_at: MISMATCH pattern %0d cycle %0d bit %s expected %b got %b at %t", pattern, played,
                        bit_name(column, place), expect_value, actual, $realtime);
                end
            end
        end

        // CLOCK EDGE
        #(rise - strobe);
        if (any_pulse) begin
            for (int column = 0; column < INPUTS; column++) begin
                if (pulse[column]) begin
                    in_value[in_bit[column]] = 1'b1;
                end
            end
        end
        #((period - rise) / 2);
        if (last_setup) begin
            fault_window = 1'b1;
        end
        apply_faults();
        #(period - rise - (period - rise) / 2);
        played++;
    endtask

    // One vector line; 0 at the end line.
    function automatic bit read_vector(output string in_text, output string out_text, output int pattern,
                                       output string place);
        string word;
        while (next_line()) begin
            if (line.len() == 0) continue;
            if (line[0] != "V") begin
                void'($sscanf(line, "%s", word));
                if (word == "end") begin
                    end_seen = 1'b1;
                    return 1'b0;
                end
                $fatal(1, "stuck_at: line %0d: cannot read %s", line_number, line);
            end
            if ($sscanf(line, "V %s %s %d %s", in_text, out_text, pattern, place) != 4 || in_text.len() != INPUTS
                || out_text.len() != OUTPUTS) begin
                $fatal(1, "stuck_at: line %0d: cannot read %s", line_number, line);
            end
            return 1'b1;
        end
        $display("stuck_at: the vector file ends without its end line");
        return 1'b0;
    endfunction

    initial begin
        string file_name;
        string observed_name;
        string mask;
        string in_text;
        string out_text;
        string place;
        int pattern;
        string next_in;
        string next_out;
        string next_place;
        int next_pattern;
        bit have;
        bit have_next;
        int vector_line;
        int sram_macros;
        int watch_failures;
        bit ended;

        if (!$value$plusargs("vectors=%s", file_name)) begin
            $fatal(1, "stuck_at: vector file missing (+vectors=)");
        end
        if (!$value$plusargs("sram_macros=%d", sram_macros)) begin
            $fatal(1, "stuck_at: sram_macros plusarg missing");
        end
        if ($value$plusargs("mask=%s", mask)) begin
            int slash;
            slash = -1;
            for (int index = 0; index < mask.len(); index++) begin
                if (mask[index] == "/") slash = index;
            end
            if (slash < 1) begin
                $fatal(1, "stuck_at: +mask=%s is not PATTERN/BIT", mask);
            end
            mask_pattern = mask.substr(0, slash - 1).atoi();
            mask_bit = mask.substr(slash + 1, mask.len() - 1);
        end
        void'($value$plusargs("stop_after=%d", stop_after));
        if ($value$plusargs("observed=%s", observed_name)) begin
            observed = $fopen(observed_name, "w");
        end
        $timeformat(-9, 3, " ns", 12);
        ended = 1'b0;
        vectors = $fopen(file_name, "r");
        if (vectors == 0) begin
            $fatal(1, "stuck_at: cannot read %s", file_name);
        end
        read_header();

        // CYCLES
        // One vector is read ahead, so that the last vector of the test setup
        // is known while it plays.
        have = read_vector(in_text, out_text, pattern, place);
        vector_line = line_number;
        while (have) begin
            have_next = read_vector(next_in, next_out, next_pattern, next_place);
            ended = end_seen;
            if (pattern >= 0) begin
                if (first_pattern < 0) first_pattern = pattern;
                last_pattern = pattern;
            end
            playing_line = vector_line;
            play_vector(in_text, out_text, pattern, place, place == "t" && (!have_next || next_place != "t"));
            if (stop_after > 0 && known_mismatches >= stop_after) begin
                $display("stuck_at: stopped after %0d mismatches against a known value at cycle %0d", known_mismatches,
                    played);
                break;
            end
            have = have_next;
            in_text = next_in;
            out_text = next_out;
            pattern = next_pattern;
            place = next_place;
            vector_line = line_number;
        end
        $fclose(vectors);
        if (observed) $fclose(observed);

        // SRAM BIST SELECT
        watch_failures = macro_bist_enable_pkg::report(sram_macros);

        // VERDICT
        if (!ended && !(stop_after > 0 && known_mismatches >= stop_after)) begin
            $display("stuck_at: FAIL, the vector file ends without its end line after %0d cycles", played);
        end else if (stuck_at_fault_pkg::requested >= 0 && stuck_at_fault_pkg::applied != 2'b11) begin
            $display("stuck_at: FAIL, fault %0d was applied at clk levels %b only", stuck_at_fault_pkg::requested,
                stuck_at_fault_pkg::applied);
        end else if (mismatches == 0 && watch_failures == 0 && played == expected_vectors
                     && compares == expected_compares && compares > 0) begin
            $display("stuck_at: PASS, %0d bits compared, %0d masked, %0d cycles, patterns %0d to %0d", compares, masked,
                played, first_pattern, last_pattern);
        end else begin
            $display("stuck_at: FAIL, %0d mismatches (%0d against a known value) in %0d bits compared (file %0d), ",
                mismatches, known_mismatches, compares, expected_compares, "%0d masked, %0d cycles (file %0d), ",
                masked, played, expected_vectors, "patterns %0d to %0d", first_pattern, last_pattern);
        end
        $finish;
    end

endmodule
