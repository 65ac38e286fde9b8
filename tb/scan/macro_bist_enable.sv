// Checks that A_BIST_EN of every SRAM macro stays low through scan shift and capture.
`timescale 1ns / 1ps

package macro_bist_enable_pkg;

    int    watched = 0;        // macros with a watcher bound
    bit    armed = 1'b0;
    string phase = "reset";
    int    changed_macros = 0;
    int    changes = 0;
    int    wrong_start = 0;    // pins not at 0 when armed

    // SUMMARY
    // Returns the number of failed checks. The expected count comes from the
    // netlist, so that a macro of an unbound cell shows up as missing.
    function automatic int report(input int expected);
        int failed = 0;
        if (watched == 0) begin
            $error("scan: no SRAM macro found, A_BIST_EN unchecked");
            return 1;
        end
        if (watched != expected) begin
            $error("scan: A_BIST_EN watched on %0d macros, the netlist has %0d", watched, expected);
            failed++;
        end
        if (!armed) begin
            $error("scan: the A_BIST_EN watch was never armed");
            failed++;
        end
        if (wrong_start) begin
            $error("scan: A_BIST_EN was not 0 on %0d macros when shift began", wrong_start);
            failed++;
        end
        if (changes) begin
            $error("scan: A_BIST_EN changed %0d times on %0d of %0d macros after shift began", changes,
                changed_macros, watched);
            failed++;
        end
        if (!failed) begin
            $display("scan: A_BIST_EN held at 0 on all %0d macros from the first shift to the end", watched);
        end
        return failed;
    endfunction

endpackage

module macro_bist_enable_watch (
    input logic pin
);

    import macro_bist_enable_pkg::*;

    string macro;
    bit    reported = 1'b0;

    // The watcher is bound inside the macro, so the macro is its parent scope.
    initial begin
        string path;
        path = $sformatf("%m");
        macro = path;
        for (int index = path.len() - 1; index > 0; index--) begin
            if (path[index] == ".") begin
                macro = path.substr(0, index - 1);
                break;
            end
        end
        watched++;
        wait (armed);
        if (pin !== 1'b0) begin
            $error("scan: A_BIST_EN of %s is %b when shift begins at %t", macro, pin, $realtime);
            wrong_start++;
        end
        forever begin
            @(pin);
            changes++;
            if (!reported) begin
                $error("scan: A_BIST_EN of %s changed to %b at %t in %s", macro, pin, $realtime, phase);
                changed_macros++;
                reported = 1'b1;
            end
        end
    end

endmodule

// MACRO CELLS
bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_bist_enable_watch u_bist_enable_watch (.pin(A_BIST_EN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_bist_enable_watch u_bist_enable_watch (.pin(A_BIST_EN));
