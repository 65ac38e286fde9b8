# FAST CORNER VIEWS
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set slow_libraries {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
set fast_libraries {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
foreach master $sram_masters {
    lappend slow_libraries ${master}_slow_1p08V_125C
    lappend fast_libraries ${master}_fast_1p32V_m55C
}

# TIMING SCENES
# Setup at the slow corner in the func and bist modes, hold at the fast corner
# in the func and shift modes. The shift mode holds the chains, whose links
# join flops on different branches of the tree.
proc read_scenes {} {
    global slow_libraries fast_libraries
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift constraints/pienza_stw_shift.sdc
    read_sdc -mode bist constraints/pienza_stw_bist.sdc
    define_scene func_slow -mode func -liberty $slow_libraries
    define_scene func_fast -mode func -liberty $fast_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
    define_scene bist_slow -mode bist -liberty $slow_libraries
}

proc report_scenes {} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    foreach scene {func_slow bist_slow} {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format end -digits 3
    }
    foreach scene {func_fast shift_fast} {
        report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 3
    }
}
