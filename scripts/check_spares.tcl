# Usage: openroad -exit scripts/check_spares.tcl with DEF set to a placed design.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set share_limit 2.0
set reach_limit 200.0

# SPARES AND FLOPS
# Spare cells are named spare_GROUP_... by the stitch stage; their tie cells do
# not count. A spare whose output an ECO has connected is logic now. Fill,
# decap, antenna diodes and ties are not instances of the logic.
proc output_connected {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set spares 0
set used 0
set logic 0
set groups [dict create]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$inst getName]
    set master_name [$master getName]
    if {[regexp {^spare_(\d+)_} $name -> group]} {
        if {[string match sg13g2_tie* $master_name]} continue
        if {[$inst findITerm CLK] eq "NULL" && [output_connected $inst]} {
            puts "in use: $name"
            incr used
            incr logic
            continue
        }
        incr spares
        set box [$inst getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        continue
    }
    if {[regexp {^sg13g2_(fill|decap|antenna|tie)} $master_name]} continue
    incr logic
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# GROUP CENTRES
set centres {}
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# COVERAGE
set worst 0.0
set worst_flop none
set uncovered 0
foreach flop $flops {
    lassign $flop name x y
    set nearest 1e30
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set nearest [expr {$nearest / [$block getDbUnitsPerMicron]}]
    if {$nearest > $worst} {
        set worst $nearest
        set worst_flop $name
    }
    if {$nearest > $reach_limit} {
        incr uncovered
    }
}

set share [expr {$logic ? 100.0 * $spares / $logic : 0.0}]
set failures 0
puts "spares in use: $used"
if {$spares == 0 || $share < $share_limit} {
    puts [format "FAIL share    %d spare cells in %d groups are %.2f%% of %d instances (at least %.1f%%)" $spares [dict size $groups] $share $logic $share_limit]
    incr failures
} else {
    puts [format "PASS share    %d spare cells in %d groups are %.2f%% of %d instances (at least %.1f%%)" $spares [dict size $groups] $share $logic $share_limit]
}
if {[llength $flops] == 0 || $uncovered > 0} {
    puts [format "FAIL reach    %d of %d flops lie over %.0f um from a spare group, the farthest %s at %.1f um" $uncovered [llength $flops] $reach_limit $worst_flop $worst]
    incr failures
} else {
    puts [format "PASS reach    every one of %d flops lies within %.0f um of a spare group, the farthest %s at %.1f um" [llength $flops] $reach_limit $worst_flop $worst]
}
if {$failures} {
    puts "check_spares: $failures checks failed"
    exit 1
}
puts "check_spares: all checks passed"
