# BIST SELECT GATE
# The connection edit of release 1.1, for the routed database and for the
# stitched one. The synchronizer flop that drives the SRAMs' A_BIST_EN is found
# from the macro pins; every load of its output but a scan data input moves to
# the output of a spare NOR2 of test_mode and the inverted flop output.

set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc inst_master {inst} {
    [$inst getMaster] getName
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffers and inverters of the repair and the tree: one input, one output.
proc repeater_kind {inst} {
    set master [inst_master $inst]
    if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_\d+$} $master]} {
        return inverter
    }
    return {}
}

# FLOP
# Follows every SRAM's A_BIST_EN back through repeaters. All ten must end on
# one flop, through an even count of inverters.
proc bist_select_flop {block} {
    global sram_masters
    set flop {}
    set pins 0
    foreach inst [$block getInsts] {
        if {[inst_master $inst] ni $sram_masters} continue
        set iterm [$inst findITerm A_BIST_EN]
        set inversions 0
        while {1} {
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "NULL"} {
                error "eco: [$inst getName]/A_BIST_EN has no driver"
            }
            set driver_inst [$driver getInst]
            set kind [repeater_kind $driver_inst]
            if {$kind eq {}} break
            if {$kind eq "inverter"} {
                incr inversions
            }
            set iterm [$driver_inst findITerm A]
        }
        if {$inversions % 2} {
            error "eco: [$inst getName]/A_BIST_EN is inverted from [$driver_inst getName]"
        }
        if {$flop ne {} && $flop ne $driver_inst} {
            error "eco: A_BIST_EN comes from [$flop getName] and [$driver_inst getName]"
        }
        set flop $driver_inst
        incr pins
    }
    if {$pins != 10} {
        error "eco: $pins SRAM A_BIST_EN pins found, 10 expected"
    }
    if {![string match {u_core.u_reset.u_bist_sync.stage2*} [$flop getName]]} {
        error "eco: A_BIST_EN comes from [$flop getName], not the BIST enable synchronizer"
    }
    return $flop
}

# SPARES
# A spare is unused while its output is open and its inputs are on tie nets.
proc spare_unused {inst} {
    if {[[output_iterm $inst] getNet] ne "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
            return 0
        }
    }
    return 1
}

# The group nearest the flop that still has an unused inverter and NOR2.
proc nearest_spares {block x y} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_\d+_(sg13g2_inv_\d+|sg13g2_nor2_\d+)$} [$inst getName] -> group master]} continue
        if {![spare_unused $inst]} continue
        set kind [expr {[string match *inv* $master] ? "inverter" : "nor2"}]
        if {![dict exists $groups $group $kind]} {
            dict set groups $group $kind $inst
        }
    }
    set best {}
    set best_distance 1e30
    dict for {group cells} $groups {
        if {![dict exists $cells inverter] || ![dict exists $cells nor2]} continue
        lassign [inst_center [dict get $cells nor2]] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [dict get $cells inverter] [dict get $cells nor2]]
        }
    }
    if {$best eq {}} {
        error "eco: no spare group has an unused inverter and NOR2"
    }
    return $best
}

# TEST MODE
# The nets of test_mode's tree at its true polarity, from the pad's core pin
# through buffers and pairs of inverters.
proc test_mode_nets {block} {
    set pad_net [[[$block findBTerm test_mode] getNet] getName]
    set start {}
    foreach iterm [[$block findNet $pad_net] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            set start [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    if {$start eq {} || $start eq "NULL"} {
        error "eco: no pad drives test_mode into the core"
    }
    set found {}
    set queue [list [list $start 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {$inversions % 2 == 0} {
            lappend found $net
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set kind [repeater_kind $inst]
            if {$kind eq {}} continue
            set next [[output_iterm $inst] getNet]
            if {$next eq "NULL"} continue
            lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
        }
    }
    return $found
}

# The true-polarity net with a pin nearest the NOR2 and room for one more load.
proc nearest_test_mode_net {block x y max_fanout} {
    set best NULL
    set best_distance 1e30
    foreach net [test_mode_nets $block] {
        if {[llength [net_loads $net]] >= $max_fanout} continue
        foreach iterm [$net getITerms] {
            lassign [iterm_center $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco: no test_mode net has room for a load"
    }
    return $best
}

# EDIT
# Returns the nets whose connections changed, the new ones first.
proc gate_bist_select {block max_fanout} {
    set flop [bist_select_flop $block]
    set synced [[$flop findITerm Q] getNet]
    set moved {}
    set kept {}
    foreach iterm [net_loads $synced] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend kept $iterm
        } else {
            lappend moved $iterm
        }
    }
    lassign [inst_center $flop] fx fy
    lassign [nearest_spares $block $fx $fy] inverter nor2
    lassign [inst_center $nor2] nx ny
    set test_mode [nearest_test_mode_net $block $nx $ny $max_fanout]

    puts [format "eco: flop %s at %.2f %.2f um, output %s" [$flop getName] \
        [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] [$synced getName]]
    foreach iterm $moved {
        puts "eco:   gated load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([inst_master [$iterm getInst]])"
    }
    foreach iterm $kept {
        puts "eco:   ungated load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([inst_master [$iterm getInst]])"
    }
    foreach inst [list $inverter $nor2] {
        lassign [inst_center $inst] sx sy
        puts [format "eco: spare %s at %.2f %.2f um, %.1f um from the flop" [$inst getName] \
            [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] [ord::dbu_to_microns [expr {int(hypot($sx - $fx, $sy - $fy))}]]]
    }
    puts "eco: test_mode from net [$test_mode getName] ([llength [net_loads $test_mode]] loads)"

    # Tie connections of the two spares come off first.
    set ties {}
    foreach inst [list $inverter $nor2] {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set tie [$iterm getNet]
            if {[lsearch -exact $ties $tie] < 0} {
                lappend ties $tie
            }
            $iterm disconnect
        }
    }

    set flop_name [$flop getName]
    regsub {\.u_bist_sync\..*$} $flop_name {} prefix
    set inverted [odb::dbNet_create $block "$prefix.bist_synced_n"]
    set gated [odb::dbNet_create $block "$prefix.bist_active"]
    [$inverter findITerm A] connect $synced
    [$inverter findITerm Y] connect $inverted
    [$nor2 findITerm A] connect $inverted
    [$nor2 findITerm B] connect $test_mode
    [$nor2 findITerm Y] connect $gated
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $gated
    }
    foreach tie $ties {
        puts "eco: tie net [$tie getName] keeps [llength [net_loads $tie]] loads"
    }
    return [concat [list $inverted $gated $synced $test_mode] $ties]
}
