# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
file mkdir $build_dir
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# CONSTRAINT CHECKS
# A constraint that names nothing or an endpoint left untimed stops the flow.
# Ports that carry a forwarded clock are clock sources, not data endpoints.
proc read_checked_sdc {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages found]} {
        error "constraints: $found"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
    set open {}
    foreach line [split $report \n] {
        if {[string match "  *" $line] && [string trim $line] ni $clock_ports} {
            lappend open [string trim $line]
        }
    }
    if {[llength $open]} {
        puts $report
        error "constraints: [llength $open] endpoints or clock pins are untimed, such as [lrange $open 0 4]"
    }
}
