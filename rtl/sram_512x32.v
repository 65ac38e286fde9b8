// Single-port 512x32 SRAM with its BIST port and a registered read word.
module sram_512x32 (
    input  wire          clk,
    input  wire          rst_n,

    // FUNCTION PORT
    input  wire          enable,
    input  wire          write,
    input  wire [8:0]    addr,
    input  wire [31:0]   write_data,
    input  wire [31:0]   write_mask,
    output reg  [31:0]   read_data,

    // BIST PORT
    input  wire          bist_en,
    input  wire          bist_enable,
    input  wire          bist_write,
    input  wire [8:0]    bist_addr,
    input  wire [31:0]   bist_write_data
);

    wire [31:0] macro_dout;

    // A_DLY is tied high as the macro's datasheet asks.
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({32{1'b1}})
    );

    // READ REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= {32{1'b0}};
        else
            read_data <= macro_dout;
    end

endmodule
