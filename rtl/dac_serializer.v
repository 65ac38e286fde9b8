// Serial DAC frame generator on a divide-by-4 forwarded clock.
module dac_serializer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_rst_n,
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
    // Entering the datapath reset queues a mid-scale frame, so that the DAC
    // never holds a loop code while the loop is down.
    wire dp_running;
    reg  dp_running_last;
    wire dp_reset_entry;

    sync_2ff u_dp_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (dp_rst_n),
        .q     (dp_running)
    );

    assign dp_reset_entry = dp_running_last & ~dp_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dp_running_last <= 1'b0;
        else
            dp_running_last <= dp_running;
    end

    // FRAME QUEUE
    reg  [15:0] frame_code;
    reg         frame_pending;
    reg         frame_active;
    wire        frame_start;
    wire        frame_stop;
    wire [15:0] start_code;

    assign frame_start = sclk_rise & ~frame_active & (frame_pending | code_valid);
    assign start_code  = code_valid ? code : frame_code;

    wire        frame_code_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_pending <= 1'b1;
        else
            frame_pending <= (frame_pending | code_valid | dp_reset_entry) & ~frame_start;
    end

    clock_gate u_frame_code_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (dp_reset_entry | code_valid),
        .test_enable (scan_en),
        .gated_clk   (frame_code_clk)
    );

    always @(posedge frame_code_clk or negedge rst_n) begin
        if (!rst_n)
            frame_code <= 16'h8000;
        else if (dp_reset_entry)
            frame_code <= 16'h8000;
        else
            frame_code <= code;
    end

    // FRAME SHIFT
    // A frame still running when another is queued ends at the next rising
    // edge, so that a reset frame never waits behind a stale code.
    reg [14:0] frame_shift;
    reg [3:0]  bits_left;

    assign frame_stop = sclk_rise & frame_active & ((bits_left == 4'd0) | frame_pending);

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
