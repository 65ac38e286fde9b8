// March C- test of the template and correction macros through their BIST ports.
module memory_bist #(
    parameter HEADS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 bist_active,
    output reg                  mem_enable,
    output reg                  mem_write,
    output reg  [8:0]           mem_addr,
    output reg                  mem_data,
    input  wire [HEADS*32-1:0]  template_read_data,
    input  wire [127:0]         bank_read_data,
    output reg                  result_done,
    output wire [9:0]           result_fail_flags,
    output reg                  bist_done,
    output reg                  bist_fail
);

    reg        bist_previous;
    reg        running;
    reg  [2:0] element;         // March element 0 to 5
    reg        second_op;       // second operation of a two-operation element
    reg        read_valid_1;
    reg        read_valid_2;
    reg        expect_1;
    reg        expect_2;
    wire       gated_clk;

    wire       start = bist_active & ~bist_previous;

    // The result of an earlier pass is held for the registers but never
    // reaches the pins once a new pass starts.
    wire       pass_current = bist_active & bist_previous;

    // START DETECT AND PINS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_previous <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            bist_previous <= bist_active;
            bist_done <= result_done & pass_current;
            bist_fail <= result_done & (|result_fail_flags) & pass_current;
        end
    end

    // CLOCK GATE
    clock_gate u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (start | running),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // NEXT OPERATION
    wire       two_ops = (element != 3'd0) && (element != 3'd5);
    wire       down = (element == 3'd3) || (element == 3'd4);
    wire       last_address = down ? (mem_addr == 9'd0) : (mem_addr == 9'd511);
    wire       element_end = last_address && (second_op || !two_ops);
    wire [2:0] next_element = element + 3'd1;
    wire       next_down = (next_element == 3'd3) || (next_element == 3'd4);
    wire       step_op = two_ops && !second_op;

    // SEQUENCER
    // Writes carry element bit 0 and reads expect its complement, which
    // gives w0, r0 w1, r1 w0, r0 w1, r1 w0, r0 for elements 0 to 5.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            mem_enable <= 1'b0;
            mem_write <= 1'b0;
            mem_addr <= 9'd0;
            mem_data <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            element <= 3'd0;
            second_op <= 1'b0;
            mem_enable <= 1'b1;
            mem_write <= 1'b1;
            mem_addr <= 9'd0;
            mem_data <= 1'b0;
        end else if (!bist_active) begin
            running <= 1'b0;
            mem_enable <= 1'b0;
            mem_write <= 1'b0;
        end else if (mem_enable) begin
            if (step_op) begin
                second_op <= 1'b1;
                mem_write <= 1'b1;
            end else if (!element_end) begin
                second_op <= 1'b0;
                mem_write <= (element == 3'd0);
                if (down)
                    mem_addr <= mem_addr - 9'd1;
                else
                    mem_addr <= mem_addr + 9'd1;
            end else if (element != 3'd5) begin
                element <= next_element;
                second_op <= 1'b0;
                mem_write <= 1'b0;
                mem_data <= next_element[0];
                mem_addr <= next_down ? 9'd511 : 9'd0;
            end else begin
                mem_enable <= 1'b0;
                mem_write <= 1'b0;
            end
        end else if (!read_valid_1) begin
            running <= 1'b0;
        end
    end

    // READ PIPELINE
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            expect_1 <= 1'b0;
            expect_2 <= 1'b0;
        end else if (start || !bist_active) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            expect_1 <= 1'b0;
            expect_2 <= 1'b0;
        end else begin
            read_valid_1 <= mem_enable & ~mem_write;
            read_valid_2 <= read_valid_1;
            expect_1 <= ~element[0];
            expect_2 <= expect_1;
        end
    end

    // RESULT
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            result_done <= 1'b0;
        else if (start || !bist_active)
            result_done <= 1'b0;
        else if (running && !mem_enable && !read_valid_1)
            result_done <= 1'b1;
    end

    // COMPARE PER MACRO
    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_template
            if (h < HEADS) begin : g_present
                reg fail_flag;
                wire mismatch = |(template_read_data[h*32 +: 32] ^ {32{expect_2}});

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n)
                        fail_flag <= 1'b0;
                    else if (start)
                        fail_flag <= 1'b0;
                    else if (read_valid_2 && mismatch)
                        fail_flag <= 1'b1;
                end

                assign result_fail_flags[h] = fail_flag;
            end else begin : g_absent
                assign result_fail_flags[h] = 1'b0;
            end
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            reg fail_flag;
            wire mismatch = |(bank_read_data[b*64 +: 64] ^ {64{expect_2}});

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    fail_flag <= 1'b0;
                else if (start)
                    fail_flag <= 1'b0;
                else if (read_valid_2 && mismatch)
                    fail_flag <= 1'b1;
            end

            assign result_fail_flags[8 + b] = fail_flag;
        end
    endgenerate

endmodule
