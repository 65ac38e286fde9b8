// Holds the fault that the instrumented netlist of the fault injection applies.
package stuck_at_fault_pkg;

    int selected = -1;

endpackage
