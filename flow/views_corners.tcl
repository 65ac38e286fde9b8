# LIBRARY PLACES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend lef_files $kit/sg13g2_sram/lef/$master.lef
}

# CORNERS
# Names and Liberty views as sign-off times them. The cells take the platform's
# Liberty, which sign-off reads, and not the kit's later revision, whose pin
# capacitances differ. The extraction rules are nominal only, so each corner
# scales the extracted capacitance by the spread of the kit's other rule sets.
set corners {
    slow_1p08V_125C {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C capacitance 1.12}
    typ_1p20V_25C   {cells typ_1p20V_25C   pads typ_1p2V_3p3V_25C    srams typ_1p20V_25C   capacitance 1.00}
    fast_1p32V_m40C {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C capacitance 0.88}
}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc corner_liberty {corner} {
    global platform kit sram_masters corners
    if {![dict exists $corners $corner]} {
        error "views: no corner $corner, only [dict keys $corners]"
    }
    set views [dict get $corners $corner]
    set files [list \
        $platform/lib/sg13g2_stdcell_[dict get $views cells].lib \
        $kit/sg13g2_io/lib/sg13g2_io_[dict get $views pads].lib]
    foreach master $sram_masters {
        lappend files $kit/sg13g2_sram/lib/${master}_[dict get $views srams].lib
    }
    return $files
}
