// Holds the fault that the instrumented netlist of the fault injection applies.
package stuck_at_fault_pkg;

    function automatic int from_plusarg();
        int fault;
        if (!$value$plusargs("fault=%d", fault)) begin
            fault = -1;
        end
        return fault;
    endfunction

    // The fault is applied from the first load on, after the test setup. From
    // time zero a clock gate's latch behind a stuck clock pin would stay
    // unknown in simulation, where the silicon holds a 0 or a 1, and the
    // setup loads nothing that the patterns read.
    int requested = from_plusarg();
    int selected = -1;

endpackage
