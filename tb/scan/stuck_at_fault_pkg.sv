// Holds the fault that the instrumented netlist of the fault injection applies.
package stuck_at_fault_pkg;

    function automatic int from_plusarg(input string format);
        int value;
        if (!$value$plusargs(format, value)) begin
            value = -1;
        end
        return value;
    endfunction

    // The fault is applied after the test setup's last clock edge, a fault at
    // 1 while clk is high and a fault at 0 while it is low, so that applying
    // it makes no clock edge. From time zero a clock gate's latch behind a
    // stuck clock pin would stay unknown in simulation, where the silicon
    // holds a 0 or a 1, and the setup loads nothing that the patterns read.
    int requested = from_plusarg("fault=%d");
    int selected = -1;
    bit [1:0] applied = 2'b00;         // bit v set once faults at v act

    // HELD VALUE
    // +hold=0 or +hold=1 deposits that value, when the fault is applied, on
    // every flop whose clock the fault stops; the instrumented netlist holds
    // the deposit. A stopped flop holds 0 or 1 in silicon, where the
    // simulation may hold an unknown.
    int hold = from_plusarg("hold=%d");

    // MACRO OUTPUTS
    // +macro_hold=0 or +macro_hold=1 sets every output bit of the injection's
    // macro models to that level from the start; without it they are unknown.
    int macro_hold = from_plusarg("macro_hold=%d");
    logic macro_level = macro_hold == 0 ? 1'b0 : macro_hold == 1 ? 1'b1 : 1'bx;

endpackage
