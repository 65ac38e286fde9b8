// Interferometer demodulator: gain and offset, CORDIC angle, position unwrap.
module demodulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        sample_valid,
    input  wire        sample_sel,
    input  wire [11:0] sample_fringe,

    input  wire [11:0] sine_offset,
    input  wire [11:0] cosine_offset,
    input  wire [15:0] sine_gain,
    input  wire [15:0] cosine_gain,

    output reg  [31:0] position,
    output reg         position_valid
);

    // PAIRING
    // A cosine pairs only with a sine delivered in the read slot just before
    // it, two cycles earlier, so any gap in the stream realigns the pairs.
    reg  sine_delay1;
    reg  sine_delay2;
    wire take_sine;
    wire take_cosine;

    assign take_sine   = sample_valid & ~sample_sel;
    assign take_cosine = sample_valid & sample_sel & sine_delay2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sine_delay1 <= 1'b0;
            sine_delay2 <= 1'b0;
        end else begin
            sine_delay1 <= take_sine;
            sine_delay2 <= sine_delay1;
        end
    end

    // OFFSET
    reg         difference_valid;
    reg         difference_cosine;
    reg  [12:0] difference;
    reg  [15:0] gain;
    wire [11:0] offset;

    assign offset = sample_sel ? cosine_offset : sine_offset;

    // Each stage's registers are clocked only when its valid input is high.
    wire difference_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            difference_valid <= 1'b0;
        else
            difference_valid <= take_sine | take_cosine;
    end

    clock_gate u_difference_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sample_valid),
        .test_enable (scan_enable),
        .gated_clk   (difference_clk)
    );

    always @(posedge difference_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_cosine <= 1'b0;
            difference        <= 13'd0;
            gain              <= 16'd0;
        end else begin
            difference_cosine <= sample_sel;
            difference        <= {sample_fringe[11], sample_fringe} - {offset[11], offset};
            gain              <= sample_sel ? cosine_gain : sine_gain;
        end
    end

    // SHARED GAIN MULTIPLIER
    reg        product_valid;
    reg        product_cosine;
    reg [28:0] product;
    wire       product_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= difference_valid;
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (difference_valid),
        .test_enable (scan_enable),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_cosine <= 1'b0;
            product        <= 29'd0;
        end else begin
            product_cosine <= difference_cosine;
            product        <= $signed(difference) * $signed({1'b0, gain});
        end
    end

    // SCALE, SATURATE AND PRE-ROTATE
    wire        in_range;
    wire [15:0] scaled;
    wire        cosine_negative;
    reg  [15:0] sine_scaled;
    reg         cordic_start;
    reg  [17:0] cordic_x;
    reg  [17:0] cordic_y;
    reg  [15:0] cordic_z;

    assign in_range        = (product[28:26] == {3{product[25]}});
    assign scaled          = in_range ? product[25:10] : {product[28], {15{~product[28]}}};
    assign cosine_negative = scaled[15];

    wire sine_clk;
    wire rotate_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cordic_start <= 1'b0;
        else
            cordic_start <= product_valid & product_cosine;
    end

    clock_gate u_sine_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (product_valid & ~product_cosine),
        .test_enable (scan_enable),
        .gated_clk   (sine_clk)
    );

    always @(posedge sine_clk or negedge rst_n) begin
        if (!rst_n)
            sine_scaled <= 16'd0;
        else
            sine_scaled <= scaled;
    end

    clock_gate u_rotate_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (product_valid & product_cosine),
        .test_enable (scan_enable),
        .gated_clk   (rotate_clk)
    );

    always @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_x <= 18'd0;
            cordic_y <= 18'd0;
            cordic_z <= 16'd0;
        end else begin
            cordic_x <= cosine_negative ? 18'd0 - {{2{scaled[15]}}, scaled} : {{2{scaled[15]}}, scaled};
            cordic_y <= cosine_negative ? 18'd0 - {{2{sine_scaled[15]}}, sine_scaled} : {{2{sine_scaled[15]}}, sine_scaled};
            cordic_z <= cosine_negative ? 16'h8000 : 16'h0000;
        end
    end

    // CORDIC STAGES
    wire [4:0]  chain_start;
    wire [89:0] chain_x;
    wire [89:0] chain_y;
    wire [79:0] chain_z;

    assign chain_start[0]  = cordic_start;
    assign chain_x[17:0]   = cordic_x;
    assign chain_y[17:0]   = cordic_y;
    assign chain_z[15:0]   = cordic_z;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : cordic
            cordic_stage #(
                .STAGE (index)
            ) u_stage (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_enable (scan_enable),
                .start       (chain_start[index]),
                .x_in        (chain_x[18 * index +: 18]),
                .y_in        (chain_y[18 * index +: 18]),
                .z_in        (chain_z[16 * index +: 16]),
                .done        (chain_start[index + 1]),
                .x_out       (chain_x[18 * index + 18 +: 18]),
                .y_out       (chain_y[18 * index + 18 +: 18]),
                .z_out       (chain_z[16 * index + 16 +: 16])
            );
        end
    endgenerate

    // UNWRAP
    reg        delta_valid;
    reg [15:0] delta;
    wire       delta_clk;
    wire       position_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_valid    <= 1'b0;
            position_valid <= 1'b0;
        end else begin
            delta_valid    <= chain_start[4];
            position_valid <= delta_valid;
        end
    end

    clock_gate u_delta_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (chain_start[4]),
        .test_enable (scan_enable),
        .gated_clk   (delta_clk)
    );

    always @(posedge delta_clk or negedge rst_n) begin
        if (!rst_n)
            delta <= 16'd0;
        else
            delta <= chain_z[79:64] - position[15:0];
    end

    clock_gate u_position_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (delta_valid),
        .test_enable (scan_enable),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk or negedge rst_n) begin
        if (!rst_n)
            position <= 32'd0;
        else
            position <= position + {{16{delta[15]}}, delta};
    end

endmodule
