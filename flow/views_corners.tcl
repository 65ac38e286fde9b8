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

# The flow's own timing, fill-timing's included, reads the kit's revision of
# the cell Liberty; cell_source kit gives those files.
proc corner_liberty {corner {cell_source platform}} {
    global platform kit sram_masters corners
    if {![dict exists $corners $corner]} {
        error "views: no corner $corner, only [dict keys $corners]"
    }
    set views [dict get $corners $corner]
    set cells sg13g2_stdcell_[dict get $views cells].lib
    switch -- $cell_source {
        platform { set files [list $platform/lib/$cells] }
        kit { set files [list $kit/sg13g2_stdcell/lib/$cells] }
        default { error "views: cell Liberty from $cell_source, not platform or kit" }
    }
    lappend files $kit/sg13g2_io/lib/sg13g2_io_[dict get $views pads].lib
    foreach master $sram_masters {
        lappend files $kit/sg13g2_sram/lib/${master}_[dict get $views srams].lib
    }
    return $files
}

# EXTRACTION WITH FILL
# Runs in the router's session on the final database, whose extraction counts
# the metal fill. The bond-pad nets are left out, as in the flow's own timing,
# because the router puts about 1.6 pF on a pad pin that has no routed wire.
# Via resistances are the platform's, as the flow sets them.
proc write_filled_spef {spef} {
    global extraction_rules platform
    source $platform/setRC.tcl
    set block [ord::get_db_block]
    if {[llength [$block getFills]] == 0} {
        error "views: the database holds no metal fill"
    }
    set core_nets {}
    foreach net [$block getNets] {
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
    extract_parasitics -ext_model_file $extraction_rules
    write_spef -nets [get_nets $core_nets] $spef
}

# CORNER FILES
# Every capacitance, grounded and coupling, and each net's total is scaled by
# the corner's factor. Resistance is left as extracted.
proc scale_field {line index factor} {
    set fields [split $line " "]
    set value [lindex $fields $index]
    if {![string is double -strict $value]} {
        error "views: no capacitance in SPEF line '$line'"
    }
    lset fields $index [format %.6g [expr {$value * $factor}]]
    return [join $fields " "]
}

# outputs: a dict from corner name to the SPEF written for it
proc write_corner_spefs {nominal outputs} {
    global corners
    set channels {}
    set factors {}
    dict for {corner spef} $outputs {
        lappend channels [open $spef w]
        lappend factors [dict get $corners $corner capacitance]
    }
    set in [open $nominal r]
    set section none
    set unit_seen 0
    while {[gets $in line] >= 0} {
        if {[string match {\**} $line]} {
            set keyword [lindex [split $line " "] 0]
            switch -- $keyword {
                *C_UNIT {
                    if {$line ne "*C_UNIT 1 PF"} {
                        error "views: $nominal gives '$line', not a capacitance unit of 1 PF"
                    }
                    set unit_seen 1
                }
                *D_NET { set section net }
                *CAP { set section cap }
                *RES - *CONN - *END - *INDUCTANCE { set section other }
            }
        }
        foreach out $channels factor $factors {
            if {$section eq "net" && [string match {\*D_NET *} $line]} {
                puts $out [scale_field $line 2 $factor]
            } elseif {$section eq "cap" && [string is digit -strict [lindex [split $line " "] 0]]} {
                puts $out [scale_field $line end $factor]
            } else {
                puts $out $line
            }
        }
    }
    close $in
    foreach out $channels {
        close $out
    }
    if {!$unit_seen} {
        error "views: $nominal has no capacitance unit"
    }
}
