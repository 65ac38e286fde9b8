set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set flow_dir $::env(FLOW_DIR)
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# CORNER LIBRARIES
# The SRAMs have no -40 C fast view, so their -55 C one stands in.
switch $corner {
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C
        set pad_lib sg13g2_io_slow_1p08V_3p0V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C
        set pad_lib sg13g2_io_fast_1p32V_3p6V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        error "write_sdf: CORNER is $corner, not slow or fast"
    }
}

read_db $flow_dir/9_final.odb
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/$pad_lib.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# CLOCKS AND LOADS
# The mission clocks without a mode's case analysis, so that the scan and BIST
# arcs get delays as well. Propagated clocks give the tree its real slews.
read_sdc constraints/pienza_stw_mission.sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $flow_dir/final.spef

write_sdf -digits 4 -compute_unused_arcs $::env(SDF)
