// Core of the servo track writer controller below the pad ring.
module stw_core #(
    parameter HEADS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_clk,
    input  wire        spi_sclk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [2:0]  scan_in,
    input  wire        bist_en,
    input  wire        adc_sel,
    input  wire [7:0]  adc_head,
    input  wire [11:0] adc_fringe,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         adc_enc_clk,
    output wire [15:0] head_data,
    output wire [7:0]  head_gate,
    output wire        head_clk,
    output wire [2:0]  head_phase,
    output wire        dac_sclk,
    output wire        dac_sync_n,
    output wire        dac_din,
    output wire        spi_miso,
    output wire        host_irq,
    output wire        bist_done,
    output wire        bist_fail,
    output wire [2:0]  scan_out
);

    // Scan chains are stitched after placement, so the ports are tied here.
    assign scan_out = 3'b000;

    // RESETS
    wire clk_rst_n;
    wire adc_ptr_rst_n;
    wire adc_rst_n;
    wire dp_rst_n;
    wire spi_clear_n;
    wire spi_restart_n;
    wire bist_active;
    wire bist_pending;
    wire dp_reset;
    wire adc_reset;

    reset_control u_reset (
        .clk           (clk),
        .adc_clk       (adc_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .adc_reset     (adc_reset),
        .dp_reset      (dp_reset),
        .spi_cs_n      (spi_cs_n),
        .bist_active   (bist_active),
        .bist_pending  (bist_pending),
        .clk_rst_n     (clk_rst_n),
        .adc_ptr_rst_n (adc_ptr_rst_n),
        .adc_rst_n     (adc_rst_n),
        .dp_rst_n      (dp_rst_n),
        .spi_clear_n   (spi_clear_n),
        .spi_restart_n (spi_restart_n)
    );

    // ADC ENCODE CLOCK
    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n)
            adc_enc_clk <= 1'b0;
        else
            adc_enc_clk <= ~adc_enc_clk;
    end

    // SPI SLAVE
    wire        ready;
    wire [31:0] read_buffer;
    wire [47:0] request_word;
    wire        request_toggle;

    spi_slave u_spi (
        .spi_sclk       (spi_sclk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .spi_clear_n    (spi_clear_n),
        .spi_restart_n  (spi_restart_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .ready          (ready),
        .read_buffer    (read_buffer),
        .received_word  (request_word),
        .request_toggle (request_toggle)
    );

    // REGISTER FILE
    wire                tb_loop;
    wire                act_loop;
    wire                swap_request;
    wire                adc_restart;
    wire [31:0]         tb_nominal;
    wire [4:0]          tb_kp_shift;
    wire [4:0]          tb_ki_shift;
    wire [2:0]          tb_divider_exponent;
    wire [23:0]         tb_rev_bits;
    wire [31:0]         tb_slot_inc;
    wire [HEADS-1:0]    head_enable;
    wire [15:0]         track_id;
    wire [23:0]         wedge_period;
    wire [9:0]          wedge_count;
    wire [HEADS*24-1:0] head_offset;
    wire [11:0]         sine_offset;
    wire [11:0]         cosine_offset;
    wire [15:0]         sine_gain;
    wire [15:0]         cosine_gain;
    wire [31:0]         target;
    wire [15:0]         act_kp;
    wire [15:0]         act_ki;
    wire [15:0]         act_kd;
    wire [4:0]          act_shift;

    wire [31:0]         tb_increment;
    wire [23:0]         tb_bit_count;
    wire [31:0]         tb_integrator;
    wire [31:0]         position;
    wire [15:0]         dac_code;
    wire                active_bank;
    wire                swap_pending;
    wire                swap_taken;
    wire                clamped;
    wire                lock_lost;
    wire                fifo_underflow;
    wire                fifo_overflow;
    wire                fifo_running;
    wire                fifo_early;
    wire [2:0]          fifo_fill;
    wire                bist_result_done;
    wire [9:0]          bist_fail_flags;

    wire [HEADS-1:0]    template_enable;
    wire                template_write;
    wire [8:0]          template_addr;
    wire [31:0]         template_data;
    wire [HEADS*32-1:0] template_read_data;
    wire                table_enable;
    wire                table_write;
    wire [9:0]          table_addr;
    wire [31:0]         table_data;
    wire [31:0]         table_read_data;

    register_file #(
        .HEADS (HEADS)
    ) u_registers (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_en             (scan_en),
        .request_word        (request_word),
        .request_toggle      (request_toggle),
        .ready               (ready),
        .read_buffer         (read_buffer),
        .dp_reset            (dp_reset),
        .adc_reset           (adc_reset),
        .tb_loop             (tb_loop),
        .act_loop            (act_loop),
        .swap_request        (swap_request),
        .adc_restart         (adc_restart),
        .tb_nominal          (tb_nominal),
        .tb_kp_shift         (tb_kp_shift),
        .tb_ki_shift         (tb_ki_shift),
        .tb_divider_exponent (tb_divider_exponent),
        .tb_rev_bits         (tb_rev_bits),
        .tb_slot_inc         (tb_slot_inc),
        .head_enable         (head_enable),
        .track_id            (track_id),
        .wedge_period        (wedge_period),
        .wedge_count         (wedge_count),
        .head_offset         (head_offset),
        .sine_offset         (sine_offset),
        .cosine_offset       (cosine_offset),
        .sine_gain           (sine_gain),
        .cosine_gain         (cosine_gain),
        .target              (target),
        .act_kp              (act_kp),
        .act_ki              (act_ki),
        .act_kd              (act_kd),
        .act_shift           (act_shift),
        .tb_increment        (tb_increment),
        .tb_bit_count        (tb_bit_count),
        .tb_integrator       (tb_integrator),
        .position            (position),
        .dac_code            (dac_code),
        .active_bank         (active_bank),
        .swap_pending        (swap_pending),
        .swap_taken          (swap_taken),
        .clamped             (clamped),
        .lock_lost           (lock_lost),
        .fifo_underflow      (fifo_underflow),
        .fifo_overflow       (fifo_overflow),
        .fifo_running        (fifo_running),
        .fifo_early          (fifo_early),
        .fifo_fill           (fifo_fill),
        .bist_active         (bist_active),
        .bist_pending        (bist_pending),
        .bist_done           (bist_result_done),
        .bist_fail_flags     (bist_fail_flags),
        .template_enable     (template_enable),
        .template_write      (template_write),
        .template_addr       (template_addr),
        .template_data       (template_data),
        .template_read_data  (template_read_data),
        .table_enable        (table_enable),
        .table_write         (table_write),
        .table_addr          (table_addr),
        .table_data          (table_data),
        .table_read_data     (table_read_data),
        .host_irq            (host_irq)
    );

    // ADC CAPTURE
    wire        sample_valid;
    wire        sample_sel;
    wire [7:0]  sample_head;
    wire [11:0] sample_fringe;

    adc_capture u_adc (
        .adc_clk        (adc_clk),
        .adc_ptr_rst_n  (adc_ptr_rst_n),
        .adc_rst_n      (adc_rst_n),
        .adc_sel        (adc_sel),
        .adc_head       (adc_head),
        .adc_fringe     (adc_fringe),
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .sample_valid   (sample_valid),
        .sample_sel     (sample_sel),
        .sample_head    (sample_head),
        .sample_fringe  (sample_fringe),
        .restart        (adc_restart),
        .fifo_running   (fifo_running),
        .fifo_underflow (fifo_underflow),
        .fifo_overflow  (fifo_overflow),
        .fifo_early     (fifo_early),
        .fifo_fill      (fifo_fill)
    );

    // DEMODULATOR
    wire position_valid;

    demodulator u_demodulator (
        .clk            (clk),
        .rst_n          (dp_rst_n),
        .scan_enable    (scan_en),
        .sample_valid   (sample_valid),
        .sample_sel     (sample_sel),
        .sample_fringe  (sample_fringe),
        .sine_offset    (sine_offset),
        .cosine_offset  (cosine_offset),
        .sine_gain      (sine_gain),
        .cosine_gain    (cosine_gain),
        .position       (position),
        .position_valid (position_valid)
    );

    // TIMEBASE
    wire       strobe;
    wire       rev_start;
    wire [2:0] phase_code;
    wire [8:0] slot;
    wire [15:0] slot_fraction;

    timebase u_timebase (
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .sample_valid     (sample_valid),
        .sample_head      (sample_head),
        .nominal          (tb_nominal),
        .kp_shift         (tb_kp_shift),
        .ki_shift         (tb_ki_shift),
        .divider_exponent (tb_divider_exponent),
        .rev_bits         (tb_rev_bits),
        .slot_increment   (tb_slot_inc),
        .loop_enable      (tb_loop),
        .strobe           (strobe),
        .rev_start        (rev_start),
        .phase_code       (phase_code),
        .slot             (slot),
        .slot_fraction    (slot_fraction),
        .increment        (tb_increment),
        .bit_count        (tb_bit_count),
        .integrator       (tb_integrator),
        .clamped          (clamped),
        .lock_lost        (lock_lost)
    );

    // ACTUATOR LOOP
    wire        table_request;
    wire [8:0]  table_slot;
    wire [63:0] table_word;
    wire        code_valid;

    actuator_loop u_actuator (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .scan_enable   (scan_en),
        .loop_enable   (act_loop),
        .target        (target),
        .kp            (act_kp),
        .ki            (act_ki),
        .kd            (act_kd),
        .out_shift     (act_shift),
        .position      (position),
        .slot          (slot),
        .slot_fraction (slot_fraction),
        .table_request (table_request),
        .table_slot    (table_slot),
        .table_word    (table_word),
        .dac_code      (dac_code),
        .code_valid    (code_valid)
    );

    // MEMORY BIST
    wire        mem_enable;
    wire        mem_write;
    wire [8:0]  mem_addr;
    wire        mem_data;
    wire [63:0] bank_read_data0;
    wire [63:0] bank_read_data1;
    wire [HEADS*32-1:0] template_macro_data;

    memory_bist #(
        .HEADS (HEADS)
    ) u_bist (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .scan_en            (scan_en),
        .bist_active        (bist_active),
        .mem_enable         (mem_enable),
        .mem_write          (mem_write),
        .mem_addr           (mem_addr),
        .mem_data           (mem_data),
        .template_read_data (template_macro_data),
        .bank_read_data     ({bank_read_data1, bank_read_data0}),
        .result_done        (bist_result_done),
        .result_fail_flags  (bist_fail_flags),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail)
    );

    // CORRECTION BANKS
    correction_banks u_banks (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
        .dp_in_reset      (~dp_rst_n),
        .swap_request     (swap_request),
        .rev_start        (rev_start),
        .active_bank      (active_bank),
        .swap_pending     (swap_pending),
        .swap_taken       (swap_taken),
        .table_request    (table_request),
        .table_slot       (table_slot),
        .table_word       (table_word),
        .load_enable      (table_enable),
        .load_write       (table_write),
        .load_addr        (table_addr),
        .load_data        (table_data),
        .load_read_data   (table_read_data),
        .bist_en          (bist_active),
        .bist_enable      (mem_enable),
        .bist_write       (mem_write),
        .bist_addr        (mem_addr),
        .bist_write_data  ({64{mem_data}}),
        .macro_read_data0 (bank_read_data0),
        .macro_read_data1 (bank_read_data1)
    );

    // DAC SERIALIZER
    wire dp_request = dp_reset | bist_active;

    dac_serializer u_dac (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .scan_en       (scan_en),
        .reset_request (dp_request),
        .code          (dac_code),
        .code_valid    (code_valid),
        .dac_sclk      (dac_sclk),
        .dac_sync_n    (dac_sync_n),
        .dac_din       (dac_din)
    );

    // HEAD CHANNELS
    // The timebase output register is the distribution register, so every
    // head takes strobe and revolution start with no register in between.
    wire [HEADS-1:0] head_level;
    wire [HEADS-1:0] head_window;

    genvar h;
    generate
        for (h = 0; h < HEADS; h = h + 1) begin : g_head
            head_channel u_head (
                .clk             (clk),
                .rst_n           (dp_rst_n),
                .memory_rst_n    (clk_rst_n),
                .scan_en         (scan_en),
                .strobe          (strobe),
                .rev_start       (rev_start),
                .enable          (head_enable[h]),
                .track_id        (track_id),
                .wedge_period    (wedge_period),
                .wedge_count     (wedge_count),
                .head_offset     (head_offset[h*24 +: 24]),
                .load_enable     (template_enable[h]),
                .load_write      (template_write),
                .load_addr       (template_addr),
                .load_data       (template_data),
                .load_read_data  (template_read_data[h*32 +: 32]),
                .bist_en         (bist_active),
                .bist_enable     (mem_enable),
                .bist_write      (mem_write),
                .bist_addr       (mem_addr),
                .bist_write_data ({32{mem_data}}),
                .macro_read_data (template_macro_data[h*32 +: 32]),
                .level           (head_level[h]),
                .gate            (head_window[h])
            );
        end
    endgenerate

    // HEAD OUTPUT
    // Strobe and phase code take one register here to stay aligned with the
    // level and gate registers of the heads.
    reg       head_strobe;
    reg [2:0] head_code;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            head_strobe <= 1'b0;
            head_code <= 3'd0;
        end else begin
            head_strobe <= strobe;
            head_code <= phase_code;
        end
    end

    head_output #(
        .HEADS (HEADS)
    ) u_head_output (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .scan_en    (scan_en),
        .level      (head_level),
        .gate       (head_window),
        .strobe     (head_strobe),
        .phase_code (head_code),
        .head_clk   (head_clk),
        .head_data  (head_data),
        .head_gate  (head_gate),
        .head_phase (head_phase)
    );

endmodule
