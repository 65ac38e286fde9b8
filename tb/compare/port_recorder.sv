`timescale 1ns/1ps

// Records every output pin of the chip at each clk edge and at each change, into +port_record=FILE.
module port_recorder (
    input wire        clk,
    input wire        rst_n,
    input wire [2:0]  scan_out,
    input wire        bist_done,
    input wire        bist_fail,
    input wire        adc_enc_clk,
    input wire [15:0] head_data,
    input wire [7:0]  head_gate,
    input wire        head_clk,
    input wire [2:0]  head_phase,
    input wire        dac_sclk,
    input wire        dac_sync_n,
    input wire        dac_din,
    input wire        spi_miso,
    input wire        host_irq
);

    localparam string PORTS = {"scan_out[2:0] bist_done bist_fail adc_enc_clk head_data[15:0] head_gate[7:0] ",
                               "head_clk head_phase[2:0] dac_sclk dac_sync_n dac_din spi_miso host_irq"};

    integer file = 0;
    string  path;
    longint lines = 0;

    initial begin
        if ($value$plusargs("port_record=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0)
                $error("port_recorder: cannot write %s", path);
            else
                $fdisplay(file, "# ports %s", PORTS);
        end
    end

    // LINE WRITER
    // Values go out with %b as the simulator holds them, so a four-state
    // simulator writes x and z where a two-state one writes its random bits.
    task automatic record(string kind);
        if (file != 0) begin
            $fdisplay(file, "%0.3f %s %b %b %b %b %b %b %b %b %b %b %b %b %b", $realtime, kind,
                      scan_out, bist_done, bist_fail, adc_enc_clk, head_data, head_gate,
                      head_clk, head_phase, dac_sclk, dac_sync_n, dac_din, spi_miso, host_irq);
            lines = lines + 1;
        end
    endtask

    // CLK EDGES
    // An edge line holds the pins as the edge finds them, before its own
    // nonblocking updates.
    always @(posedge clk)
        record("r");

    always @(negedge clk)
        record("f");

    // VALUE CHANGES
    always @(scan_out or bist_done or bist_fail or adc_enc_clk or head_data or head_gate or head_clk or
             head_phase or dac_sclk or dac_sync_n or dac_din or spi_miso or host_irq)
        record("c");

    // RESET PIN
    always @(rst_n)
        if (file != 0) begin
            $fdisplay(file, "%0.3f rst_n %b", $realtime, rst_n);
            lines = lines + 1;
        end

    // The closing line tells a whole record from one cut short by a crash.
    final
        if (file != 0) begin
            $fdisplay(file, "# end %0.3f lines %0d", $realtime, lines);
            $fclose(file);
        end

endmodule

bind pienza_stw port_recorder u_port_recorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .adc_enc_clk (adc_enc_clk),
    .head_data   (head_data),
    .head_gate   (head_gate),
    .head_clk    (head_clk),
    .head_phase  (head_phase),
    .dac_sclk    (dac_sclk),
    .dac_sync_n  (dac_sync_n),
    .dac_din     (dac_din),
    .spi_miso    (spi_miso),
    .host_irq    (host_irq)
);
