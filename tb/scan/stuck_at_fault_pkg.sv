// Holds the fault that the instrumented netlist of the fault injection applies.
package stuck_at_fault_pkg;

    function automatic int from_plusarg();
        int fault;
        if (!$value$plusargs("fault=%d", fault)) begin
            fault = -1;
        end
        return fault;
    endfunction

    int selected = from_plusarg();

endpackage
