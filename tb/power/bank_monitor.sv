// Counts the edges, loads and value changes of one register bank in the power window.
module bank_monitor #(
    parameter BANK            = 0,
    parameter WIDTH           = 1,
    parameter ENABLES         = 1,
    parameter ENABLE_POLARITY = 1,
    parameter FALLING         = 0
) (
    input wire               clock,
    input wire [ENABLES-1:0] enable,
    input wire [WIDTH-1:0]   value
);

    longint           from_ps;
    longint           to_ps;
    longint           edges;
    longint           loads;
    longint           changes;
    logic [WIDTH-1:0] last;
    wire              load = |(enable ~^ ENABLES'(ENABLE_POLARITY));
    wire              bank_edge = FALLING ? ~clock : clock;

    initial begin
        edges = 0;
        loads = 0;
        changes = 0;
        if (!$value$plusargs("duty_from_ps=%d", from_ps))
            from_ps = 0;
        if (!$value$plusargs("duty_to_ps=%d", to_ps))
            to_ps = 0;
    end

    // The value seen at an edge is the one loaded at the edge before, so a
    // change is counted one edge late.
    always @(posedge bank_edge) begin
        if ($realtime * 1000.0 >= from_ps && $realtime * 1000.0 < to_ps) begin
            edges = edges + 1;
            if (load)
                loads = loads + 1;
            if (value != last)
                changes = changes + 1;
        end
        last = value;
    end

    final
        $display("DUTY bank %0d %m edges %0d loads %0d changes %0d", BANK, edges, loads, changes);

endmodule
