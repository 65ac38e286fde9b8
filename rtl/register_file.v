// Host registers with the template and correction-table load path.
module register_file #(
    parameter HEADS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // SPI REQUEST
    input  wire [47:0]          request_word,
    input  wire                 request_toggle,
    output reg                  ready,
    output reg  [31:0]          read_buffer,

    // CONTROL AND COMMAND
    output wire                 dp_reset,
    output wire                 adc_reset,
    output wire                 tb_loop,
    output wire                 act_loop,
    output reg                  swap_request,
    output reg                  adc_restart,

    // TIMEBASE SETTINGS
    output reg  [31:0]          tb_nominal,
    output reg  [4:0]           tb_kp_shift,
    output reg  [4:0]           tb_ki_shift,
    output reg  [2:0]           tb_divider_exponent,
    output reg  [23:0]          tb_rev_bits,
    output reg  [31:0]          tb_slot_inc,

    // HEAD SETTINGS
    output reg  [HEADS-1:0]     head_enable,
    output reg  [15:0]          track_id,
    output reg  [23:0]          wedge_period,
    output reg  [9:0]           wedge_count,
    output wire [HEADS*24-1:0]  head_offset,

    // DEMODULATOR AND ACTUATOR SETTINGS
    output reg  [11:0]          sine_offset,
    output reg  [11:0]          cosine_offset,
    output reg  [15:0]          sine_gain,
    output reg  [15:0]          cosine_gain,
    output reg  [31:0]          target,
    output reg  [15:0]          act_kp,
    output reg  [15:0]          act_ki,
    output reg  [15:0]          act_kd,
    output reg  [4:0]           act_shift,

    // CORE STATE
    input  wire [31:0]          tb_increment,
    input  wire [23:0]          tb_bit_count,
    input  wire [31:0]          tb_integrator,
    input  wire [31:0]          position,
    input  wire [15:0]          dac_code,
    input  wire                 active_bank,
    input  wire                 swap_pending,
    input  wire                 swap_taken,
    input  wire                 clamped,
    input  wire                 lock_lost,
    input  wire                 fifo_underflow,
    input  wire                 fifo_overflow,
    input  wire                 fifo_running,
    input  wire                 fifo_early,
    input  wire [2:0]           fifo_fill,
    input  wire                 bist_active,
    input  wire                 bist_pending,
    input  wire                 bist_done,
    input  wire [9:0]           bist_fail_flags,

    // TEMPLATE LOAD PORT
    output reg  [HEADS-1:0]     template_enable,
    output reg                  template_write,
    output reg  [8:0]           template_addr,
    output reg  [31:0]          template_data,
    input  wire [HEADS*32-1:0]  template_read_data,

    // CORRECTION LOAD PORT
    output reg                  table_enable,
    output reg                  table_write,
    output reg  [9:0]           table_addr,
    output reg  [31:0]          table_data,
    input  wire [31:0]          table_read_data,

    output reg                  host_irq
);

    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_CONTROL       = 8'h01;
    localparam [7:0] ADDR_COMMAND       = 8'h02;
    localparam [7:0] ADDR_STATUS        = 8'h03;
    localparam [7:0] ADDR_IRQ_ENABLE    = 8'h04;
    localparam [7:0] ADDR_IRQ_STATUS    = 8'h05;
    localparam [7:0] ADDR_BIST_RESULT   = 8'h06;
    localparam [7:0] ADDR_TB_NOMINAL    = 8'h10;
    localparam [7:0] ADDR_TB_GAINS      = 8'h11;
    localparam [7:0] ADDR_TB_REV_BITS   = 8'h12;
    localparam [7:0] ADDR_TB_SLOT_INC   = 8'h13;
    localparam [7:0] ADDR_TB_INCREMENT  = 8'h14;
    localparam [7:0] ADDR_TB_BIT_COUNT  = 8'h15;
    localparam [7:0] ADDR_TB_INTEGRATOR = 8'h16;
    localparam [7:0] ADDR_HEAD_ENABLE   = 8'h20;
    localparam [7:0] ADDR_TRACK_ID      = 8'h21;
    localparam [7:0] ADDR_WEDGE_PERIOD  = 8'h22;
    localparam [7:0] ADDR_WEDGE_COUNT   = 8'h23;
    localparam [7:0] ADDR_DEMOD_OFFSET  = 8'h30;
    localparam [7:0] ADDR_DEMOD_GAIN    = 8'h31;
    localparam [7:0] ADDR_POSITION      = 8'h32;
    localparam [7:0] ADDR_TARGET        = 8'h33;
    localparam [7:0] ADDR_ACT_KP        = 8'h34;
    localparam [7:0] ADDR_ACT_KI        = 8'h35;
    localparam [7:0] ADDR_ACT_KD        = 8'h36;
    localparam [7:0] ADDR_ACT_SHIFT     = 8'h37;
    localparam [7:0] ADDR_DAC_CODE      = 8'h38;

    localparam [31:0] CHIP_ID = 32'h5354_0200 + HEADS;
    localparam [3:0]  HEAD_COUNT = HEADS[3:0];

    // READY LEVEL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= 1'b1;
    end

    // REQUEST TOGGLE SYNCHRONIZER
    wire toggle_seen;
    reg  toggle_last;

    sync_2ff u_toggle_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (request_toggle),
        .q       (toggle_seen),
        .q_early ()
    );

    wire new_request = toggle_seen ^ toggle_last;

    // REQUEST CAPTURE
    // The received word is stable for a whole frame after its toggle flips.
    reg         request_valid;
    reg         request_write;
    reg  [14:0] request_addr;
    reg  [31:0] request_data;
    wire        request_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_last <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            toggle_last <= toggle_seen;
            request_valid <= new_request;
        end
    end

    clock_gate u_request_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (new_request),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write <= 1'b0;
            request_addr <= 15'd0;
            request_data <= 32'd0;
        end else begin
            request_write <= request_word[47];
            request_addr <= request_word[46:32];
            request_data <= request_word[31:0];
        end
    end

    // ADDRESS DECODE
    wire [7:0]      enable_all;
    wire [8*24-1:0] offset_all;
    wire [8*32-1:0] template_all;

    wire [7:0] register_index = request_addr[7:0];
    wire [2:0] template_head = request_addr[11:9];
    wire       in_registers = (request_addr[14:8] == 7'd0);
    wire       in_table = (request_addr[14:10] == 5'b10000);
    wire       in_templates = (request_addr[14:12] == 3'b110) && ({1'b0, template_head} < HEAD_COUNT);
    wire       memory_busy = bist_active | bist_pending;
    wire       template_busy = enable_all[template_head] | memory_busy;
    wire       table_busy = swap_pending | memory_busy;

    wire       register_access = request_valid & in_registers;
    wire       register_write = register_access & request_write;
    wire       template_access = request_valid & in_templates;
    wire       table_access = request_valid & in_table;
    wire       template_granted = template_access & ~template_busy;
    wire       table_granted = table_access & ~table_busy;
    wire       access_refused = (template_access & template_busy) | (table_access & table_busy);

    // RW REGISTERS
    // Every setting is clocked only when the host writes its address.
    localparam [63:0] SETTING_ADDRESSES = 64'h00FB_FF0F_000F_0012;

    reg  [3:0]  control;
    reg  [3:0]  irq_enable;
    wire [63:0] setting_clk;

    assign dp_reset = control[0];
    assign adc_reset = control[1];
    assign tb_loop = control[2];
    assign act_loop = control[3];

    genvar a;
    generate
        for (a = 0; a < 64; a = a + 1) begin : g_setting
            if (SETTING_ADDRESSES[a]) begin : g_gated
                clock_gate u_gate (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .enable      (register_write && register_index == a),
                    .test_enable (scan_en),
                    .gated_clk   (setting_clk[a])
                );
            end else begin : g_none
                assign setting_clk[a] = 1'b0;
            end
        end
    endgenerate

    always @(posedge setting_clk[ADDR_CONTROL] or negedge rst_n) begin
        if (!rst_n)
            control <= 4'b0001;
        else
            control <= request_data[3:0];
    end

    always @(posedge setting_clk[ADDR_IRQ_ENABLE] or negedge rst_n) begin
        if (!rst_n)
            irq_enable <= 4'd0;
        else
            irq_enable <= request_data[3:0];
    end

    always @(posedge setting_clk[ADDR_TB_NOMINAL] or negedge rst_n) begin
        if (!rst_n)
            tb_nominal <= 32'h4000_0000;
        else
            tb_nominal <= request_data;
    end

    always @(posedge setting_clk[ADDR_TB_GAINS] or negedge rst_n) begin
        if (!rst_n) begin
            tb_kp_shift <= 5'd0;
            tb_ki_shift <= 5'd0;
            tb_divider_exponent <= 3'd0;
        end else begin
            tb_kp_shift <= request_data[4:0];
            tb_ki_shift <= request_data[12:8];
            tb_divider_exponent <= request_data[18:16];
        end
    end

    always @(posedge setting_clk[ADDR_TB_REV_BITS] or negedge rst_n) begin
        if (!rst_n)
            tb_rev_bits <= 24'h07_A120;
        else
            tb_rev_bits <= request_data[23:0];
    end

    always @(posedge setting_clk[ADDR_TB_SLOT_INC] or negedge rst_n) begin
        if (!rst_n)
            tb_slot_inc <= 32'd0;
        else
            tb_slot_inc <= request_data;
    end

    always @(posedge setting_clk[ADDR_HEAD_ENABLE] or negedge rst_n) begin
        if (!rst_n)
            head_enable <= {HEADS{1'b0}};
        else
            head_enable <= request_data[HEADS-1:0];
    end

    always @(posedge setting_clk[ADDR_TRACK_ID] or negedge rst_n) begin
        if (!rst_n)
            track_id <= 16'd0;
        else
            track_id <= request_data[15:0];
    end

    always @(posedge setting_clk[ADDR_WEDGE_PERIOD] or negedge rst_n) begin
        if (!rst_n)
            wedge_period <= 24'h00_1000;
        else
            wedge_period <= request_data[23:0];
    end

    always @(posedge setting_clk[ADDR_WEDGE_COUNT] or negedge rst_n) begin
        if (!rst_n)
            wedge_count <= 10'h080;
        else
            wedge_count <= request_data[9:0];
    end

    always @(posedge setting_clk[ADDR_DEMOD_OFFSET] or negedge rst_n) begin
        if (!rst_n) begin
            sine_offset <= 12'd0;
            cosine_offset <= 12'd0;
        end else begin
            sine_offset <= request_data[11:0];
            cosine_offset <= request_data[27:16];
        end
    end

    always @(posedge setting_clk[ADDR_DEMOD_GAIN] or negedge rst_n) begin
        if (!rst_n) begin
            sine_gain <= 16'h4000;
            cosine_gain <= 16'h4000;
        end else begin
            sine_gain <= request_data[15:0];
            cosine_gain <= request_data[31:16];
        end
    end

    always @(posedge setting_clk[ADDR_TARGET] or negedge rst_n) begin
        if (!rst_n)
            target <= 32'd0;
        else
            target <= request_data;
    end

    always @(posedge setting_clk[ADDR_ACT_KP] or negedge rst_n) begin
        if (!rst_n)
            act_kp <= 16'd0;
        else
            act_kp <= request_data[15:0];
    end

    always @(posedge setting_clk[ADDR_ACT_KI] or negedge rst_n) begin
        if (!rst_n)
            act_ki <= 16'd0;
        else
            act_ki <= request_data[15:0];
    end

    always @(posedge setting_clk[ADDR_ACT_KD] or negedge rst_n) begin
        if (!rst_n)
            act_kd <= 16'd0;
        else
            act_kd <= request_data[15:0];
    end

    always @(posedge setting_clk[ADDR_ACT_SHIFT] or negedge rst_n) begin
        if (!rst_n)
            act_shift <= 5'd0;
        else
            act_shift <= request_data[4:0];
    end

    // HEAD OFFSETS AND PER-HEAD VIEWS
    // The views are padded to eight heads, so that any head field of an
    // address selects a defined value.
    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_head
            if (h < HEADS) begin : g_present
                reg [23:0] offset;

                always @(posedge setting_clk[8'h28 + h] or negedge rst_n) begin
                    if (!rst_n)
                        offset <= 24'd0;
                    else
                        offset <= request_data[23:0];
                end

                assign head_offset[h*24 +: 24] = offset;
                assign enable_all[h] = head_enable[h];
                assign offset_all[h*24 +: 24] = offset;
                assign template_all[h*32 +: 32] = template_read_data[h*32 +: 32];
            end else begin : g_absent
                assign enable_all[h] = 1'b0;
                assign offset_all[h*24 +: 24] = 24'd0;
                assign template_all[h*32 +: 32] = 32'd0;
            end
        end
    endgenerate

    // COMMANDS
    wire command_write = register_write && (register_index == ADDR_COMMAND);
    wire status_clear = command_write & request_data[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_request <= 1'b0;
            adc_restart <= 1'b0;
        end else begin
            swap_request <= command_write & request_data[0];
            adc_restart <= command_write & request_data[2];
        end
    end

    // STICKY STATUS
    // A set in the same cycle as the host's clear wins, so no event is lost.
    reg sticky_lock_lost;
    reg sticky_underflow;
    reg sticky_overflow;
    reg sticky_access_error;
    reg sticky_early;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_lock_lost <= 1'b0;
            sticky_underflow <= 1'b0;
            sticky_overflow <= 1'b0;
            sticky_access_error <= 1'b0;
            sticky_early <= 1'b0;
        end else begin
            sticky_lock_lost <= (sticky_lock_lost & ~status_clear) | lock_lost;
            sticky_underflow <= (sticky_underflow & ~status_clear) | fifo_underflow;
            sticky_overflow <= (sticky_overflow & ~status_clear) | fifo_overflow;
            sticky_access_error <= (sticky_access_error & ~status_clear) | access_refused;
            sticky_early <= (sticky_early & ~status_clear) | fifo_early;
        end
    end

    // INTERRUPTS
    reg  [3:0] irq_status;
    reg        bist_done_last;
    wire       irq_clear_write = register_write && (register_index == ADDR_IRQ_STATUS);
    wire [3:0] irq_clear = irq_clear_write ? request_data[3:0] : 4'd0;
    wire [3:0] irq_set = {fifo_underflow | fifo_overflow, bist_done & ~bist_done_last, lock_lost, swap_taken};

    wire       irq_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done_last <= 1'b0;
            host_irq <= 1'b0;
        end else begin
            bist_done_last <= bist_done;
            host_irq <= |(irq_status & irq_enable);
        end
    end

    clock_gate u_irq_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (irq_clear_write | (|irq_set)),
        .test_enable (scan_en),
        .gated_clk   (irq_clk)
    );

    always @(posedge irq_clk or negedge rst_n) begin
        if (!rst_n)
            irq_status <= 4'd0;
        else
            irq_status <= (irq_status & ~irq_clear) | irq_set;
    end

    // REGISTER READ
    wire        bist_fail = bist_done & (|bist_fail_flags);
    wire [31:0] status = {18'd0, fifo_fill, sticky_early, bist_fail, bist_done, fifo_running, sticky_access_error,
                          sticky_overflow, sticky_underflow, clamped, sticky_lock_lost,
                          swap_pending, active_bank};
    wire        offset_selected = (register_index[7:3] == 5'b00101);
    wire [23:0] offset_value = offset_all[register_index[2:0] * 24 +: 24];
    wire [31:0] offset_word = offset_selected ? {8'd0, offset_value} : 32'd0;
    reg  [31:0] register_value;

    always @(*) begin
        case (register_index)
            ADDR_ID:            register_value = CHIP_ID;
            ADDR_CONTROL:       register_value = {28'd0, control};
            ADDR_STATUS:        register_value = status;
            ADDR_IRQ_ENABLE:    register_value = {28'd0, irq_enable};
            ADDR_IRQ_STATUS:    register_value = {28'd0, irq_status};
            ADDR_BIST_RESULT:   register_value = {15'd0, bist_done, 6'd0, bist_fail_flags};
            ADDR_TB_NOMINAL:    register_value = tb_nominal;
            ADDR_TB_GAINS:      register_value = {13'd0, tb_divider_exponent, 3'd0, tb_ki_shift, 3'd0, tb_kp_shift};
            ADDR_TB_REV_BITS:   register_value = {8'd0, tb_rev_bits};
            ADDR_TB_SLOT_INC:   register_value = tb_slot_inc;
            ADDR_TB_INCREMENT:  register_value = tb_increment;
            ADDR_TB_BIT_COUNT:  register_value = {8'd0, tb_bit_count};
            ADDR_TB_INTEGRATOR: register_value = tb_integrator;
            ADDR_HEAD_ENABLE:   register_value = {24'd0, enable_all};
            ADDR_TRACK_ID:      register_value = {16'd0, track_id};
            ADDR_WEDGE_PERIOD:  register_value = {8'd0, wedge_period};
            ADDR_WEDGE_COUNT:   register_value = {22'd0, wedge_count};
            ADDR_DEMOD_OFFSET:  register_value = {4'd0, cosine_offset, 4'd0, sine_offset};
            ADDR_DEMOD_GAIN:    register_value = {cosine_gain, sine_gain};
            ADDR_POSITION:      register_value = position;
            ADDR_TARGET:        register_value = target;
            ADDR_ACT_KP:        register_value = {16'd0, act_kp};
            ADDR_ACT_KI:        register_value = {16'd0, act_ki};
            ADDR_ACT_KD:        register_value = {16'd0, act_kd};
            ADDR_ACT_SHIFT:     register_value = {27'd0, act_shift};
            ADDR_DAC_CODE:      register_value = {16'd0, dac_code};
            default:            register_value = offset_word;
        endcase
    end

    // LOAD PORTS
    wire template_port_clk;
    wire table_port_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_enable <= {HEADS{1'b0}};
            table_enable <= 1'b0;
        end else begin
            template_enable <= template_granted ? ({{(HEADS - 1){1'b0}}, 1'b1} << template_head) : {HEADS{1'b0}};
            table_enable <= table_granted;
        end
    end

    clock_gate u_template_port_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (template_granted),
        .test_enable (scan_en),
        .gated_clk   (template_port_clk)
    );

    always @(posedge template_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            template_write <= 1'b0;
            template_addr <= 9'd0;
            template_data <= 32'd0;
        end else begin
            template_write <= request_write;
            template_addr <= request_addr[8:0];
            template_data <= request_data;
        end
    end

    clock_gate u_table_port_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (table_granted),
        .test_enable (scan_en),
        .gated_clk   (table_port_clk)
    );

    always @(posedge table_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            table_addr <= 10'd0;
            table_data <= 32'd0;
        end else begin
            table_write <= request_write;
            table_addr <= request_addr[9:0];
            table_data <= request_data;
        end
    end

    // READ RETURN
    // A template word arrives two edges after its port cycle and a table
    // word three, and each is taken into the read buffer one edge later.
    reg [2:0] template_return;
    reg [3:0] table_return;
    wire      read_request = request_valid & ~request_write;
    wire      direct_read = read_request & ~template_granted & ~table_granted;
    wire [31:0] direct_value = register_access ? register_value : 32'd0;
    wire [31:0] template_word = template_all[template_head * 32 +: 32];
    wire        read_buffer_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_return <= 3'd0;
            table_return <= 4'd0;
        end else begin
            template_return <= {template_return[1:0], read_request & template_granted};
            table_return <= {table_return[2:0], read_request & table_granted};
        end
    end

    clock_gate u_read_buffer_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (direct_read | template_return[2] | table_return[3]),
        .test_enable (scan_en),
        .gated_clk   (read_buffer_clk)
    );

    always @(posedge read_buffer_clk or negedge rst_n) begin
        if (!rst_n)
            read_buffer <= 32'd0;
        else if (direct_read)
            read_buffer <= direct_value;
        else if (template_return[2])
            read_buffer <= template_word;
        else
            read_buffer <= table_read_data;
    end

endmodule
