// Drifts the ADC return clock against clk on the final netlist and checks every FIFO read.
`timescale 1ns / 1ps

module drift_tb;

    localparam longint PERIOD_PS = 8333;
    localparam longint ADC_PERIOD_PS = 2 * PERIOD_PS;
    localparam longint BUS_VALID_PS = 7000;
    localparam longint QUIET_PS = 100000;
    localparam int RESET_CYCLES = 8;
    localparam int SETTLE_SAMPLES = 24;
    localparam int RESTART_SAMPLES = 16;
    localparam int RECENT_SAMPLES = 16;
    localparam int IDLE_CYCLES = 64;

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        adc_sel = 1'b0;
    logic [7:0]  adc_head = 8'd0;
    logic [11:0] adc_fringe = 12'd0;

    // CHIP
    pienza_stw u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (3'b000),
        .scan_out    (),
        .bist_en     (1'b0),
        .bist_done   (),
        .bist_fail   (),
        .adc_clk     (adc_clk),
        .adc_sel     (adc_sel),
        .adc_head    (adc_head),
        .adc_fringe  (adc_fringe),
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

    // READ REGISTER AND FLAGS
    // The flop outputs are assigned in the include, which the run script
    // writes from the netlist's instance names.
    wire        sample_valid_q;
    wire        sample_sel_q;
    wire [7:0]  sample_head_q;
    wire [11:0] sample_fringe_q;
    wire        fifo_running_q;
    wire        fifo_underflow_q;
    wire        fifo_overflow_q;

    `include "drift_probes.svh"

    // RUN SETTINGS
    longint phase_ps;
    longint drift_end_ps;
    longint step_ps;
    string  flag_due;
    int     corrupt_sample;
    int     unknown_sample;
    bit     settings_read = 1'b0;

    initial begin
        real value;
        phase_ps = 8200;
        drift_end_ps = 24000;
        step_ps = 10;
        flag_due = "underflow";
        corrupt_sample = -1;
        unknown_sample = -1;
        if ($value$plusargs("phase=%f", value)) phase_ps = longint'(value * 1000.0);
        if ($value$plusargs("drift=%f", value)) drift_end_ps = longint'(value * 1000.0);
        void'($value$plusargs("step=%d", step_ps));
        void'($value$plusargs("flag=%s", flag_due));
        void'($value$plusargs("corrupt_sample=%d", corrupt_sample));
        void'($value$plusargs("unknown_sample=%d", unknown_sample));
        if (phase_ps < 0 || phase_ps >= PERIOD_PS) begin
            $fatal(1, "drift: the start phase must lie within one clk period");
        end
        if (step_ps <= 0) begin
            $fatal(1, "drift: the step must be positive");
        end
        if (flag_due != "underflow" && flag_due != "overflow") begin
            $fatal(1, "drift: +flag= names underflow or overflow, not %s", flag_due);
        end
        settings_read = 1'b1;
    end

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic string drift_text(longint drift);
        return $sformatf("%s%0.3f ns", drift < 0 ? "-" : "+", real'(drift < 0 ? -drift : drift) / 1000.0);
    endfunction

    // SAMPLE WORDS
    // Sample n carries its own index, with every bit but bit 3 inverted on
    // odd laps of the FIFO, so that an entry's new word differs from its old
    // one in nearly every bit and a mixed read cannot pass for either.
    localparam logic [20:0] LAP_MASK = ~21'h8;

    function automatic logic [20:0] word_of(int n);
        logic [20:0] index;
        index = n[20:0];
        return index ^ (index[3] ? LAP_MASK : 21'h0);
    endfunction

    function automatic int index_of(logic [20:0] word);
        return int'(word ^ (word[3] ? LAP_MASK : 21'h0));
    endfunction

    // CLK AND RESET
    initial begin
        #(QUIET_PS / 1000.0);
        forever begin
            clk = 1'b1;
            #4.167;
            clk = 1'b0;
            #4.166;
        end
    end

    // rst_n rises half a clk period into a cycle that holds no adc_clk rise,
    // at least 4 ns from every clock edge, so that no synchronizer meets it.
    initial begin
        #((QUIET_PS + (2 * RESET_CYCLES + 1) * PERIOD_PS + PERIOD_PS / 2) / 1000.0);
        rst_n = 1'b1;
    end

    // ADC RETURN CLOCK AND BUS
    // Rise n comes at the start phase plus n periods plus the drift. Each
    // rise writes the word on the pins, and the bus takes the next word
    // BUS_VALID_PS after it, at the end of the input budget.
    longint drift_ps = 0;
    int     written = 0;
    bit     drifting = 1'b0;
    bit     drift_done = 1'b0;

    initial begin
        longint rise_ps;
        {adc_sel, adc_head, adc_fringe} = word_of(0);
        wait (settings_read);
        rise_ps = QUIET_PS + phase_ps;
        forever begin
            #((rise_ps - now_ps()) / 1000.0);
            adc_clk = 1'b1;
            written++;
            fork
                begin
                    int next;
                    next = written;
                    #(BUS_VALID_PS / 1000.0);
                    {adc_sel, adc_head, adc_fringe} = word_of(next);
                    if (next == unknown_sample) adc_head = 8'bx;
                end
            join_none
            #(PERIOD_PS / 1000.0);
            adc_clk = 1'b0;
            if (drifting && !drift_done) begin
                drift_ps += (drift_end_ps < 0) ? -step_ps : step_ps;
                if ((drift_end_ps >= 0) ? drift_ps >= drift_end_ps : drift_ps <= drift_end_ps) begin
                    drift_done = 1'b1;
                end
            end
            rise_ps = QUIET_PS + phase_ps + longint'(written) * ADC_PERIOD_PS + drift_ps;
        end
    end

    // READ CHECK
    // The read register and the flags are read at every rising clk edge at
    // the pin, ahead of the clock tree, so they show the previous edge's load.
    int  delivered = 0;
    int  last_index = -1;
    bit  in_order = 1'b0;
    bit  armed = 1'b0;
    int  idle = 0;
    int  underflows = 0;
    int  overflows = 0;
    int  since_flag = 0;
    longint first_flag_drift = 0;
    string first_flag = "";

    task automatic fail(input string where, input string message);
        $display("drift: FAIL at %s, drift %s, %0d samples delivered: %s", where, drift_text(drift_ps), delivered,
            message);
        $fatal(1, "drift: the run failed at %s", where);
    endtask

    task automatic check_known();
        if ($isunknown(sample_valid_q)) fail("the read register", "sample_valid is x");
        if ($isunknown({sample_sel_q, sample_head_q, sample_fringe_q})) begin
            fail("the read register", $sformatf("sample_sel %b sample_head %b sample_fringe %b", sample_sel_q,
                sample_head_q, sample_fringe_q));
        end
        if ($isunknown({fifo_running_q, fifo_underflow_q, fifo_overflow_q})) begin
            fail("the flags", $sformatf("fifo_running %b fifo_underflow %b fifo_overflow %b", fifo_running_q,
                fifo_underflow_q, fifo_overflow_q));
        end
    endtask

    task automatic check_flags();
        if (!(fifo_underflow_q || fifo_overflow_q)) return;
        if (!drifting) fail("the flags", "a flag before the drift");
        if (fifo_underflow_q && fifo_overflow_q) fail("the flags", "underflow and overflow together");
        if (underflows + overflows == 0) begin
            first_flag = fifo_underflow_q ? "underflow" : "overflow";
            first_flag_drift = drift_ps;
        end
        underflows += fifo_underflow_q;
        overflows += fifo_overflow_q;
        $display("drift: %s at drift %s, after sample %0d", fifo_underflow_q ? "underflow" : "overflow",
            drift_text(drift_ps), last_index);
        if ((fifo_underflow_q ? "underflow" : "overflow") != flag_due) begin
            fail("the flags", $sformatf("an unexpected %s", fifo_underflow_q ? "underflow" : "overflow"));
        end
        in_order = 1'b0;
        since_flag = 0;
    endtask

    // The flops of the read register that differ from the word due, and
    // whether they hold the previous word of the same entry.
    function automatic string misread(logic [20:0] word, logic [20:0] expected, logic [20:0] previous);
        logic [20:0] differ;
        string flops;
        differ = word ^ expected;
        flops = "";
        for (int bit_index = 20; bit_index >= 0; bit_index--) begin
            if (differ[bit_index]) begin
                flops = {flops, flops == "" ? "" : " ", bit_index == 20 ? "sample_sel" : bit_index >= 12 ?
                    $sformatf("sample_head[%0d]", bit_index - 12) : $sformatf("sample_fringe[%0d]", bit_index)};
            end
        end
        if (word == previous) return {"the previous word of its entry (", flops, ")"};
        if (((word ^ previous) & differ) == 21'd0) return {"a mix with the previous word of its entry on ", flops};
        return {"neither it nor the previous word of its entry (", flops, ")"};
    endfunction

    task automatic check_sample();
        logic [20:0] word;
        logic [20:0] expected;
        int index;
        word = {sample_sel_q, sample_head_q ^ 8'h80, sample_fringe_q ^ 12'h800};
        index = index_of(word);
        if (in_order) begin
            expected = word_of(last_index + 1) ^ ((delivered == corrupt_sample) ? 21'h1 : 21'h0);
            if (word !== expected) begin
                fail("the read register", $sformatf("sample %0d due (0x%06h), 0x%06h delivered, %s", last_index + 1,
                    expected, word, misread(word, expected, word_of(last_index + 1 - 8))));
            end
        end else if (index <= last_index || index >= written || index < written - RECENT_SAMPLES) begin
            fail("the read register", $sformatf("0x%06h delivered after a start, not a recent sample after %0d of %0d",
                word, last_index, written));
        end
        last_index = index;
        in_order = 1'b1;
        delivered++;
        since_flag++;
    endtask

    always @(posedge clk) begin
        if (armed) begin
            check_known();
            check_flags();
            idle = sample_valid_q ? 0 : idle + 1;
            if (idle > IDLE_CYCLES) fail("the read side", $sformatf("no sample for %0d clk cycles", idle));
            if (sample_valid_q) check_sample();
        end
    end

    // RUN
    initial begin
        wait (rst_n === 1'b1);
        repeat (4) @(posedge clk);
        armed = 1'b1;
        wait (delivered >= SETTLE_SAMPLES);
        $display("drift: read side running at start phase %0.3f ns, drift to %s in %0d ps steps", real'(phase_ps) /
            1000.0, drift_text(drift_end_ps), step_ps);
        drifting = 1'b1;
        wait (drift_done);
        repeat (4 * RESTART_SAMPLES) @(posedge clk);
        if (underflows + overflows == 0) fail("the flags", $sformatf("no %s by drift %s", flag_due, drift_text(drift_ps)));
        if (since_flag < RESTART_SAMPLES) fail("the read side", $sformatf("%0d samples after the last flag", since_flag));
        $display("drift: PASS, %0d samples delivered in order, first %s at drift %s, %0d underflows and %0d overflows",
            delivered, first_flag, drift_text(first_flag_drift), underflows, overflows);
        $finish;
    end

endmodule
