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
# Every mode at both corners, setup and hold in each. The shift mode holds the
# chains, whose links join flops on different branches of the tree.
set scenes {func_slow func_fast shift_slow shift_fast bist_slow bist_fast}

# Once the tree is built, every clock of every mode is propagated, the
# forwarded clocks through their dividers and pads too, as sign-off times them.
proc read_scenes {} {
    global slow_libraries fast_libraries build_dir
    foreach {mode sdc} [list func $::env(SDC) shift constraints/pienza_stw_shift.sdc bist constraints/pienza_stw_bist.sdc] {
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set propagated $build_dir/${mode}_propagated.sdc
            set out [open $propagated w]
            puts $out "source $sdc"
            puts $out "set_propagated_clock \[all_clocks\]"
            close $out
            set sdc $propagated
        }
        read_sdc -mode $mode $sdc
    }
    foreach mode {func shift bist} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
        define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
    }
}

proc report_scenes {} {
    global scenes
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    puts "scene        setup (ns)   hold (ns)"
    foreach scene $scenes {
        set worst {}
        foreach side {max min} {
            set slacks [lmap path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                get_property $path slack
            }]
            lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        }
        puts [format "%-12s %10.3f  %10.3f" $scene {*}$worst]
    }
    foreach scene $scenes {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format end -digits 3
        report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 3
    }
}

# EXTRACTED PARASITICS
# The bond-pad nets (port, pad cell pad pin and bond pad) are joined by the
# abutting cells and have no routed wire. The extractor still puts about 1.6 pF
# on the pad pin, where sign-off annotates only the Liberty pin capacitance
# (0.22 pF, the pad's own metal included), so these nets are left out of the
# parasitics that the timer reads.
proc read_routed_parasitics {spef} {
    set core_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set bond_pad 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
                set bond_pad 1
                break
            }
        }
        if {!$bond_pad} {
            lappend core_nets [string map {\\ {}} [$net getName]]
        }
    }
    extract_parasitics
    write_spef -nets [get_nets $core_nets] $spef
    read_spef $spef
}
