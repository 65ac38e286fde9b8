// Actuator PID loop with slot correction, one update per 120 cycles.
module actuator_loop (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    // SETTINGS
    input  wire        loop_enable,
    input  wire [31:0] target,
    input  wire [15:0] kp,
    input  wire [15:0] ki,
    input  wire [15:0] kd,
    input  wire [4:0]  out_shift,

    // POSITION AND SLOT
    input  wire [31:0] position,
    input  wire [8:0]  slot,
    input  wire [15:0] slot_fraction,

    // CORRECTION TABLE READ
    output reg         table_request,
    output reg  [8:0]  table_slot,
    input  wire [63:0] table_word,

    // DAC CODE
    output reg  [15:0] dac_code,
    output reg         code_valid
);

    // UPDATE SCHEDULE
    // Phase 0 is the first cycle after reset. Position, slot and fraction
    // are sampled at its end, and every later step sits at a fixed phase.
    localparam [6:0] PHASE_SAMPLE     = 7'd0;
    localparam [6:0] PHASE_TABLE      = 7'd3;
    localparam [6:0] PHASE_CORRECTION = 7'd6;
    localparam [6:0] PHASE_ERROR      = 7'd7;
    localparam [6:0] PHASE_STATE      = 7'd8;
    localparam [6:0] PHASE_INTEGRAL   = 7'd9;
    localparam [6:0] PHASE_DERIVATIVE = 7'd10;
    localparam [6:0] PHASE_FIRST_TERM = 7'd11;
    localparam [6:0] PHASE_LAST_TERM  = 7'd13;
    localparam [6:0] PHASE_SHIFT      = 7'd14;
    localparam [6:0] PHASE_CODE       = 7'd15;
    localparam [6:0] PHASE_LAST       = 7'd119;

    reg [6:0] phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 7'd0;
        else if (phase == PHASE_LAST)
            phase <= 7'd0;
        else
            phase <= phase + 7'd1;
    end

    // SAMPLE
    // Each register group below is clocked only at the phases that load it.
    reg        loop_active;
    reg [15:0] fraction;
    wire       sample_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            table_request <= 1'b0;
        else
            table_request <= (phase == PHASE_SAMPLE);
    end

    clock_gate u_sample_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase == PHASE_SAMPLE),
        .test_enable (scan_enable),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_slot    <= 9'd0;
            loop_active   <= 1'b0;
            fraction      <= 16'd0;
        end else begin
            table_slot    <= slot;
            loop_active   <= loop_enable;
            fraction      <= slot_fraction;
        end
    end

    // SHARED MULTIPLIER
    // Two 12-bit partial products, then their sum, so that each stage stays
    // below a 16x16 multiply.
    wire        multiplier_clk;
    wire        multiplier_enable;
    wire        operand_clk;
    reg  [23:0] operand_a;
    reg  [15:0] operand_b;
    reg  [28:0] partial_low;
    reg  [27:0] partial_high;
    reg  [39:0] product;
    reg  [23:0] error;
    reg  [23:0] integral;
    reg  [23:0] derivative;

    assign multiplier_enable = (phase >= PHASE_TABLE) && (phase <= PHASE_FIRST_TERM + 7'd1);

    clock_gate u_multiplier_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (multiplier_enable),
        .test_enable (scan_enable),
        .gated_clk   (multiplier_clk)
    );

    // The operands take a second gate inside the multiplier's window, and
    // its term keeps the window, so that both gates open together.
    clock_gate u_operand_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (multiplier_enable & (phase == PHASE_TABLE || phase == PHASE_STATE ||
                                           phase == PHASE_INTEGRAL || phase == PHASE_DERIVATIVE)),
        .test_enable (scan_enable),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 24'd0;
            operand_b <= 16'd0;
        end else begin
            case (phase)
                PHASE_TABLE: begin
                    operand_a <= {8'd0, fraction};
                    operand_b <= table_word[15:0];
                end
                PHASE_STATE: begin
                    operand_a <= error;
                    operand_b <= kp;
                end
                PHASE_INTEGRAL: begin
                    operand_a <= integral;
                    operand_b <= ki;
                end
                default: begin
                    operand_a <= derivative;
                    operand_b <= kd;
                end
            endcase
        end
    end

    always @(posedge multiplier_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low  <= 29'd0;
            partial_high <= 28'd0;
            product      <= 40'd0;
        end else begin
            partial_low  <= $signed({1'b0, operand_a[11:0]}) * $signed(operand_b);
            partial_high <= $signed(operand_a[23:12]) * $signed(operand_b);
            product      <= {partial_high, 12'd0} + {{11{partial_low[28]}}, partial_low};
        end
    end

    // CORRECTION AND ERROR
    // One 34-bit sum collects target - position, then the slot offset, then
    // the interpolated slope, which keeps the exact value of the error.
    reg  [33:0] error_sum;
    wire [33:0] sum_base;
    wire [33:0] sum_addend;
    wire [23:0] error_limited;

    assign sum_base   = (phase == PHASE_SAMPLE) ? {{2{target[31]}}, target} : error_sum;
    assign sum_addend = (phase == PHASE_SAMPLE) ? ~{{2{position[31]}}, position} :
                        (phase == PHASE_TABLE)  ? {{2{table_word[63]}}, table_word[63:32]} :
                                                  {{18{product[31]}}, product[31:16]};

    assign error_limited = (error_sum[33:23] == {11{error_sum[23]}}) ? error_sum[23:0] : {error_sum[33], {23{~error_sum[33]}}};

    wire error_sum_clk;
    wire error_clk;

    clock_gate u_error_sum_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase == PHASE_SAMPLE || phase == PHASE_TABLE || phase == PHASE_CORRECTION),
        .test_enable (scan_enable),
        .gated_clk   (error_sum_clk)
    );

    always @(posedge error_sum_clk or negedge rst_n) begin
        if (!rst_n)
            error_sum <= 34'd0;
        else
            error_sum <= sum_base + sum_addend + {33'd0, phase == PHASE_SAMPLE};
    end

    clock_gate u_error_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase == PHASE_ERROR),
        .test_enable (scan_enable),
        .gated_clk   (error_clk)
    );

    always @(posedge error_clk or negedge rst_n) begin
        if (!rst_n)
            error <= 24'd0;
        else
            error <= error_limited;
    end

    // LOOP STATE
    reg  [23:0] error_prev;
    wire [24:0] integral_sum;
    wire [24:0] error_change;
    wire [23:0] integral_limited;
    wire [23:0] change_limited;

    assign integral_sum     = {integral[23], integral} + {error[23], error};
    assign error_change     = {error[23], error} - {error_prev[23], error_prev};
    assign integral_limited = (integral_sum[24] == integral_sum[23]) ? integral_sum[23:0] : {integral_sum[24], {23{~integral_sum[24]}}};
    assign change_limited   = (error_change[24] == error_change[23]) ? error_change[23:0] : {error_change[24], {23{~error_change[24]}}};

    wire state_clk;

    clock_gate u_state_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase == PHASE_STATE),
        .test_enable (scan_enable),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            integral   <= 24'd0;
            derivative <= 24'd0;
            error_prev <= 24'd0;
        end else begin
            integral   <= loop_active ? integral_limited : 24'd0;
            derivative <= change_limited;
            error_prev <= loop_active ? error : 24'd0;
        end
    end

    // CONTROL SUM
    reg  [41:0] control_sum;
    wire [41:0] control_base;
    wire [15:0] code_limited;

    assign control_base = (phase == PHASE_FIRST_TERM) ? 42'd0 : control_sum;
    assign code_limited = (control_sum[41:15] == {27{control_sum[15]}}) ? control_sum[15:0] : {control_sum[41], {15{~control_sum[41]}}};

    wire control_clk;
    wire code_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            code_valid <= 1'b0;
        else
            code_valid <= (phase == PHASE_CODE);
    end

    clock_gate u_control_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase >= PHASE_FIRST_TERM && phase <= PHASE_SHIFT),
        .test_enable (scan_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n)
            control_sum <= 42'd0;
        else if (phase == PHASE_SHIFT)
            control_sum <= $signed(control_sum) >>> out_shift;
        else
            control_sum <= control_base + {{2{product[39]}}, product};
    end

    clock_gate u_code_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase == PHASE_CODE),
        .test_enable (scan_enable),
        .gated_clk   (code_clk)
    );

    always @(posedge code_clk or negedge rst_n) begin
        if (!rst_n)
            dac_code <= 16'h8000;
        else
            dac_code <= loop_active ? {~code_limited[15], code_limited[14:0]} : 16'h8000;
    end

endmodule
