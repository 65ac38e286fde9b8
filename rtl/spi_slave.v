// SPI mode 0 slave that passes 48-bit frames to the core clock by a request toggle.
module spi_slave (
    input  wire        spi_sclk,
    input  wire        rst_n,
    input  wire        spi_clear_n,
    input  wire        spi_restart_n,
    input  wire        scan_en,
    input  wire        spi_mosi,
    output reg         spi_miso,
    input  wire        ready,
    input  wire [31:0] read_buffer,
    output reg  [47:0] received_word,
    output reg         request_toggle
);

    reg  [5:0]  bit_count;      // rising edges of this frame, stops at 48
    reg  [46:0] receive_shift;
    reg  [31:0] response_shift;
    reg         accepted;
    wire        ready_sync;

    // The response also clears with rst_n, so that a frame which meets a chip
    // reset reads zero.
    wire        frame_rst_n = spi_clear_n & rst_n;

    // READY SYNCHRONIZER
    sync_2ff u_ready_sync (
        .clk     (spi_sclk),
        .rst_n   (rst_n),
        .d       (ready),
        .q       (ready_sync),
        .q_early ()
    );

    // BIT COUNTER AND ACCEPTANCE
    // Both move only at edges that sample spi_cs_n low, as spi_mosi is
    // sampled, so traffic for another device on the bus never counts. They
    // restart between frames on the core clock's pulse and not on spi_cs_n's
    // clear, so a rise of spi_cs_n with the 48th edge reaches the word only
    // through timed paths. The accept flag is taken at the third edge: the
    // synchronizer output then holds what its second stage loaded at the
    // second edge of the frame.
    wire selected = spi_clear_n;    // spi_cs_n low, or rst_n in test mode

    always @(posedge spi_sclk or negedge spi_restart_n) begin
        if (!spi_restart_n) begin
            bit_count <= 6'd0;
            accepted <= 1'b0;
        end else if (selected) begin
            if (bit_count != 6'd48)
                bit_count <= bit_count + 6'd1;
            if (bit_count == 6'd2)
                accepted <= ready_sync;
        end
    end

    // RECEIVE SHIFT
    // 47 shifts fill it in every frame, so only the chip reset clears it.
    always @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n)
            receive_shift <= {47{1'b0}};
        else
            receive_shift <= {receive_shift[45:0], spi_mosi};
    end

    // RESPONSE
    always @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            response_shift <= {32{1'b0}};
            spi_miso <= 1'b0;
        end else if (bit_count == 6'd0) begin
            response_shift <= read_buffer;
            spi_miso <= 1'b0;
        end else if (bit_count >= 6'd15) begin
            response_shift <= {response_shift[30:0], 1'b0};
            spi_miso <= response_shift[31];
        end
    end

    // RECEIVED WORD AND REQUEST TOGGLE
    // The word's gate opens from this clock's own bit counter and accept flag
    // at an edge that samples spi_cs_n low. spi_sclk is still while the chip
    // reset is asserted, so the gate takes no reset term.
    wire word_clk;

    clock_gate u_word_gate (
        .clk         (spi_sclk),
        .rst_n       (1'b1),
        .enable      (bit_count == 6'd47 && accepted && selected),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            received_word <= {48{1'b0}};
            request_toggle <= 1'b0;
        end else begin
            received_word <= {receive_shift, spi_mosi};
            request_toggle <= ~request_toggle;
        end
    end

endmodule
