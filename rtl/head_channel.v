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

    localparam [3:0] FIELD_LITERAL = 4'd1;
    localparam [3:0] FIELD_BURST = 4'd4;
    localparam [1:0] KIND_LITERAL = 2'd0;
    localparam [1:0] KIND_TRACK = 2'd1;
    localparam [1:0] KIND_SECTOR = 2'd2;
    localparam [1:0] KIND_BURST = 2'd3;

    // BIT COUNT COPY AND WEDGE SCHEDULER
    // The scheduler holds the count just before the next start, so the
    // write-gate compare is a plain equality of two registers. The first
    // cycle after reset takes HEAD_OFFSET as at a revolution start, so the
    // first revolution has its wedges too.
    reg  [23:0] count;
    reg  [23:0] start_before;       // next start - 1
    reg  [9:0]  sector;
    reg         schedule_reset;

    // Strobe and revolution start come from the far timebase, so both
    // outcomes of the compare are formed ahead and they only select.
    wire        count_match = (count == start_before) & (sector < wedge_count);
    wire        offset_match = (head_offset == 24'd0) & (wedge_count != 10'd0);
    wire [23:0] offset_before = head_offset - 24'd1;
    wire [23:0] offset_after = head_offset + wedge_period - 24'd1;
    wire [23:0] start_after = start_before + wedge_period;
    wire [9:0]  sector_after = sector + 10'd1;

    // The first cycle after reset is a revolution start with its strobe.
    wire        schedule_start = rev_start | schedule_reset;
    wire        schedule_strobe = strobe | schedule_reset;

    wire        wedge_start = schedule_strobe & (schedule_start ? offset_match : count_match);
    wire [9:0]  wedge_sector = schedule_start ? 10'd0 : sector;

    // The count moves at each strobe, and the start and sector only at a
    // wedge or revolution start.
    wire        schedule_step = schedule_strobe & (schedule_start | count_match);
    wire        count_clk;
    wire        start_clk;
    wire        sector_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            schedule_reset <= 1'b1;
        else
            schedule_reset <= 1'b0;
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (strobe & ~schedule_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
            count <= 24'd0;
        else
            count <= rev_start ? 24'd0 : count + 24'd1;
    end

    clock_gate u_start_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (schedule_step),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n)
            start_before <= 24'd0;
        else if (schedule_start)
            start_before <= offset_match ? offset_after : offset_before;
        else
            start_before <= start_after;
    end

    clock_gate u_sector_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (schedule_step),
        .test_enable (scan_en),
        .gated_clk   (sector_clk)
    );

    always @(posedge sector_clk or negedge rst_n) begin
        if (!rst_n)
            sector <= 10'd0;
        else if (schedule_start)
            sector <= offset_match ? 10'd1 : 10'd0;
        else
            sector <= sector_after;
    end

    // TEMPLATE MEMORY
    wire [31:0] read_data;
    wire        sequence_read;
    wire [8:0]  sequence_address;

    wire        memory_enable = load_enable | sequence_read;
    wire        memory_write = load_enable & load_write;
    wire [8:0]  memory_address = load_enable ? load_addr : sequence_address;

    sram_512x32 u_template (
        .clk             (clk),
        .rst_n           (memory_rst_n),
        .enable          (memory_enable),
        .write           (memory_write),
        .addr            (memory_address),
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

    // WORD 0 COPY
    // Every write of word 0, by the load port or by BIST, also lands here,
    // so a wedge start can open the window in the very cycle the enable
    // rises without waiting for an SRAM read.
    reg  [31:0] first_word;
    wire        first_word_clk;

    wire        load_first = load_enable & load_write & (load_addr == 9'd0);
    wire        bist_first = bist_en & bist_enable & bist_write & (bist_addr == 9'd0);

    clock_gate u_first_word_gate (
        .clk         (clk),
        .rst_n       (memory_rst_n),
        .enable      (bist_first | load_first),
        .test_enable (scan_en),
        .gated_clk   (first_word_clk)
    );

    always @(posedge first_word_clk or negedge memory_rst_n) begin
        if (!memory_rst_n)
            first_word <= 32'd0;
        else if (bist_first)
            first_word <= bist_write_data;
        else
            first_word <= load_data;
    end

    // GATED CLOCK
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // SEQUENCER STATE
    reg        window_open;
    reg [11:0] field_remaining;      // bits after the current one
    reg [3:0]  bit_select;
    reg [15:0] field_pattern;
    reg [1:0]  field_kind;
    reg [9:0]  window_sector;
    reg [9:0]  fetch_address;        // current word + 2

    // The gated state stays as it was when the enable fell, so it counts
    // only once the enable has been high for a cycle.
    reg  enable_delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable_delayed <= 1'b0;
        else
            enable_delayed <= enable;
    end

    wire window_active = window_open & enable_delayed;

    // PATTERN BIT
    // TRACK_ID is used as it stands in every cycle.
    wire [15:0] track_gray = track_id ^ (track_id >> 1);

    function field_level;
        input [1:0]  kind;
        input [15:0] pattern;
        input [3:0]  select;
        input [11:0] remaining;
        input [15:0] track_code;
        input [1:0]  track_low;
        begin
            case (kind)
                KIND_LITERAL: field_level = pattern[select];
                KIND_TRACK: field_level = track_code[select] & (remaining[11:4] == 8'd0);
                KIND_SECTOR: field_level = pattern[select] & (remaining[11:4] == 8'd0);
                KIND_BURST: field_level = pattern[{2'b00, track_low}] & select[0];
            endcase
        end
    endfunction

    // NEXT FIELD DECODE
    // A window starts from the word 0 copy and moves on through read_data.
    wire [31:0] next_word = window_active ? read_data : first_word;
    wire [3:0]  next_type = next_word[31:28];
    wire [11:0] next_length = next_word[27:16];
    wire [15:0] next_argument = next_word[15:0];

    // Past word 511 the window closes.
    wire        template_end = window_active & fetch_address[9] & fetch_address[0];
    wire        next_is_field = (next_type >= FIELD_LITERAL) & (next_type <= FIELD_BURST) & ~template_end;
    wire [1:0]  next_kind = next_type[1:0] - 2'd1;
    wire        next_gray = (next_kind == KIND_TRACK) | (next_kind == KIND_SECTOR);
    wire [11:0] next_last = (next_length < 12'd2) ? 12'd1 : next_length - 12'd1;
    wire [3:0]  next_select = next_gray ? next_last[3:0] : 4'd15;

    wire [9:0]  sector_value = window_active ? window_sector : wedge_sector;
    wire [15:0] sector_gray = {6'd0, sector_value ^ (sector_value >> 1)};
    wire [15:0] next_pattern = (next_kind == KIND_SECTOR) ? sector_gray : next_argument;

    wire        first_bit = field_level(next_kind, next_pattern, next_select, next_last, track_gray, track_id[1:0]);

    // CURRENT FIELD
    wire [11:0] remaining_next = field_remaining - 12'd1;
    wire [3:0]  select_next = bit_select - 4'd1;
    wire        current_bit = field_level(field_kind, field_pattern, bit_select, field_remaining, track_gray, track_id[1:0]);
    wire        following_bit = field_level(field_kind, field_pattern, select_next, remaining_next, track_gray, track_id[1:0]);

    // WINDOW EVENTS
    wire field_last = (field_remaining == 12'd0);
    wire open_window = wedge_start & ~window_active & next_is_field;
    wire advance = strobe & window_active & ~field_last;
    wire load_next = strobe & window_active & field_last & next_is_field;
    wire close = strobe & window_active & field_last & ~next_is_field;
    wire load_field = open_window | load_next;

    wire window_open_next = window_active ? ~close : open_window;
    wire level_next = load_field ? first_bit : advance ? following_bit : window_open_next & current_bit;

    // The next word is read as soon as a field starts, two cycles before
    // the shortest field at the top rate can end.
    wire [9:0] fetch_base = window_active ? fetch_address : 10'd1;

    assign sequence_read = enable & load_field;
    assign sequence_address = fetch_base[8:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            window_open <= 1'b0;
        else
            window_open <= window_open_next;
    end

    // FIELD REGISTERS
    // These gates keep the head enable in their terms, so that the field
    // state holds while the head is off, as behind the head's own gate.
    wire step_clk;
    wire field_clk;
    wire sector_copy_clk;

    clock_gate u_step_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable & (load_field | advance)),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_remaining <= 12'd0;
            bit_select <= 4'd0;
        end else if (load_field) begin
            field_remaining <= next_last;
            bit_select <= next_select;
        end else begin
            field_remaining <= remaining_next;
            bit_select <= select_next;
        end
    end

    clock_gate u_field_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable & load_field),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_pattern <= 16'd0;
            field_kind <= 2'd0;
            fetch_address <= 10'd1;
        end else begin
            field_pattern <= next_pattern;
            field_kind <= next_kind;
            fetch_address <= fetch_base + 10'd1;
        end
    end

    clock_gate u_sector_copy_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable & open_window),
        .test_enable (scan_en),
        .gated_clk   (sector_copy_clk)
    );

    always @(posedge sector_copy_clk or negedge rst_n) begin
        if (!rst_n)
            window_sector <= 10'd0;
        else
            window_sector <= wedge_sector;
    end

    // HEAD REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 1'b0;
            gate <= 1'b0;
        end else begin
            level <= enable & level_next;
            gate <= enable & window_open_next;
        end
    end

endmodule
