// One write head: bit-count copy, wedge scheduler and template sequencer.
module head_channel (
    input  wire        clk,
    input  wire        rst_n,            // datapath reset
    input  wire        memory_rst_n,     // clk-domain reset of the template read register
    input  wire        scan_en,
    input  wire        strobe,
    input  wire        rev_start,
    input  wire        enable,
    input  wire [15:0] track_id,
    input  wire [23:0] wedge_period,
    input  wire [9:0]  wedge_count,
    input  wire [23:0] head_offset,
    input  wire        load_enable,
    input  wire        load_write,
    input  wire [8:0]  load_addr,
    input  wire [31:0] load_data,
    output wire [31:0] load_read_data,
    input  wire        bist_en,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_write_data,
    output wire [31:0] macro_read_data,
    output reg         level,
    output reg         gate
);

    wire [31:0] read_data;

    sram_512x32 u_template (
        .clk             (clk),
        .rst_n           (memory_rst_n),
        .enable          (load_enable),
        .write           (load_write),
        .addr            (load_addr),
        .write_data      (load_data),
        .write_mask      ({32{1'b1}}),
        .read_data       (read_data),
        .bist_en         (bist_en),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    assign load_read_data = read_data;
    assign macro_read_data = read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 1'b0;
            gate <= 1'b0;
        end
    end

endmodule
