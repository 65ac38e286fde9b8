// ADC bus capture into an eight-entry FIFO, read on a fixed schedule of clk
// edges, each read qualified by the synchronized write pointer.
module adc_capture (
    // ADC DOMAIN
    input  wire        adc_clk,
    input  wire        scan_en,
    input  wire        adc_ptr_rst_n,
    input  wire        adc_rst_n,
    input  wire        adc_sel,
    input  wire [7:0]  adc_head,
    input  wire [11:0] adc_fringe,

    // CORE DOMAIN
    input  wire        clk,
    input  wire        rst_n,
    output reg         sample_valid,
    output reg         sample_sel,
    output reg  [7:0]  sample_head,
    output reg  [11:0] sample_fringe,
    input  wire        restart,
    output reg         fifo_running,
    output reg         fifo_underflow,
    output reg         fifo_overflow,
    output reg         fifo_early,
    output reg  [2:0]  fifo_fill
);

    // WRITE POINTER
    reg  [3:0] write_count;
    reg  [3:0] write_gray;
    wire [3:0] write_count_next;

    assign write_count_next = write_count + 4'd1;

    always @(posedge adc_clk or negedge adc_ptr_rst_n) begin
        if (!adc_ptr_rst_n) begin
            write_count <= 4'd0;
            write_gray  <= 4'd0;
        end else begin
            write_count <= write_count_next;
            write_gray  <= write_count_next ^ {1'b0, write_count_next[3:1]};
        end
    end

    // ENTRIES
    // The pins go straight into the entries, and the valid bit takes the
    // capture reset level, so that the pointer keeps its rate in reset.
    wire [175:0] entry_words;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : entry
            reg [21:0] word;   // valid, sel, head, fringe
            wire       write_clk;

            clock_gate u_gate (
                .clk         (adc_clk),
                .rst_n       (adc_ptr_rst_n),
                .enable      (write_count[2:0] == index),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk or negedge adc_ptr_rst_n) begin
                if (!adc_ptr_rst_n)
                    word <= 22'd0;
                else
                    word <= {adc_rst_n, adc_sel, adc_head, adc_fringe};
            end

            assign entry_words[22 * index +: 22] = word;
        end
    endgenerate

    // READ SCHEDULE
    // The read side starts one clk edge after the synchronized write pointer
    // first shows an entry, and then has a read slot every second clk edge.
    // A slot takes its entry only if the pointer shows it with a seen fill of
    // 1 to 6. A seen fill of 0 is an underflow and 7 or more an overflow:
    // the slot then makes no read, raises its flag, and the read side
    // restarts as after reset: it skips to the write pointer as seen and waits
    // for the next entry to show. The host's restart command does the same
    // without a flag.
    wire [3:0] write_gray_seen;
    wire [3:0] write_seen;
    wire [3:0] fill_seen;
    wire       fill_empty;
    wire       fill_full;
    wire       read_due;
    wire       read_underflow;
    wire       read_overflow;
    wire       read_restart;
    wire       read_now;
    wire       read_start;
    wire [3:0] read_count_next;
    reg  [3:0] read_count;
    reg        read_wait;

    sync_2ff #(
        .WIDTH (4)
    ) u_write_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (write_gray),
        .q       (write_gray_seen),
        .q_early ()
    );

    assign write_seen[3] = write_gray_seen[3];
    assign write_seen[2] = write_seen[3] ^ write_gray_seen[2];
    assign write_seen[1] = write_seen[2] ^ write_gray_seen[1];
    assign write_seen[0] = write_seen[1] ^ write_gray_seen[0];
    assign fill_seen     = write_seen - read_count;

    assign fill_empty      = (fill_seen == 4'd0);
    assign fill_full       = fill_seen[3] | (fill_seen[2:0] == 3'd7);
    assign read_due        = fifo_running & ~read_wait;
    assign read_underflow  = read_due & fill_empty;
    assign read_overflow   = read_due & fill_full;
    assign read_restart    = read_underflow | read_overflow | restart;
    assign read_now        = read_due & ~fill_empty & ~fill_full & ~restart;
    assign read_start      = ~fifo_running & ~fill_empty & ~restart;
    assign read_count_next = read_restart ? write_seen : read_count + {3'd0, read_now};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_running   <= 1'b0;
            fifo_underflow <= 1'b0;
            fifo_overflow  <= 1'b0;
            fifo_early     <= 1'b0;
            fifo_fill      <= 3'd0;
            read_wait      <= 1'b0;
            read_count     <= 4'd0;
        end else begin
            fifo_running   <= fifo_running ? ~read_restart : read_start;
            fifo_underflow <= read_underflow;
            fifo_overflow  <= read_overflow;
            fifo_early     <= read_now & (fill_seen[2:1] != 2'd0);
            if (read_due)
                fifo_fill <= fill_full ? 3'd7 : fill_seen[2:0];
            read_wait      <= read_due & ~read_restart;
            read_count     <= read_count_next;
        end
    end

    // READ REGISTER
    wire [21:0] read_word;

    assign read_word = entry_words[22 * read_count[2:0] +: 22];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid  <= 1'b0;
            sample_sel    <= 1'b0;
            sample_head   <= 8'd0;
            sample_fringe <= 12'd0;
        end else begin
            sample_valid <= read_now & read_word[21];
            if (read_now) begin
                sample_sel    <= read_word[20];
                sample_head   <= {~read_word[19], read_word[18:12]};
                sample_fringe <= {~read_word[11], read_word[10:0]};
            end
        end
    end

endmodule
