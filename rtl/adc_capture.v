// ADC bus capture into an eight-entry FIFO read on a fixed schedule.
module adc_capture (
    // ADC DOMAIN
    input  wire        adc_clk,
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
    output reg         fifo_running,
    output reg         fifo_underflow,
    output reg         fifo_overflow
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

            always @(posedge adc_clk or negedge adc_ptr_rst_n) begin
                if (!adc_ptr_rst_n)
                    word <= 22'd0;
                else if (write_count[2:0] == index)
                    word <= {adc_rst_n, adc_sel, adc_head, adc_fringe};
            end

            assign entry_words[22 * index +: 22] = word;
        end
    endgenerate

    // READ SCHEDULE
    wire [3:0] write_gray_seen;
    wire [3:0] write_seen;
    wire [3:0] fill_seen;
    wire       entry_visible;
    wire       read_due;
    wire       read_underflow;
    wire       read_now;
    wire [3:0] read_count_next;
    reg  [3:0] read_count;
    reg  [3:0] read_gray;
    reg        read_wait;

    sync_2ff #(
        .WIDTH (4)
    ) u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    assign write_seen[3] = write_gray_seen[3];
    assign write_seen[2] = write_seen[3] ^ write_gray_seen[2];
    assign write_seen[1] = write_seen[2] ^ write_gray_seen[1];
    assign write_seen[0] = write_seen[1] ^ write_gray_seen[0];
    assign fill_seen     = write_seen - read_count;

    // Once running, a read whose entry is not yet seen still goes ahead,
    // because the synchronizer can lag by a cycle. Only a pointer seen two
    // entries behind is an underflow.
    assign entry_visible   = (fill_seen != 4'd0) & ~fill_seen[3];
    assign read_due        = fifo_running & ~read_wait;
    assign read_underflow  = read_due & fill_seen[3];
    assign read_now        = fifo_running ? read_due & ~fill_seen[3] : entry_visible;
    assign read_count_next = read_count + {3'd0, read_now};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_running   <= 1'b0;
            fifo_underflow <= 1'b0;
            read_wait      <= 1'b0;
            read_count     <= 4'd0;
            read_gray      <= 4'd0;
        end else begin
            fifo_running   <= fifo_running ? ~read_underflow : entry_visible;
            fifo_underflow <= read_underflow;
            read_wait      <= read_now;
            read_count     <= read_count_next;
            read_gray      <= read_count_next ^ {1'b0, read_count_next[3:1]};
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

    // OVERFLOW CHECK
    wire [3:0] read_gray_seen;
    wire [3:0] read_seen;
    wire [3:0] write_lead;
    reg        overflow_toggle;

    sync_2ff #(
        .WIDTH (4)
    ) u_read_sync (
        .clk   (adc_clk),
        .rst_n (adc_ptr_rst_n),
        .d     (read_gray),
        .q     (read_gray_seen)
    );

    assign read_seen[3] = read_gray_seen[3];
    assign read_seen[2] = read_seen[3] ^ read_gray_seen[2];
    assign read_seen[1] = read_seen[2] ^ read_gray_seen[1];
    assign read_seen[0] = read_seen[1] ^ read_gray_seen[0];
    assign write_lead   = write_count - read_seen;

    // A lead of 15 is a read one entry ahead after an underflow, not a full FIFO.
    always @(posedge adc_clk or negedge adc_ptr_rst_n) begin
        if (!adc_ptr_rst_n)
            overflow_toggle <= 1'b0;
        else if (write_lead[3] && write_lead != 4'hf)
            overflow_toggle <= ~overflow_toggle;
    end

    // OVERFLOW PULSE
    wire overflow_toggle_seen;
    reg  overflow_toggle_last;

    sync_2ff u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_toggle_last <= 1'b0;
            fifo_overflow        <= 1'b0;
        end else begin
            overflow_toggle_last <= overflow_toggle_seen;
            fifo_overflow        <= overflow_toggle_seen ^ overflow_toggle_last;
        end
    end

endmodule
