// Head bus: two core cycles per head_clk word, write gates and phase code.
module head_output #(
    parameter HEADS = 8
) (
    input  wire             clk,
    input  wire             rst_n,       // clk-domain reset, so head_clk keeps running
    input  wire [HEADS-1:0] level,
    input  wire [HEADS-1:0] gate,
    input  wire             strobe,      // registered once after the timebase, like level and gate
    input  wire [2:0]       phase_code,
    output reg              head_clk,
    output wire [15:0]      head_data,
    output wire [7:0]       head_gate,
    output reg  [2:0]       head_phase
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_clk <= 1'b0;
            head_phase <= 3'd0;
        end else begin
            head_clk <= ~head_clk;
        end
    end

    assign head_data = 16'd0;
    assign head_gate = 8'd0;

endmodule
