// Head bus: two core cycles per head_clk word, write gates and phase code.
module head_output #(
    parameter HEADS = 8
) (
    input  wire             clk,
    input  wire             rst_n,       // clk-domain reset, so head_clk keeps running
    input  wire             scan_en,
    input  wire [HEADS-1:0] level,
    input  wire [HEADS-1:0] gate,
    input  wire             strobe,      // registered once after the timebase, like level and gate
    input  wire [2:0]       phase_code,
    output reg              head_clk,
    output wire [15:0]      head_data,
    output wire [7:0]       head_gate,
    output reg  [2:0]       head_phase
);

    // HEAD_CLK DIVIDER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            head_clk <= 1'b0;
        else
            head_clk <= ~head_clk;
    end

    // EARLIER CYCLE OF THE WORD
    reg [HEADS-1:0] early_level;
    reg [HEADS-1:0] early_gate;
    reg             early_strobe;
    reg [2:0]       early_code;
    wire            early_clk;

    clock_gate u_early_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (head_clk),
        .test_enable (scan_en),
        .gated_clk   (early_clk)
    );

    always @(posedge early_clk or negedge rst_n) begin
        if (!rst_n) begin
            early_level <= {HEADS{1'b0}};
            early_gate <= {HEADS{1'b0}};
            early_strobe <= 1'b0;
            early_code <= 3'd0;
        end else begin
            early_level <= level;
            early_gate <= gate;
            early_strobe <= strobe;
            early_code <= phase_code;
        end
    end

    // WORD RULE
    // A cycle outside the window repeats the other cycle of a gated word.
    wire [HEADS-1:0] word_early = (early_gate & early_level) | (~early_gate & gate & level);
    wire [HEADS-1:0] word_late = (gate & level) | (~gate & early_gate & early_level);
    wire [HEADS-1:0] word_gate = early_gate | gate;
    wire [2:0]       word_phase = early_strobe ? early_code : strobe ? phase_code : 3'd0;

    // WORD REGISTERS
    reg [HEADS-1:0] data_early;
    reg [HEADS-1:0] data_late;
    reg [HEADS-1:0] gate_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_early <= {HEADS{1'b0}};
            data_late <= {HEADS{1'b0}};
            gate_out <= {HEADS{1'b0}};
            head_phase <= 3'd0;
        end else if (!head_clk) begin
            data_early <= word_early;
            data_late <= word_late;
            gate_out <= word_gate;
            head_phase <= word_phase;
        end
    end

    // PIN PACKING
    // Head h drives head_data[2h+1:2h]; pins of absent heads stay low.
    genvar head;
    generate
        for (head = 0; head < 8; head = head + 1) begin : g_pins
            if (head < HEADS) begin : g_present
                assign head_data[2*head] = data_early[head];
                assign head_data[2*head+1] = data_late[head];
                assign head_gate[head] = gate_out[head];
            end else begin : g_absent
                assign head_data[2*head] = 1'b0;
                assign head_data[2*head+1] = 1'b0;
                assign head_gate[head] = 1'b0;
            end
        end
    endgenerate

endmodule
