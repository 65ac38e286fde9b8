// Ping-pong radial correction tables in two 512x64 macros.
module correction_banks (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // BANK SWAP
    input  wire        dp_in_reset,
    input  wire        swap_request,
    input  wire        rev_start,
    output reg         active_bank,
    output reg         swap_pending,
    output reg         swap_taken,

    // ACTUATOR READ
    input  wire        table_request,
    input  wire [8:0]  table_slot,
    output wire [63:0] table_word,

    // LOAD PORT
    input  wire        load_enable,
    input  wire        load_write,
    input  wire [9:0]  load_addr,
    input  wire [31:0] load_data,
    output reg  [31:0] load_read_data,

    // BIST PORT
    input  wire        bist_en,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_write_data,
    output wire [63:0] macro_read_data0,
    output wire [63:0] macro_read_data1
);

    // SWAP
    wire swap_wanted;
    wire swap_now;

    assign swap_wanted = swap_request | swap_pending;
    assign swap_now    = swap_wanted & (rev_start | dp_in_reset);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank  <= 1'b0;
            swap_pending <= 1'b0;
            swap_taken   <= 1'b0;
        end else begin
            active_bank  <= active_bank ^ swap_now;
            swap_pending <= swap_wanted & ~swap_now;
            swap_taken   <= swap_now;
        end
    end

    // PORT SELECT
    wire [63:0] load_word;
    wire [63:0] load_mask;
    wire        bank0_enable;
    wire        bank0_write;
    wire [8:0]  bank0_addr;
    wire        bank1_enable;
    wire        bank1_write;
    wire [8:0]  bank1_addr;

    assign load_word    = {load_data, load_data};
    assign load_mask    = load_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign bank0_enable = active_bank ? load_enable : table_request;
    assign bank0_write  = active_bank & load_write;
    assign bank0_addr   = active_bank ? load_addr[9:1] : table_slot;
    assign bank1_enable = active_bank ? table_request : load_enable;
    assign bank1_write  = ~active_bank & load_write;
    assign bank1_addr   = active_bank ? table_slot : load_addr[9:1];

    // BANKS
    sram_512x64 u_bank0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .enable          (bank0_enable),
        .write           (bank0_write),
        .addr            (bank0_addr),
        .write_data      (load_word),
        .write_mask      (load_mask),
        .read_data       (macro_read_data0),
        .bist_en         (bist_en),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    sram_512x64 u_bank1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .enable          (bank1_enable),
        .write           (bank1_write),
        .addr            (bank1_addr),
        .write_data      (load_word),
        .write_mask      (load_mask),
        .read_data       (macro_read_data1),
        .bist_en         (bist_en),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    // READ RETURN
    // Each access keeps the bank it used, so a swap just after a request
    // cannot steer its word to the wrong port.
    reg  table_bank;
    reg  load_bank;
    reg  load_half;
    reg  load_read_stage1;
    reg  load_read_stage2;
    wire [63:0] load_bank_word;

    assign table_word     = table_bank ? macro_read_data1 : macro_read_data0;
    assign load_bank_word = load_bank ? macro_read_data1 : macro_read_data0;

    wire load_read_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_bank       <= 1'b0;
            load_bank        <= 1'b0;
            load_half        <= 1'b0;
            load_read_stage1 <= 1'b0;
            load_read_stage2 <= 1'b0;
        end else begin
            load_read_stage1 <= load_enable & ~load_write;
            load_read_stage2 <= load_read_stage1;
            if (table_request)
                table_bank <= active_bank;
            if (load_enable) begin
                load_bank <= ~active_bank;
                load_half <= load_addr[0];
            end
        end
    end

    clock_gate u_load_read_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load_read_stage2),
        .test_enable (scan_en),
        .gated_clk   (load_read_clk)
    );

    always @(posedge load_read_clk or negedge rst_n) begin
        if (!rst_n)
            load_read_data <= 32'd0;
        else
            load_read_data <= load_half ? load_bank_word[63:32] : load_bank_word[31:0];
    end

endmodule
