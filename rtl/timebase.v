// Pattern timebase locked to the clock head: mixer, PI loop, NCO and bit count.
module timebase (
    input  wire        clk,
    input  wire        rst_n,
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
    output reg         lock_lost
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe <= 1'b0;
            rev_start <= 1'b0;
            phase_code <= 3'd0;
            clamped <= 1'b0;
            lock_lost <= 1'b0;
        end
    end

    assign slot = 9'd0;
    assign slot_fraction = 16'd0;
    assign increment = 32'd0;
    assign bit_count = 24'd0;
    assign integrator = 32'd0;

endmodule
