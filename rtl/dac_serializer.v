// Serial DAC frame generator on a divide-by-4 forwarded clock.
module dac_serializer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_request,
    input  wire        scan_en,

    input  wire [15:0] code,
    input  wire        code_valid,

    output reg         dac_sclk,
    output reg         dac_sync_n,
    output reg         dac_din
);

    // SERIAL CLOCK
    reg  sclk_lag;
    wire sclk_rise;

    assign sclk_rise = ~dac_sclk & ~sclk_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_sclk <= 1'b0;
            sclk_lag <= 1'b0;
        end else begin
            dac_sclk <= ~sclk_lag;
            sclk_lag <= dac_sclk;
        end
    end

    // DATAPATH RESET ENTRY
    // The request is already a clk-domain level, so the entry is taken at the
    // first edge after it rises, together with the reset of the datapath.
    reg  reset_request_last;
    wire reset_entry;

    assign reset_entry = reset_request & ~reset_request_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_request_last <= 1'b1;
        else
            reset_request_last <= reset_request;
    end

    // FRAME QUEUE
    reg  [15:0] frame_code;
    reg         frame_pending;
    reg         frame_active;
    wire        frame_start;
    wire        frame_stop;
    wire [15:0] start_code;

    assign frame_start = sclk_rise & ~frame_active & (frame_pending | code_valid | reset_entry);
    assign start_code  = reset_entry ? 16'h8000 : code_valid ? code : frame_code;

    wire        frame_code_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_pending <= 1'b1;
        else
            frame_pending <= (frame_pending | code_valid | reset_entry) & ~frame_start;
    end

    clock_gate u_frame_code_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (reset_entry | code_valid),
        .test_enable (scan_en),
        .gated_clk   (frame_code_clk)
    );

    always @(posedge frame_code_clk or negedge rst_n) begin
        if (!rst_n)
            frame_code <= 16'h8000;
        else if (reset_entry)
            frame_code <= 16'h8000;
        else
            frame_code <= code;
    end

    // FRAME SHIFT
    // A frame still running when another is queued ends at the next rising
    // edge, so that a reset frame never waits behind a stale code.
    reg [14:0] frame_shift;
    reg [3:0]  bits_left;

    assign frame_stop = sclk_rise & frame_active & ((bits_left == 4'd0) | frame_pending | reset_entry);

    wire frame_shift_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            dac_sync_n   <= 1'b1;
            dac_din      <= 1'b0;
        end else if (frame_start) begin
            frame_active <= 1'b1;
            dac_sync_n   <= 1'b0;
            dac_din      <= start_code[15];
        end else if (frame_stop) begin
            frame_active <= 1'b0;
            dac_sync_n   <= 1'b1;
            dac_din      <= 1'b0;
        end else if (sclk_rise & frame_active) begin
            dac_din     <= frame_shift[14];
        end
    end

    clock_gate u_frame_shift_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (frame_start | (sclk_rise & frame_active & ~frame_stop)),
        .test_enable (scan_en),
        .gated_clk   (frame_shift_clk)
    );

    always @(posedge frame_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_shift <= 15'd0;
            bits_left   <= 4'd0;
        end else if (frame_start) begin
            frame_shift <= start_code[14:0];
            bits_left   <= 4'd15;
        end else begin
            frame_shift <= {frame_shift[13:0], 1'b0};
            bits_left   <= bits_left - 4'd1;
        end
    end

endmodule
