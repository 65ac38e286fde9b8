// Pattern timebase locked to the clock head: mixer, PI loop, NCO and bit count.
module timebase (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire [7:0]  sample_head,
    input  wire [31:0] nominal,
    input  wire [4:0]  kp_shift,
    input  wire [4:0]  ki_shift,
    input  wire [2:0]  divider_exponent,
    input  wire [23:0] rev_bits,
    input  wire [31:0] slot_increment,
    input  wire        loop_enable,
    output reg         strobe,
    output reg         rev_start,
    output reg  [2:0]  phase_code,
    output wire [8:0]  slot,
    output wire [15:0] slot_fraction,
    output wire [31:0] increment,
    output wire [23:0] bit_count,
    output wire [31:0] integrator,
    output reg         clamped,
    output wire        lock_lost
);

    reg  [31:0] accumulator;
    reg  [31:0] inc;
    reg  [31:0] integ;
    reg  [23:0] count;
    reg  [31:0] slot_phase;

    // Quarter-wave sine, round(127 sin(2 pi p / 256)) for p from 0 to 64
    function [6:0] quarter_sine;
        input [6:0] index;
        case (index)
            7'd0: quarter_sine = 7'd0;
            7'd1: quarter_sine = 7'd3;
            7'd2: quarter_sine = 7'd6;
            7'd3: quarter_sine = 7'd9;
            7'd4: quarter_sine = 7'd12;
            7'd5: quarter_sine = 7'd16;
            7'd6: quarter_sine = 7'd19;
            7'd7: quarter_sine = 7'd22;
            7'd8: quarter_sine = 7'd25;
            7'd9: quarter_sine = 7'd28;
            7'd10: quarter_sine = 7'd31;
            7'd11: quarter_sine = 7'd34;
            7'd12: quarter_sine = 7'd37;
            7'd13: quarter_sine = 7'd40;
            7'd14: quarter_sine = 7'd43;
            7'd15: quarter_sine = 7'd46;
            7'd16: quarter_sine = 7'd49;
            7'd17: quarter_sine = 7'd51;
            7'd18: quarter_sine = 7'd54;
            7'd19: quarter_sine = 7'd57;
            7'd20: quarter_sine = 7'd60;
            7'd21: quarter_sine = 7'd63;
            7'd22: quarter_sine = 7'd65;
            7'd23: quarter_sine = 7'd68;
            7'd24: quarter_sine = 7'd71;
            7'd25: quarter_sine = 7'd73;
            7'd26: quarter_sine = 7'd76;
            7'd27: quarter_sine = 7'd78;
            7'd28: quarter_sine = 7'd81;
            7'd29: quarter_sine = 7'd83;
            7'd30: quarter_sine = 7'd85;
            7'd31: quarter_sine = 7'd88;
            7'd32: quarter_sine = 7'd90;
            7'd33: quarter_sine = 7'd92;
            7'd34: quarter_sine = 7'd94;
            7'd35: quarter_sine = 7'd96;
            7'd36: quarter_sine = 7'd98;
            7'd37: quarter_sine = 7'd100;
            7'd38: quarter_sine = 7'd102;
            7'd39: quarter_sine = 7'd104;
            7'd40: quarter_sine = 7'd106;
            7'd41: quarter_sine = 7'd107;
            7'd42: quarter_sine = 7'd109;
            7'd43: quarter_sine = 7'd111;
            7'd44: quarter_sine = 7'd112;
            7'd45: quarter_sine = 7'd113;
            7'd46: quarter_sine = 7'd115;
            7'd47: quarter_sine = 7'd116;
            7'd48: quarter_sine = 7'd117;
            7'd49: quarter_sine = 7'd118;
            7'd50: quarter_sine = 7'd120;
            7'd51: quarter_sine = 7'd121;
            7'd52: quarter_sine = 7'd122;
            7'd53: quarter_sine = 7'd122;
            7'd54: quarter_sine = 7'd123;
            7'd55: quarter_sine = 7'd124;
            7'd56: quarter_sine = 7'd125;
            7'd57: quarter_sine = 7'd125;
            7'd58: quarter_sine = 7'd126;
            7'd59: quarter_sine = 7'd126;
            7'd60: quarter_sine = 7'd126;
            7'd61: quarter_sine = 7'd127;
            7'd62: quarter_sine = 7'd127;
            7'd63: quarter_sine = 7'd127;
            7'd64: quarter_sine = 7'd127;
            default: quarter_sine = 7'd0;
        endcase
    endfunction

    // MIXER
    wire [15:0] phase_word = {count[7:0], accumulator[31:24]};
    wire [15:0] phase_shifted = phase_word >> divider_exponent;
    wire [7:0]  reference_phase = phase_shifted[7:0];

    wire [6:0] mirrored_phase = reference_phase[6] ? (7'd0 - reference_phase[6:0]) : reference_phase[6:0];
    wire [6:0] sine_magnitude = quarter_sine(mirrored_phase);

    // The second half-wave negates the sample, not the table, to keep the table unsigned.
    wire signed [8:0]  head_value = {sample_head[7], sample_head};
    wire signed [8:0]  mixer_operand = reference_phase[7] ? -head_value : head_value;
    wire signed [16:0] mixer_product = mixer_operand * $signed({1'b0, sine_magnitude});

    reg  signed [15:0] product;
    reg                product_valid;
    wire               product_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= sample_valid;
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n)
            product <= 16'sd0;
        else
            product <= mixer_product[15:0];
    end

    // LOOP FILTER
    // Saturating the integrator and then adding it to raw would put two carry
    // chains in series, so raw is formed for the free and for both saturated
    // integrator values in parallel, and the saturation only selects.
    wire signed [34:0] proportional_full = {{19{product[15]}}, product} <<< kp_shift;
    wire signed [47:0] integral_full = {{32{product[15]}}, product} <<< ki_shift;
    wire signed [34:0] proportional_term = loop_enable ? proportional_full : 35'sd0;
    wire signed [47:0] integral_term = (loop_enable & product_valid) ? integral_full : 48'sd0;
    wire        [31:0] integ_held = loop_enable ? integ : 32'd0;

    wire signed [47:0] integ_sum = {{16{integ_held[31]}}, integ_held} + integral_term;
    wire               integ_high = ~integ_sum[47] & (integ_sum[46:31] != 16'h0000);
    wire               integ_low = integ_sum[47] & (integ_sum[46:31] != 16'hFFFF);
    wire [31:0]        integ_saturated = integ_high ? 32'h7FFF_FFFF : integ_low ? 32'h8000_0000 : integ_sum[31:0];

    wire [34:0] raw_base = {3'b000, nominal} + proportional_term;
    wire [34:0] raw_free = raw_base + {{3{integ_held[31]}}, integ_held} + integral_term[34:0];
    wire [34:0] raw_high = raw_base + 35'h0_7FFF_FFFF;
    wire [34:0] raw_low = raw_base - 35'h0_8000_0000;
    wire [34:0] raw = integ_high ? raw_high : integ_low ? raw_low : raw_free;

    wire raw_negative = raw[34];
    wire raw_above = ~raw[34] & ((raw[33:32] != 2'b00) | (raw[31] & (raw[30:0] != 31'd0)));
    wire [31:0] inc_clamped = raw_negative ? 32'd0 : raw_above ? 32'h8000_0000 : raw[31:0];

    wire integrator_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inc <= 32'd0;
            clamped <= 1'b0;
        end else begin
            inc <= inc_clamped;
            clamped <= raw_negative | raw_above;
        end
    end

    clock_gate u_integrator_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (~loop_enable | product_valid),
        .test_enable (scan_en),
        .gated_clk   (integrator_clk)
    );

    always @(posedge integrator_clk or negedge rst_n) begin
        if (!rst_n)
            integ <= 32'd0;
        else if (!loop_enable)
            integ <= 32'd0;
        else
            integ <= integ_saturated;
    end

    // Every clamped cycle sets the sticky status again.
    assign lock_lost = clamped;

    // NCO, BIT COUNT AND SLOT PHASE
    wire [32:0] accumulator_sum = {1'b0, accumulator} + {1'b0, inc};
    wire        carry = accumulator_sum[32];
    wire [23:0] count_next = count + 24'd1;
    wire        revolution_end = (count_next == rev_bits);
    wire [31:0] slot_phase_next = slot_phase + slot_increment;

    reg         nco_carry;
    reg         nco_revolution;
    reg  [31:0] nco_increment;
    wire        count_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 32'd0;
            nco_carry <= 1'b0;
            nco_revolution <= 1'b0;
            nco_increment <= 32'd0;
        end else begin
            accumulator <= accumulator_sum[31:0];
            nco_carry <= carry;
            nco_revolution <= carry & revolution_end;
            nco_increment <= inc;
        end
    end

    // The bit count and slot phase move only at an NCO carry, a little
    // under half of the cycles at the usual increments.
    clock_gate u_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (carry),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 24'd0;
            slot_phase <= 32'd0;
        end else begin
            count <= revolution_end ? 24'd0 : count_next;
            slot_phase <= revolution_end ? 32'd0 : slot_phase_next;
        end
    end

    // PHASE CODE AND DISTRIBUTION REGISTER
    // code = floor(8 r / inc) from the thermometer of 8 r >= j inc, j = 1 to 7
    wire [34:0] remainder_8 = {accumulator, 3'b000};
    wire [34:0] multiple_1 = {3'b000, nco_increment};
    wire [34:0] multiple_2 = {2'b00, nco_increment, 1'b0};
    wire [34:0] multiple_4 = {1'b0, nco_increment, 2'b00};
    wire [34:0] multiple_3 = multiple_2 + multiple_1;
    wire [34:0] multiple_5 = multiple_4 + multiple_1;
    wire [34:0] multiple_6 = multiple_4 + multiple_2;
    wire [34:0] multiple_7 = {nco_increment, 3'b000} - multiple_1;

    wire [7:1] at_least;
    assign at_least[1] = remainder_8 >= multiple_1;
    assign at_least[2] = remainder_8 >= multiple_2;
    assign at_least[3] = remainder_8 >= multiple_3;
    assign at_least[4] = remainder_8 >= multiple_4;
    assign at_least[5] = remainder_8 >= multiple_5;
    assign at_least[6] = remainder_8 >= multiple_6;
    assign at_least[7] = remainder_8 >= multiple_7;

    wire [2:0] code;
    assign code[2] = at_least[4];
    assign code[1] = (at_least[2] & ~at_least[4]) | at_least[6];
    assign code[0] = (at_least[1] & ~at_least[2]) | (at_least[3] & ~at_least[4]) | (at_least[5] & ~at_least[6]) | at_least[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe <= 1'b0;
            rev_start <= 1'b0;
            phase_code <= 3'd0;
        end else begin
            strobe <= nco_carry;
            rev_start <= nco_revolution;
            phase_code <= nco_carry ? code : 3'd0;
        end
    end

    // OUTPUTS
    assign slot = slot_phase[31:23];
    assign slot_fraction = slot_phase[22:7];
    assign increment = inc;
    assign bit_count = count;
    assign integrator = integ;

endmodule
